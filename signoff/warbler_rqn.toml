# Warbler-RQN top level
include = "signoff/warbler_rqn.limits.toml"
design = "designs/warbler_rqn.json"

[files]
synth = "build/warbler_rqn/1_synth.v"
def = "build/warbler_rqn/3_place.def"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/warbler_rqn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/warbler_rqn.shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "rqn_tile"
lef = "build/rqn_tile/views/rqn_tile.lef"
lib = { SS = "build/rqn_tile/views/rqn_tile_SS.lib", TT = "build/rqn_tile/views/rqn_tile_TT.lib", FF = "build/rqn_tile/views/rqn_tile_FF.lib" }

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the top chains stitched after placement"

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test_mode bypasses the reset synchronizer, so that scan controls the core reset; rst_n is held while the chains shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n is an outside pin, synchronized by two flops in u_reset_sync before the reset pipeline"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.mailbox_request*", "u_cfg_sync.counter_request*"]
reason = "mailbox request toggle and counter-read request level from hclk, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.mailbox_ack*", "u_cfg_sync.counter_ack*", "u_cfg_sync.rst_local_n*"]
reason = "mailbox acknowledge toggle, counter-read acknowledge and core reset state from clk, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.mailbox_holding*"]
reason = "mailbox holding register, loaded only when a transfer starts and captured by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.counter_index_held*", "u_cfg_sync.counter_clear_held*"]
reason = "counter index and clear, held while the request is high and used by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.counter_result*"]
reason = "counter value, loaded before the acknowledge rises and taken on hclk after the synchronized acknowledge"

