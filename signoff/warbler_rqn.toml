# Warbler-RQN top level
include = "signoff/warbler_rqn.limits.toml"
design = "designs/warbler_rqn.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