# Bump feed points, from the floorplan by flow/warbler_rqn/power_sources.py
[power]
sources.VDD = [
  ["M9", 27.283, 29.020],
  ["M9", 27.283, 32.220],
  ["M9", 27.283, 35.420],
  ["M9", 27.283, 38.620],
  ["M9", 27.283, 41.820],
  ["M9", 27.283, 109.020],
  ["M9", 27.283, 112.220],
  ["M9", 27.283, 115.420],
  ["M9", 27.283, 118.620],
  ["M9", 27.283, 121.820],
  ["M9", 27.283, 189.020],
  ["M9", 27.283, 192.220],
  ["M9", 27.283, 195.420],
  ["M9", 27.283, 198.620],
  ["M9", 27.283, 201.820],
  ["M9", 27.283, 269.020],
  ["M9", 27.283, 272.220],
  ["M9", 27.283, 275.420],
  ["M9", 27.283, 278.620],
  ["M9", 27.283, 281.820],
  ["M9", 27.283, 349.020],
  ["M9", 27.283, 352.220],
  ["M9", 27.283, 355.420],
  ["M9", 27.283, 358.620],
  ["M9", 27.283, 361.820],
  ["M9", 27.283, 429.020],
  ["M9", 27.283, 432.220],
  ["M9", 27.283, 435.420],
  ["M9", 27.283, 438.620],
  ["M9", 27.283, 441.820],
  ["M9", 67.283, 69.020],
  ["M9", 67.283, 72.220],
  ["M9", 67.283, 75.420],
  ["M9", 67.283, 78.620],
  ["M9", 67.283, 81.820],
  ["M9", 67.283, 149.020],
  ["M9", 67.283, 152.220],
  ["M9", 67.283, 155.420],
  ["M9", 67.283, 158.620],
  ["M9", 67.283, 161.820],
  ["M9", 67.283, 229.020],
  ["M9", 67.283, 232.220],
  ["M9", 67.283, 235.420],
  ["M9", 67.283, 238.620],
  ["M9", 67.283, 241.820],
  ["M9", 67.283, 309.020],
  ["M9", 67.283, 312.220],
  ["M9", 67.283, 315.420],
  ["M9", 67.283, 318.620],
  ["M9", 67.283, 321.820],
  ["M9", 67.283, 389.020],
  ["M9", 67.283, 392.220],
  ["M9", 67.283, 395.420],
  ["M9", 67.283, 398.620],
  ["M9", 67.283, 401.820],
  ["M9", 67.283, 469.020],
  ["M9", 67.283, 472.220],
  ["M9", 67.283, 475.420],
  ["M9", 67.283, 478.620],
  ["M9", 67.283, 481.820],
  ["M9", 107.283, 29.020],
  ["M9", 107.283, 32.220],
  ["M9", 107.283, 35.420],
  ["M9", 107.283, 38.620],
  ["M9", 107.283, 41.820],
  ["M9", 107.283, 109.020],
  ["M9", 107.283, 112.220],
  ["M9", 107.283, 115.420],
  ["M9", 107.283, 118.620],
  ["M9", 107.283, 121.820],
  ["M9", 107.283, 189.020],
  ["M9", 107.283, 192.220],
  ["M9", 107.283, 195.420],
  ["M9", 107.283, 198.620],
  ["M9", 107.283, 201.820],
  ["M9", 107.283, 269.020],
  ["M9", 107.283, 272.220],
  ["M9", 107.283, 275.420],
  ["M9", 107.283, 278.620],
  ["M9", 107.283, 281.820],
  ["M9", 107.283, 349.020],
  ["M9", 107.283, 352.220],
  ["M9", 107.283, 355.420],
  ["M9", 107.283, 358.620],
  ["M9", 107.283, 361.820],
  ["M9", 107.283, 429.020],
  ["M9", 107.283, 432.220],
  ["M9", 107.283, 435.420],
  ["M9", 107.283, 438.620],
  ["M9", 107.283, 441.820],
  ["M9", 147.283, 69.020],
  ["M9", 147.283, 72.220],
  ["M9", 147.283, 75.420],
  ["M9", 147.283, 78.620],
  ["M9", 147.283, 81.820],
  ["M9", 147.283, 149.020],
  ["M9", 147.283, 152.220],
  ["M9", 147.283, 155.420],
  ["M9", 147.283, 158.620],
  ["M9", 147.283, 161.820],
  ["M9", 147.283, 229.020],
  ["M9", 147.283, 232.220],
  ["M9", 147.283, 235.420],
  ["M9", 147.283, 238.620],
  ["M9", 147.283, 241.820],
  ["M9", 147.283, 309.020],
  ["M9", 147.283, 312.220],
  ["M9", 147.283, 315.420],
  ["M9", 147.283, 318.620],
  ["M9", 147.283, 321.820],
  ["M9", 147.283, 389.020],
  ["M9", 147.283, 392.220],
  ["M9", 147.283, 395.420],
  ["M9", 147.283, 398.620],
  ["M9", 147.283, 401.820],
  ["M9", 147.283, 469.020],
  ["M9", 147.283, 472.220],
  ["M9", 147.283, 475.420],
  ["M9", 147.283, 478.620],
  ["M9", 147.283, 481.820],
  ["M9", 187.283, 29.020],
  ["M9", 187.283, 32.220],
  ["M9", 187.283, 35.420],
  ["M9", 187.283, 38.620],
  ["M9", 187.283, 41.820],
  ["M9", 187.283, 109.020],
  ["M9", 187.283, 112.220],
  ["M9", 187.283, 115.420],
  ["M9", 187.283, 118.620],
  ["M9", 187.283, 121.820],
  ["M9", 187.283, 189.020],
  ["M9", 187.283, 192.220],
  ["M9", 187.283, 195.420],
  ["M9", 187.283, 198.620],
  ["M9", 187.283, 201.820],
  ["M9", 187.283, 269.020],
  ["M9", 187.283, 272.220],
  ["M9", 187.283, 275.420],
  ["M9", 187.283, 278.620],
  ["M9", 187.283, 281.820],
  ["M9", 187.283, 349.020],
  ["M9", 187.283, 352.220],
  ["M9", 187.283, 355.420],
  ["M9", 187.283, 358.620],
  ["M9", 187.283, 361.820],
  ["M9", 187.283, 429.020],
  ["M9", 187.283, 432.220],
  ["M9", 187.283, 435.420],
  ["M9", 187.283, 438.620],
  ["M9", 187.283, 441.820],
  ["M9", 227.283, 69.020],
  ["M9", 227.283, 72.220],
  ["M9", 227.283, 75.420],
  ["M9", 227.283, 78.620],
  ["M9", 227.283, 81.820],
  ["M9", 227.283, 149.020],
  ["M9", 227.283, 152.220],
  ["M9", 227.283, 155.420],
  ["M9", 227.283, 158.620],
  ["M9", 227.283, 161.820],
  ["M9", 227.283, 229.020],
  ["M9", 227.283, 232.220],
  ["M9", 227.283, 235.420],
  ["M9", 227.283, 238.620],
  ["M9", 227.283, 241.820],
  ["M9", 227.283, 309.020],
  ["M9", 227.283, 312.220],
  ["M9", 227.283, 315.420],
  ["M9", 227.283, 318.620],
  ["M9", 227.283, 321.820],
  ["M9", 227.283, 389.020],
  ["M9", 227.283, 392.220],
  ["M9", 227.283, 395.420],
  ["M9", 227.283, 398.620],
  ["M9", 227.283, 401.820],
  ["M9", 227.283, 469.020],
  ["M9", 227.283, 472.220],
  ["M9", 227.283, 475.420],
  ["M9", 227.283, 478.620],
  ["M9", 227.283, 481.820],
  ["M9", 267.283, 29.020],
  ["M9", 267.283, 32.220],
  ["M9", 267.283, 35.420],
  ["M9", 267.283, 38.620],
  ["M9", 267.283, 41.820],
  ["M9", 267.283, 109.020],
  ["M9", 267.283, 112.220],
  ["M9", 267.283, 115.420],
  ["M9", 267.283, 118.620],
  ["M9", 267.283, 121.820],
  ["M9", 267.283, 189.020],
  ["M9", 267.283, 192.220],
  ["M9", 267.283, 195.420],
  ["M9", 267.283, 198.620],
  ["M9", 267.283, 201.820],
  ["M9", 267.283, 269.020],
  ["M9", 267.283, 272.220],
  ["M9", 267.283, 275.420],
  ["M9", 267.283, 278.620],
  ["M9", 267.283, 281.820],
  ["M9", 267.283, 349.020],
  ["M9", 267.283, 352.220],
  ["M9", 267.283, 355.420],
  ["M9", 267.283, 358.620],
  ["M9", 267.283, 361.820],
  ["M9", 267.283, 429.020],
  ["M9", 267.283, 432.220],
  ["M9", 267.283, 435.420],
  ["M9", 267.283, 438.620],
  ["M9", 267.283, 441.820],
]
sources.VSS = [
  ["M9", 31.283, 69.020],
  ["M9", 31.283, 72.220],
  ["M9", 31.283, 75.420],
  ["M9", 31.283, 78.620],
  ["M9", 31.283, 81.820],
  ["M9", 31.283, 149.020],
  ["M9", 31.283, 152.220],
  ["M9", 31.283, 155.420],
  ["M9", 31.283, 158.620],
  ["M9", 31.283, 161.820],
  ["M9", 31.283, 229.020],
  ["M9", 31.283, 232.220],
  ["M9", 31.283, 235.420],
  ["M9", 31.283, 238.620],
  ["M9", 31.283, 241.820],
  ["M9", 31.283, 309.020],
  ["M9", 31.283, 312.220],
  ["M9", 31.283, 315.420],
  ["M9", 31.283, 318.620],
  ["M9", 31.283, 321.820],
  ["M9", 31.283, 389.020],
  ["M9", 31.283, 392.220],
  ["M9", 31.283, 395.420],
  ["M9", 31.283, 398.620],
  ["M9", 31.283, 401.820],
  ["M9", 31.283, 469.020],
  ["M9", 31.283, 472.220],
  ["M9", 31.283, 475.420],
  ["M9", 31.283, 478.620],
  ["M9", 31.283, 481.820],
  ["M9", 71.283, 29.020],
  ["M9", 71.283, 32.220],
  ["M9", 71.283, 35.420],
  ["M9", 71.283, 38.620],
  ["M9", 71.283, 41.820],
  ["M9", 71.283, 109.020],
  ["M9", 71.283, 112.220],
  ["M9", 71.283, 115.420],
  ["M9", 71.283, 118.620],
  ["M9", 71.283, 121.820],
  ["M9", 71.283, 189.020],
  ["M9", 71.283, 192.220],
  ["M9", 71.283, 195.420],
  ["M9", 71.283, 198.620],
  ["M9", 71.283, 201.820],
  ["M9", 71.283, 269.020],
  ["M9", 71.283, 272.220],
  ["M9", 71.283, 275.420],
  ["M9", 71.283, 278.620],
  ["M9", 71.283, 281.820],
  ["M9", 71.283, 349.020],
  ["M9", 71.283, 352.220],
  ["M9", 71.283, 355.420],
  ["M9", 71.283, 358.620],
  ["M9", 71.283, 361.820],
  ["M9", 71.283, 429.020],
  ["M9", 71.283, 432.220],
  ["M9", 71.283, 435.420],
  ["M9", 71.283, 438.620],
  ["M9", 71.283, 441.820],
  ["M9", 111.283, 69.020],
  ["M9", 111.283, 72.220],
  ["M9", 111.283, 75.420],
  ["M9", 111.283, 78.620],
  ["M9", 111.283, 81.820],
  ["M9", 111.283, 149.020],
  ["M9", 111.283, 152.220],
  ["M9", 111.283, 155.420],
  ["M9", 111.283, 158.620],
  ["M9", 111.283, 161.820],
  ["M9", 111.283, 229.020],
  ["M9", 111.283, 232.220],
  ["M9", 111.283, 235.420],
  ["M9", 111.283, 238.620],
  ["M9", 111.283, 241.820],
  ["M9", 111.283, 309.020],
  ["M9", 111.283, 312.220],
  ["M9", 111.283, 315.420],
  ["M9", 111.283, 318.620],
  ["M9", 111.283, 321.820],
  ["M9", 111.283, 389.020],
  ["M9", 111.283, 392.220],
  ["M9", 111.283, 395.420],
  ["M9", 111.283, 398.620],
  ["M9", 111.283, 401.820],
  ["M9", 111.283, 469.020],
  ["M9", 111.283, 472.220],
  ["M9", 111.283, 475.420],
  ["M9", 111.283, 478.620],
  ["M9", 111.283, 481.820],
  ["M9", 151.283, 29.020],
  ["M9", 151.283, 32.220],
  ["M9", 151.283, 35.420],
  ["M9", 151.283, 38.620],
  ["M9", 151.283, 41.820],
  ["M9", 151.283, 109.020],
  ["M9", 151.283, 112.220],
  ["M9", 151.283, 115.420],
  ["M9", 151.283, 118.620],
  ["M9", 151.283, 121.820],
  ["M9", 151.283, 189.020],
  ["M9", 151.283, 192.220],
  ["M9", 151.283, 195.420],
  ["M9", 151.283, 198.620],
  ["M9", 151.283, 201.820],
  ["M9", 151.283, 269.020],
  ["M9", 151.283, 272.220],
  ["M9", 151.283, 275.420],
  ["M9", 151.283, 278.620],
  ["M9", 151.283, 281.820],
  ["M9", 151.283, 349.020],
  ["M9", 151.283, 352.220],
  ["M9", 151.283, 355.420],
  ["M9", 151.283, 358.620],
  ["M9", 151.283, 361.820],
  ["M9", 151.283, 429.020],
  ["M9", 151.283, 432.220],
  ["M9", 151.283, 435.420],
  ["M9", 151.283, 438.620],
  ["M9", 151.283, 441.820],
  ["M9", 191.283, 69.020],
  ["M9", 191.283, 72.220],
  ["M9", 191.283, 75.420],
  ["M9", 191.283, 78.620],
  ["M9", 191.283, 81.820],
  ["M9", 191.283, 149.020],
  ["M9", 191.283, 152.220],
  ["M9", 191.283, 155.420],
  ["M9", 191.283, 158.620],
  ["M9", 191.283, 161.820],
  ["M9", 191.283, 229.020],
  ["M9", 191.283, 232.220],
  ["M9", 191.283, 235.420],
  ["M9", 191.283, 238.620],
  ["M9", 191.283, 241.820],
  ["M9", 191.283, 309.020],
  ["M9", 191.283, 312.220],
  ["M9", 191.283, 315.420],
  ["M9", 191.283, 318.620],
  ["M9", 191.283, 321.820],
  ["M9", 191.283, 389.020],
  ["M9", 191.283, 392.220],
  ["M9", 191.283, 395.420],
  ["M9", 191.283, 398.620],
  ["M9", 191.283, 401.820],
  ["M9", 191.283, 469.020],
  ["M9", 191.283, 472.220],
  ["M9", 191.283, 475.420],
  ["M9", 191.283, 478.620],
  ["M9", 191.283, 481.820],
  ["M9", 231.283, 29.020],
  ["M9", 231.283, 32.220],
  ["M9", 231.283, 35.420],
  ["M9", 231.283, 38.620],
  ["M9", 231.283, 41.820],
  ["M9", 231.283, 109.020],
  ["M9", 231.283, 112.220],
  ["M9", 231.283, 115.420],
  ["M9", 231.283, 118.620],
  ["M9", 231.283, 121.820],
  ["M9", 231.283, 189.020],
  ["M9", 231.283, 192.220],
  ["M9", 231.283, 195.420],
  ["M9", 231.283, 198.620],
  ["M9", 231.283, 201.820],
  ["M9", 231.283, 269.020],
  ["M9", 231.283, 272.220],
  ["M9", 231.283, 275.420],
  ["M9", 231.283, 278.620],
  ["M9", 231.283, 281.820],
  ["M9", 231.283, 349.020],
  ["M9", 231.283, 352.220],
  ["M9", 231.283, 355.420],
  ["M9", 231.283, 358.620],
  ["M9", 231.283, 361.820],
  ["M9", 231.283, 429.020],
  ["M9", 231.283, 432.220],
  ["M9", 231.283, 435.420],
  ["M9", 231.283, 438.620],
  ["M9", 231.283, 441.820],
  ["M9", 271.283, 69.020],
  ["M9", 271.283, 72.220],
  ["M9", 271.283, 75.420],
  ["M9", 271.283, 78.620],
  ["M9", 271.283, 81.820],
  ["M9", 271.283, 149.020],
  ["M9", 271.283, 152.220],
  ["M9", 271.283, 155.420],
  ["M9", 271.283, 158.620],
  ["M9", 271.283, 161.820],
  ["M9", 271.283, 229.020],
  ["M9", 271.283, 232.220],
  ["M9", 271.283, 235.420],
  ["M9", 271.283, 238.620],
  ["M9", 271.283, 241.820],
  ["M9", 271.283, 309.020],
  ["M9", 271.283, 312.220],
  ["M9", 271.283, 315.420],
  ["M9", 271.283, 318.620],
  ["M9", 271.283, 321.820],
  ["M9", 271.283, 389.020],
  ["M9", 271.283, 392.220],
  ["M9", 271.283, 395.420],
  ["M9", 271.283, 398.620],
  ["M9", 271.283, 401.820],
  ["M9", 271.283, 469.020],
  ["M9", 271.283, 472.220],
  ["M9", 271.283, 475.420],
  ["M9", 271.283, 478.620],
  ["M9", 271.283, 481.820],
]
# End of bump feed points
