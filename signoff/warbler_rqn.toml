# Warbler-RQN top level
include = "signoff/warbler_rqn.limits.toml"
design = "designs/warbler_rqn.json"

# A large top: every tool gets twice its usual time
patience = 2

[files]
synth = "build/warbler_rqn/1_synth.v"
def = "build/warbler_rqn/6_1_final.def"
gds = "build/warbler_rqn/6_1_final.gds"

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

# The routed tile, with the run of its own sign-off on the same GDS and RTL.
# The top is judged with the views that its layout was built from, and the
# committed copies that integration receives must equal them.
[[macro]]
name = "rqn_tile"
lef = "build/rqn_tile/views/rqn_tile.lef"
gds = "build/rqn_tile/6_final.gds"
lib = { SS = "build/rqn_tile/views/rqn_tile_SS.lib", TT = "build/rqn_tile/views/rqn_tile_TT.lib", FF = "build/rqn_tile/views/rqn_tile_FF.lib" }
report = "build/signoff/rqn_tile_full/report.json"

[[rebuilt]]
committed = "views/rqn_tile/*.lef"
built = "build/rqn_tile/views/*.lef"

[[rebuilt]]
committed = "views/rqn_tile/*.lib"
built = "build/rqn_tile/views/*.lib"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the top chains stitched after placement"

# The slave takes NONSEQ and SEQ transfers alike and ignores IDLE and BUSY,
# so only ahb_htrans[1] decides
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave that needs no burst information reads htrans[1] alone"

# Clock-domain crossings and the asynchronous reset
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

# In shift, scan_en switches and is timed, so the capture paths through the
# scan muxes are live there. No transfer between the clocks happens in that
# mode: each chain shifts within its own clock, and a pattern's capture
# across the clocks is not a functional transfer.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_cfg_sync.mailbox_holding*", "u_cfg_sync.counter_index_held*", "u_cfg_sync.counter_clear_held*"]
reason = "shift mode only: held mailbox and counter-request data reach the core clock through the scan muxes, whose select scan_en is free in this mode; no functional transfer takes place while the chains shift"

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
  ["M9", 36.057, 20.900],
  ["M9", 36.057, 24.100],
  ["M9", 36.057, 27.300],
  ["M9", 36.057, 30.500],
  ["M9", 36.057, 33.700],
  ["M9", 31.057, 20.900],
  ["M9", 31.057, 24.100],
  ["M9", 31.057, 27.300],
  ["M9", 31.057, 30.500],
  ["M9", 31.057, 33.700],
  ["M9", 26.057, 20.900],
  ["M9", 26.057, 24.100],
  ["M9", 26.057, 27.300],
  ["M9", 26.057, 30.500],
  ["M9", 26.057, 33.700],
  ["M9", 36.057, 100.900],
  ["M9", 36.057, 104.100],
  ["M9", 36.057, 107.300],
  ["M9", 36.057, 110.500],
  ["M9", 36.057, 113.700],
  ["M9", 31.057, 100.900],
  ["M9", 31.057, 104.100],
  ["M9", 31.057, 107.300],
  ["M9", 31.057, 110.500],
  ["M9", 31.057, 113.700],
  ["M9", 26.057, 100.900],
  ["M9", 26.057, 104.100],
  ["M9", 26.057, 107.300],
  ["M9", 26.057, 110.500],
  ["M9", 26.057, 113.700],
  ["M9", 36.057, 180.900],
  ["M9", 36.057, 184.100],
  ["M9", 36.057, 187.300],
  ["M9", 36.057, 190.500],
  ["M9", 36.057, 193.700],
  ["M9", 31.057, 180.900],
  ["M9", 31.057, 184.100],
  ["M9", 31.057, 187.300],
  ["M9", 31.057, 190.500],
  ["M9", 31.057, 193.700],
  ["M9", 26.057, 180.900],
  ["M9", 26.057, 184.100],
  ["M9", 26.057, 187.300],
  ["M9", 26.057, 190.500],
  ["M9", 26.057, 193.700],
  ["M9", 36.057, 260.900],
  ["M9", 36.057, 264.100],
  ["M9", 36.057, 267.300],
  ["M9", 36.057, 270.500],
  ["M9", 36.057, 273.700],
  ["M9", 31.057, 260.900],
  ["M9", 31.057, 264.100],
  ["M9", 31.057, 267.300],
  ["M9", 31.057, 270.500],
  ["M9", 31.057, 273.700],
  ["M9", 26.057, 260.900],
  ["M9", 26.057, 264.100],
  ["M9", 26.057, 267.300],
  ["M9", 26.057, 270.500],
  ["M9", 26.057, 273.700],
  ["M9", 36.057, 340.900],
  ["M9", 36.057, 344.100],
  ["M9", 36.057, 347.300],
  ["M9", 36.057, 350.500],
  ["M9", 36.057, 353.700],
  ["M9", 31.057, 340.900],
  ["M9", 31.057, 344.100],
  ["M9", 31.057, 347.300],
  ["M9", 31.057, 350.500],
  ["M9", 31.057, 353.700],
  ["M9", 26.057, 340.900],
  ["M9", 26.057, 344.100],
  ["M9", 26.057, 347.300],
  ["M9", 26.057, 350.500],
  ["M9", 26.057, 353.700],
  ["M9", 36.057, 420.900],
  ["M9", 36.057, 424.100],
  ["M9", 36.057, 427.300],
  ["M9", 36.057, 430.500],
  ["M9", 36.057, 433.700],
  ["M9", 31.057, 420.900],
  ["M9", 31.057, 424.100],
  ["M9", 31.057, 427.300],
  ["M9", 31.057, 430.500],
  ["M9", 31.057, 433.700],
  ["M9", 26.057, 420.900],
  ["M9", 26.057, 424.100],
  ["M9", 26.057, 427.300],
  ["M9", 26.057, 430.500],
  ["M9", 26.057, 433.700],
  ["M9", 36.057, 500.900],
  ["M9", 36.057, 504.100],
  ["M9", 36.057, 507.300],
  ["M9", 36.057, 510.500],
  ["M9", 36.057, 513.700],
  ["M9", 31.057, 500.900],
  ["M9", 31.057, 504.100],
  ["M9", 31.057, 507.300],
  ["M9", 31.057, 510.500],
  ["M9", 31.057, 513.700],
  ["M9", 26.057, 500.900],
  ["M9", 26.057, 504.100],
  ["M9", 26.057, 507.300],
  ["M9", 26.057, 510.500],
  ["M9", 26.057, 513.700],
  ["M9", 76.057, 60.900],
  ["M9", 76.057, 64.100],
  ["M9", 76.057, 67.300],
  ["M9", 76.057, 70.500],
  ["M9", 76.057, 73.700],
  ["M9", 71.057, 60.900],
  ["M9", 71.057, 64.100],
  ["M9", 71.057, 67.300],
  ["M9", 71.057, 70.500],
  ["M9", 71.057, 73.700],
  ["M9", 66.057, 60.900],
  ["M9", 66.057, 64.100],
  ["M9", 66.057, 67.300],
  ["M9", 66.057, 70.500],
  ["M9", 66.057, 73.700],
  ["M9", 76.057, 140.900],
  ["M9", 76.057, 144.100],
  ["M9", 76.057, 147.300],
  ["M9", 76.057, 150.500],
  ["M9", 76.057, 153.700],
  ["M9", 71.057, 140.900],
  ["M9", 71.057, 144.100],
  ["M9", 71.057, 147.300],
  ["M9", 71.057, 150.500],
  ["M9", 71.057, 153.700],
  ["M9", 66.057, 140.900],
  ["M9", 66.057, 144.100],
  ["M9", 66.057, 147.300],
  ["M9", 66.057, 150.500],
  ["M9", 66.057, 153.700],
  ["M9", 76.057, 220.900],
  ["M9", 76.057, 224.100],
  ["M9", 76.057, 227.300],
  ["M9", 76.057, 230.500],
  ["M9", 76.057, 233.700],
  ["M9", 71.057, 220.900],
  ["M9", 71.057, 224.100],
  ["M9", 71.057, 227.300],
  ["M9", 71.057, 230.500],
  ["M9", 71.057, 233.700],
  ["M9", 66.057, 220.900],
  ["M9", 66.057, 224.100],
  ["M9", 66.057, 227.300],
  ["M9", 66.057, 230.500],
  ["M9", 66.057, 233.700],
  ["M9", 76.057, 300.900],
  ["M9", 76.057, 304.100],
  ["M9", 76.057, 307.300],
  ["M9", 76.057, 310.500],
  ["M9", 76.057, 313.700],
  ["M9", 71.057, 300.900],
  ["M9", 71.057, 304.100],
  ["M9", 71.057, 307.300],
  ["M9", 71.057, 310.500],
  ["M9", 71.057, 313.700],
  ["M9", 66.057, 300.900],
  ["M9", 66.057, 304.100],
  ["M9", 66.057, 307.300],
  ["M9", 66.057, 310.500],
  ["M9", 66.057, 313.700],
  ["M9", 76.057, 380.900],
  ["M9", 76.057, 384.100],
  ["M9", 76.057, 387.300],
  ["M9", 76.057, 390.500],
  ["M9", 76.057, 393.700],
  ["M9", 71.057, 380.900],
  ["M9", 71.057, 384.100],
  ["M9", 71.057, 387.300],
  ["M9", 71.057, 390.500],
  ["M9", 71.057, 393.700],
  ["M9", 66.057, 380.900],
  ["M9", 66.057, 384.100],
  ["M9", 66.057, 387.300],
  ["M9", 66.057, 390.500],
  ["M9", 66.057, 393.700],
  ["M9", 76.057, 460.900],
  ["M9", 76.057, 464.100],
  ["M9", 76.057, 467.300],
  ["M9", 76.057, 470.500],
  ["M9", 76.057, 473.700],
  ["M9", 71.057, 460.900],
  ["M9", 71.057, 464.100],
  ["M9", 71.057, 467.300],
  ["M9", 71.057, 470.500],
  ["M9", 71.057, 473.700],
  ["M9", 66.057, 460.900],
  ["M9", 66.057, 464.100],
  ["M9", 66.057, 467.300],
  ["M9", 66.057, 470.500],
  ["M9", 66.057, 473.700],
  ["M9", 116.057, 20.900],
  ["M9", 116.057, 24.100],
  ["M9", 116.057, 27.300],
  ["M9", 116.057, 30.500],
  ["M9", 116.057, 33.700],
  ["M9", 111.057, 20.900],
  ["M9", 111.057, 24.100],
  ["M9", 111.057, 27.300],
  ["M9", 111.057, 30.500],
  ["M9", 111.057, 33.700],
  ["M9", 106.057, 20.900],
  ["M9", 106.057, 24.100],
  ["M9", 106.057, 27.300],
  ["M9", 106.057, 30.500],
  ["M9", 106.057, 33.700],
  ["M9", 116.057, 100.900],
  ["M9", 116.057, 104.100],
  ["M9", 116.057, 107.300],
  ["M9", 116.057, 110.500],
  ["M9", 116.057, 113.700],
  ["M9", 111.057, 100.900],
  ["M9", 111.057, 104.100],
  ["M9", 111.057, 107.300],
  ["M9", 111.057, 110.500],
  ["M9", 111.057, 113.700],
  ["M9", 106.057, 100.900],
  ["M9", 106.057, 104.100],
  ["M9", 106.057, 107.300],
  ["M9", 106.057, 110.500],
  ["M9", 106.057, 113.700],
  ["M9", 116.057, 180.900],
  ["M9", 116.057, 184.100],
  ["M9", 116.057, 187.300],
  ["M9", 116.057, 190.500],
  ["M9", 116.057, 193.700],
  ["M9", 111.057, 180.900],
  ["M9", 111.057, 184.100],
  ["M9", 111.057, 187.300],
  ["M9", 111.057, 190.500],
  ["M9", 111.057, 193.700],
  ["M9", 106.057, 180.900],
  ["M9", 106.057, 184.100],
  ["M9", 106.057, 187.300],
  ["M9", 106.057, 190.500],
  ["M9", 106.057, 193.700],
  ["M9", 116.057, 260.900],
  ["M9", 116.057, 264.100],
  ["M9", 116.057, 267.300],
  ["M9", 116.057, 270.500],
  ["M9", 116.057, 273.700],
  ["M9", 111.057, 260.900],
  ["M9", 111.057, 264.100],
  ["M9", 111.057, 267.300],
  ["M9", 111.057, 270.500],
  ["M9", 111.057, 273.700],
  ["M9", 106.057, 260.900],
  ["M9", 106.057, 264.100],
  ["M9", 106.057, 267.300],
  ["M9", 106.057, 270.500],
  ["M9", 106.057, 273.700],
  ["M9", 116.057, 340.900],
  ["M9", 116.057, 344.100],
  ["M9", 116.057, 347.300],
  ["M9", 116.057, 350.500],
  ["M9", 116.057, 353.700],
  ["M9", 111.057, 340.900],
  ["M9", 111.057, 344.100],
  ["M9", 111.057, 347.300],
  ["M9", 111.057, 350.500],
  ["M9", 111.057, 353.700],
  ["M9", 106.057, 340.900],
  ["M9", 106.057, 344.100],
  ["M9", 106.057, 347.300],
  ["M9", 106.057, 350.500],
  ["M9", 106.057, 353.700],
  ["M9", 116.057, 420.900],
  ["M9", 116.057, 424.100],
  ["M9", 116.057, 427.300],
  ["M9", 116.057, 430.500],
  ["M9", 116.057, 433.700],
  ["M9", 111.057, 420.900],
  ["M9", 111.057, 424.100],
  ["M9", 111.057, 427.300],
  ["M9", 111.057, 430.500],
  ["M9", 111.057, 433.700],
  ["M9", 106.057, 420.900],
  ["M9", 106.057, 424.100],
  ["M9", 106.057, 427.300],
  ["M9", 106.057, 430.500],
  ["M9", 106.057, 433.700],
  ["M9", 116.057, 500.900],
  ["M9", 116.057, 504.100],
  ["M9", 116.057, 507.300],
  ["M9", 116.057, 510.500],
  ["M9", 116.057, 513.700],
  ["M9", 111.057, 500.900],
  ["M9", 111.057, 504.100],
  ["M9", 111.057, 507.300],
  ["M9", 111.057, 510.500],
  ["M9", 111.057, 513.700],
  ["M9", 106.057, 500.900],
  ["M9", 106.057, 504.100],
  ["M9", 106.057, 507.300],
  ["M9", 106.057, 510.500],
  ["M9", 106.057, 513.700],
  ["M9", 156.057, 60.900],
  ["M9", 156.057, 64.100],
  ["M9", 156.057, 67.300],
  ["M9", 156.057, 70.500],
  ["M9", 156.057, 73.700],
  ["M9", 151.057, 60.900],
  ["M9", 151.057, 64.100],
  ["M9", 151.057, 67.300],
  ["M9", 151.057, 70.500],
  ["M9", 151.057, 73.700],
  ["M9", 146.057, 60.900],
  ["M9", 146.057, 64.100],
  ["M9", 146.057, 67.300],
  ["M9", 146.057, 70.500],
  ["M9", 146.057, 73.700],
  ["M9", 156.057, 140.900],
  ["M9", 156.057, 144.100],
  ["M9", 156.057, 147.300],
  ["M9", 156.057, 150.500],
  ["M9", 156.057, 153.700],
  ["M9", 151.057, 140.900],
  ["M9", 151.057, 144.100],
  ["M9", 151.057, 147.300],
  ["M9", 151.057, 150.500],
  ["M9", 151.057, 153.700],
  ["M9", 146.057, 140.900],
  ["M9", 146.057, 144.100],
  ["M9", 146.057, 147.300],
  ["M9", 146.057, 150.500],
  ["M9", 146.057, 153.700],
  ["M9", 156.057, 220.900],
  ["M9", 156.057, 224.100],
  ["M9", 156.057, 227.300],
  ["M9", 156.057, 230.500],
  ["M9", 156.057, 233.700],
  ["M9", 151.057, 220.900],
  ["M9", 151.057, 224.100],
  ["M9", 151.057, 227.300],
  ["M9", 151.057, 230.500],
  ["M9", 151.057, 233.700],
  ["M9", 146.057, 220.900],
  ["M9", 146.057, 224.100],
  ["M9", 146.057, 227.300],
  ["M9", 146.057, 230.500],
  ["M9", 146.057, 233.700],
  ["M9", 156.057, 300.900],
  ["M9", 156.057, 304.100],
  ["M9", 156.057, 307.300],
  ["M9", 156.057, 310.500],
  ["M9", 156.057, 313.700],
  ["M9", 151.057, 300.900],
  ["M9", 151.057, 304.100],
  ["M9", 151.057, 307.300],
  ["M9", 151.057, 310.500],
  ["M9", 151.057, 313.700],
  ["M9", 146.057, 300.900],
  ["M9", 146.057, 304.100],
  ["M9", 146.057, 307.300],
  ["M9", 146.057, 310.500],
  ["M9", 146.057, 313.700],
  ["M9", 156.057, 380.900],
  ["M9", 156.057, 384.100],
  ["M9", 156.057, 387.300],
  ["M9", 156.057, 390.500],
  ["M9", 156.057, 393.700],
  ["M9", 151.057, 380.900],
  ["M9", 151.057, 384.100],
  ["M9", 151.057, 387.300],
  ["M9", 151.057, 390.500],
  ["M9", 151.057, 393.700],
  ["M9", 146.057, 380.900],
  ["M9", 146.057, 384.100],
  ["M9", 146.057, 387.300],
  ["M9", 146.057, 390.500],
  ["M9", 146.057, 393.700],
  ["M9", 156.057, 460.900],
  ["M9", 156.057, 464.100],
  ["M9", 156.057, 467.300],
  ["M9", 156.057, 470.500],
  ["M9", 156.057, 473.700],
  ["M9", 151.057, 460.900],
  ["M9", 151.057, 464.100],
  ["M9", 151.057, 467.300],
  ["M9", 151.057, 470.500],
  ["M9", 151.057, 473.700],
  ["M9", 146.057, 460.900],
  ["M9", 146.057, 464.100],
  ["M9", 146.057, 467.300],
  ["M9", 146.057, 470.500],
  ["M9", 146.057, 473.700],
  ["M9", 196.057, 20.900],
  ["M9", 196.057, 24.100],
  ["M9", 196.057, 27.300],
  ["M9", 196.057, 30.500],
  ["M9", 196.057, 33.700],
  ["M9", 191.057, 20.900],
  ["M9", 191.057, 24.100],
  ["M9", 191.057, 27.300],
  ["M9", 191.057, 30.500],
  ["M9", 191.057, 33.700],
  ["M9", 186.057, 20.900],
  ["M9", 186.057, 24.100],
  ["M9", 186.057, 27.300],
  ["M9", 186.057, 30.500],
  ["M9", 186.057, 33.700],
  ["M9", 196.057, 100.900],
  ["M9", 196.057, 104.100],
  ["M9", 196.057, 107.300],
  ["M9", 196.057, 110.500],
  ["M9", 196.057, 113.700],
  ["M9", 191.057, 100.900],
  ["M9", 191.057, 104.100],
  ["M9", 191.057, 107.300],
  ["M9", 191.057, 110.500],
  ["M9", 191.057, 113.700],
  ["M9", 186.057, 100.900],
  ["M9", 186.057, 104.100],
  ["M9", 186.057, 107.300],
  ["M9", 186.057, 110.500],
  ["M9", 186.057, 113.700],
  ["M9", 196.057, 180.900],
  ["M9", 196.057, 184.100],
  ["M9", 196.057, 187.300],
  ["M9", 196.057, 190.500],
  ["M9", 196.057, 193.700],
  ["M9", 191.057, 180.900],
  ["M9", 191.057, 184.100],
  ["M9", 191.057, 187.300],
  ["M9", 191.057, 190.500],
  ["M9", 191.057, 193.700],
  ["M9", 186.057, 180.900],
  ["M9", 186.057, 184.100],
  ["M9", 186.057, 187.300],
  ["M9", 186.057, 190.500],
  ["M9", 186.057, 193.700],
  ["M9", 196.057, 260.900],
  ["M9", 196.057, 264.100],
  ["M9", 196.057, 267.300],
  ["M9", 196.057, 270.500],
  ["M9", 196.057, 273.700],
  ["M9", 191.057, 260.900],
  ["M9", 191.057, 264.100],
  ["M9", 191.057, 267.300],
  ["M9", 191.057, 270.500],
  ["M9", 191.057, 273.700],
  ["M9", 186.057, 260.900],
  ["M9", 186.057, 264.100],
  ["M9", 186.057, 267.300],
  ["M9", 186.057, 270.500],
  ["M9", 186.057, 273.700],
  ["M9", 196.057, 340.900],
  ["M9", 196.057, 344.100],
  ["M9", 196.057, 347.300],
  ["M9", 196.057, 350.500],
  ["M9", 196.057, 353.700],
  ["M9", 191.057, 340.900],
  ["M9", 191.057, 344.100],
  ["M9", 191.057, 347.300],
  ["M9", 191.057, 350.500],
  ["M9", 191.057, 353.700],
  ["M9", 186.057, 340.900],
  ["M9", 186.057, 344.100],
  ["M9", 186.057, 347.300],
  ["M9", 186.057, 350.500],
  ["M9", 186.057, 353.700],
  ["M9", 196.057, 420.900],
  ["M9", 196.057, 424.100],
  ["M9", 196.057, 427.300],
  ["M9", 196.057, 430.500],
  ["M9", 196.057, 433.700],
  ["M9", 191.057, 420.900],
  ["M9", 191.057, 424.100],
  ["M9", 191.057, 427.300],
  ["M9", 191.057, 430.500],
  ["M9", 191.057, 433.700],
  ["M9", 186.057, 420.900],
  ["M9", 186.057, 424.100],
  ["M9", 186.057, 427.300],
  ["M9", 186.057, 430.500],
  ["M9", 186.057, 433.700],
  ["M9", 196.057, 500.900],
  ["M9", 196.057, 504.100],
  ["M9", 196.057, 507.300],
  ["M9", 196.057, 510.500],
  ["M9", 196.057, 513.700],
  ["M9", 191.057, 500.900],
  ["M9", 191.057, 504.100],
  ["M9", 191.057, 507.300],
  ["M9", 191.057, 510.500],
  ["M9", 191.057, 513.700],
  ["M9", 186.057, 500.900],
  ["M9", 186.057, 504.100],
  ["M9", 186.057, 507.300],
  ["M9", 186.057, 510.500],
  ["M9", 186.057, 513.700],
  ["M9", 236.057, 60.900],
  ["M9", 236.057, 64.100],
  ["M9", 236.057, 67.300],
  ["M9", 236.057, 70.500],
  ["M9", 236.057, 73.700],
  ["M9", 231.057, 60.900],
  ["M9", 231.057, 64.100],
  ["M9", 231.057, 67.300],
  ["M9", 231.057, 70.500],
  ["M9", 231.057, 73.700],
  ["M9", 226.057, 60.900],
  ["M9", 226.057, 64.100],
  ["M9", 226.057, 67.300],
  ["M9", 226.057, 70.500],
  ["M9", 226.057, 73.700],
  ["M9", 236.057, 140.900],
  ["M9", 236.057, 144.100],
  ["M9", 236.057, 147.300],
  ["M9", 236.057, 150.500],
  ["M9", 236.057, 153.700],
  ["M9", 231.057, 140.900],
  ["M9", 231.057, 144.100],
  ["M9", 231.057, 147.300],
  ["M9", 231.057, 150.500],
  ["M9", 231.057, 153.700],
  ["M9", 226.057, 140.900],
  ["M9", 226.057, 144.100],
  ["M9", 226.057, 147.300],
  ["M9", 226.057, 150.500],
  ["M9", 226.057, 153.700],
  ["M9", 236.057, 220.900],
  ["M9", 236.057, 224.100],
  ["M9", 236.057, 227.300],
  ["M9", 236.057, 230.500],
  ["M9", 236.057, 233.700],
  ["M9", 231.057, 220.900],
  ["M9", 231.057, 224.100],
  ["M9", 231.057, 227.300],
  ["M9", 231.057, 230.500],
  ["M9", 231.057, 233.700],
  ["M9", 226.057, 220.900],
  ["M9", 226.057, 224.100],
  ["M9", 226.057, 227.300],
  ["M9", 226.057, 230.500],
  ["M9", 226.057, 233.700],
  ["M9", 236.057, 300.900],
  ["M9", 236.057, 304.100],
  ["M9", 236.057, 307.300],
  ["M9", 236.057, 310.500],
  ["M9", 236.057, 313.700],
  ["M9", 231.057, 300.900],
  ["M9", 231.057, 304.100],
  ["M9", 231.057, 307.300],
  ["M9", 231.057, 310.500],
  ["M9", 231.057, 313.700],
  ["M9", 226.057, 300.900],
  ["M9", 226.057, 304.100],
  ["M9", 226.057, 307.300],
  ["M9", 226.057, 310.500],
  ["M9", 226.057, 313.700],
  ["M9", 236.057, 380.900],
  ["M9", 236.057, 384.100],
  ["M9", 236.057, 387.300],
  ["M9", 236.057, 390.500],
  ["M9", 236.057, 393.700],
  ["M9", 231.057, 380.900],
  ["M9", 231.057, 384.100],
  ["M9", 231.057, 387.300],
  ["M9", 231.057, 390.500],
  ["M9", 231.057, 393.700],
  ["M9", 226.057, 380.900],
  ["M9", 226.057, 384.100],
  ["M9", 226.057, 387.300],
  ["M9", 226.057, 390.500],
  ["M9", 226.057, 393.700],
  ["M9", 236.057, 460.900],
  ["M9", 236.057, 464.100],
  ["M9", 236.057, 467.300],
  ["M9", 236.057, 470.500],
  ["M9", 236.057, 473.700],
  ["M9", 231.057, 460.900],
  ["M9", 231.057, 464.100],
  ["M9", 231.057, 467.300],
  ["M9", 231.057, 470.500],
  ["M9", 231.057, 473.700],
  ["M9", 226.057, 460.900],
  ["M9", 226.057, 464.100],
  ["M9", 226.057, 467.300],
  ["M9", 226.057, 470.500],
  ["M9", 226.057, 473.700],
  ["M9", 276.057, 20.900],
  ["M9", 276.057, 24.100],
  ["M9", 276.057, 27.300],
  ["M9", 276.057, 30.500],
  ["M9", 276.057, 33.700],
  ["M9", 271.057, 20.900],
  ["M9", 271.057, 24.100],
  ["M9", 271.057, 27.300],
  ["M9", 271.057, 30.500],
  ["M9", 271.057, 33.700],
  ["M9", 266.057, 20.900],
  ["M9", 266.057, 24.100],
  ["M9", 266.057, 27.300],
  ["M9", 266.057, 30.500],
  ["M9", 266.057, 33.700],
  ["M9", 276.057, 100.900],
  ["M9", 276.057, 104.100],
  ["M9", 276.057, 107.300],
  ["M9", 276.057, 110.500],
  ["M9", 276.057, 113.700],
  ["M9", 271.057, 100.900],
  ["M9", 271.057, 104.100],
  ["M9", 271.057, 107.300],
  ["M9", 271.057, 110.500],
  ["M9", 271.057, 113.700],
  ["M9", 266.057, 100.900],
  ["M9", 266.057, 104.100],
  ["M9", 266.057, 107.300],
  ["M9", 266.057, 110.500],
  ["M9", 266.057, 113.700],
  ["M9", 276.057, 180.900],
  ["M9", 276.057, 184.100],
  ["M9", 276.057, 187.300],
  ["M9", 276.057, 190.500],
  ["M9", 276.057, 193.700],
  ["M9", 271.057, 180.900],
  ["M9", 271.057, 184.100],
  ["M9", 271.057, 187.300],
  ["M9", 271.057, 190.500],
  ["M9", 271.057, 193.700],
  ["M9", 266.057, 180.900],
  ["M9", 266.057, 184.100],
  ["M9", 266.057, 187.300],
  ["M9", 266.057, 190.500],
  ["M9", 266.057, 193.700],
  ["M9", 276.057, 260.900],
  ["M9", 276.057, 264.100],
  ["M9", 276.057, 267.300],
  ["M9", 276.057, 270.500],
  ["M9", 276.057, 273.700],
  ["M9", 271.057, 260.900],
  ["M9", 271.057, 264.100],
  ["M9", 271.057, 267.300],
  ["M9", 271.057, 270.500],
  ["M9", 271.057, 273.700],
  ["M9", 266.057, 260.900],
  ["M9", 266.057, 264.100],
  ["M9", 266.057, 267.300],
  ["M9", 266.057, 270.500],
  ["M9", 266.057, 273.700],
  ["M9", 276.057, 340.900],
  ["M9", 276.057, 344.100],
  ["M9", 276.057, 347.300],
  ["M9", 276.057, 350.500],
  ["M9", 276.057, 353.700],
  ["M9", 271.057, 340.900],
  ["M9", 271.057, 344.100],
  ["M9", 271.057, 347.300],
  ["M9", 271.057, 350.500],
  ["M9", 271.057, 353.700],
  ["M9", 266.057, 340.900],
  ["M9", 266.057, 344.100],
  ["M9", 266.057, 347.300],
  ["M9", 266.057, 350.500],
  ["M9", 266.057, 353.700],
  ["M9", 276.057, 420.900],
  ["M9", 276.057, 424.100],
  ["M9", 276.057, 427.300],
  ["M9", 276.057, 430.500],
  ["M9", 276.057, 433.700],
  ["M9", 271.057, 420.900],
  ["M9", 271.057, 424.100],
  ["M9", 271.057, 427.300],
  ["M9", 271.057, 430.500],
  ["M9", 271.057, 433.700],
  ["M9", 266.057, 420.900],
  ["M9", 266.057, 424.100],
  ["M9", 266.057, 427.300],
  ["M9", 266.057, 430.500],
  ["M9", 266.057, 433.700],
  ["M9", 276.057, 500.900],
  ["M9", 276.057, 504.100],
  ["M9", 276.057, 507.300],
  ["M9", 276.057, 510.500],
  ["M9", 276.057, 513.700],
  ["M9", 271.057, 500.900],
  ["M9", 271.057, 504.100],
  ["M9", 271.057, 507.300],
  ["M9", 271.057, 510.500],
  ["M9", 271.057, 513.700],
  ["M9", 266.057, 500.900],
  ["M9", 266.057, 504.100],
  ["M9", 266.057, 507.300],
  ["M9", 266.057, 510.500],
  ["M9", 266.057, 513.700],
]
sources.VSS = [
  ["M9", 38.557, 60.900],
  ["M9", 38.557, 64.100],
  ["M9", 38.557, 67.300],
  ["M9", 38.557, 70.500],
  ["M9", 38.557, 73.700],
  ["M9", 33.557, 60.900],
  ["M9", 33.557, 64.100],
  ["M9", 33.557, 67.300],
  ["M9", 33.557, 70.500],
  ["M9", 33.557, 73.700],
  ["M9", 28.557, 60.900],
  ["M9", 28.557, 64.100],
  ["M9", 28.557, 67.300],
  ["M9", 28.557, 70.500],
  ["M9", 28.557, 73.700],
  ["M9", 38.557, 140.900],
  ["M9", 38.557, 144.100],
  ["M9", 38.557, 147.300],
  ["M9", 38.557, 150.500],
  ["M9", 38.557, 153.700],
  ["M9", 33.557, 140.900],
  ["M9", 33.557, 144.100],
  ["M9", 33.557, 147.300],
  ["M9", 33.557, 150.500],
  ["M9", 33.557, 153.700],
  ["M9", 28.557, 140.900],
  ["M9", 28.557, 144.100],
  ["M9", 28.557, 147.300],
  ["M9", 28.557, 150.500],
  ["M9", 28.557, 153.700],
  ["M9", 38.557, 220.900],
  ["M9", 38.557, 224.100],
  ["M9", 38.557, 227.300],
  ["M9", 38.557, 230.500],
  ["M9", 38.557, 233.700],
  ["M9", 33.557, 220.900],
  ["M9", 33.557, 224.100],
  ["M9", 33.557, 227.300],
  ["M9", 33.557, 230.500],
  ["M9", 33.557, 233.700],
  ["M9", 28.557, 220.900],
  ["M9", 28.557, 224.100],
  ["M9", 28.557, 227.300],
  ["M9", 28.557, 230.500],
  ["M9", 28.557, 233.700],
  ["M9", 38.557, 300.900],
  ["M9", 38.557, 304.100],
  ["M9", 38.557, 307.300],
  ["M9", 38.557, 310.500],
  ["M9", 38.557, 313.700],
  ["M9", 33.557, 300.900],
  ["M9", 33.557, 304.100],
  ["M9", 33.557, 307.300],
  ["M9", 33.557, 310.500],
  ["M9", 33.557, 313.700],
  ["M9", 28.557, 300.900],
  ["M9", 28.557, 304.100],
  ["M9", 28.557, 307.300],
  ["M9", 28.557, 310.500],
  ["M9", 28.557, 313.700],
  ["M9", 38.557, 380.900],
  ["M9", 38.557, 384.100],
  ["M9", 38.557, 387.300],
  ["M9", 38.557, 390.500],
  ["M9", 38.557, 393.700],
  ["M9", 33.557, 380.900],
  ["M9", 33.557, 384.100],
  ["M9", 33.557, 387.300],
  ["M9", 33.557, 390.500],
  ["M9", 33.557, 393.700],
  ["M9", 28.557, 380.900],
  ["M9", 28.557, 384.100],
  ["M9", 28.557, 387.300],
  ["M9", 28.557, 390.500],
  ["M9", 28.557, 393.700],
  ["M9", 38.557, 460.900],
  ["M9", 38.557, 464.100],
  ["M9", 38.557, 467.300],
  ["M9", 38.557, 470.500],
  ["M9", 38.557, 473.700],
  ["M9", 33.557, 460.900],
  ["M9", 33.557, 464.100],
  ["M9", 33.557, 467.300],
  ["M9", 33.557, 470.500],
  ["M9", 33.557, 473.700],
  ["M9", 28.557, 460.900],
  ["M9", 28.557, 464.100],
  ["M9", 28.557, 467.300],
  ["M9", 28.557, 470.500],
  ["M9", 28.557, 473.700],
  ["M9", 78.557, 20.900],
  ["M9", 78.557, 24.100],
  ["M9", 78.557, 27.300],
  ["M9", 78.557, 30.500],
  ["M9", 78.557, 33.700],
  ["M9", 73.557, 20.900],
  ["M9", 73.557, 24.100],
  ["M9", 73.557, 27.300],
  ["M9", 73.557, 30.500],
  ["M9", 73.557, 33.700],
  ["M9", 68.557, 20.900],
  ["M9", 68.557, 24.100],
  ["M9", 68.557, 27.300],
  ["M9", 68.557, 30.500],
  ["M9", 68.557, 33.700],
  ["M9", 78.557, 100.900],
  ["M9", 78.557, 104.100],
  ["M9", 78.557, 107.300],
  ["M9", 78.557, 110.500],
  ["M9", 78.557, 113.700],
  ["M9", 73.557, 100.900],
  ["M9", 73.557, 104.100],
  ["M9", 73.557, 107.300],
  ["M9", 73.557, 110.500],
  ["M9", 73.557, 113.700],
  ["M9", 68.557, 100.900],
  ["M9", 68.557, 104.100],
  ["M9", 68.557, 107.300],
  ["M9", 68.557, 110.500],
  ["M9", 68.557, 113.700],
  ["M9", 78.557, 180.900],
  ["M9", 78.557, 184.100],
  ["M9", 78.557, 187.300],
  ["M9", 78.557, 190.500],
  ["M9", 78.557, 193.700],
  ["M9", 73.557, 180.900],
  ["M9", 73.557, 184.100],
  ["M9", 73.557, 187.300],
  ["M9", 73.557, 190.500],
  ["M9", 73.557, 193.700],
  ["M9", 68.557, 180.900],
  ["M9", 68.557, 184.100],
  ["M9", 68.557, 187.300],
  ["M9", 68.557, 190.500],
  ["M9", 68.557, 193.700],
  ["M9", 78.557, 260.900],
  ["M9", 78.557, 264.100],
  ["M9", 78.557, 267.300],
  ["M9", 78.557, 270.500],
  ["M9", 78.557, 273.700],
  ["M9", 73.557, 260.900],
  ["M9", 73.557, 264.100],
  ["M9", 73.557, 267.300],
  ["M9", 73.557, 270.500],
  ["M9", 73.557, 273.700],
  ["M9", 68.557, 260.900],
  ["M9", 68.557, 264.100],
  ["M9", 68.557, 267.300],
  ["M9", 68.557, 270.500],
  ["M9", 68.557, 273.700],
  ["M9", 78.557, 340.900],
  ["M9", 78.557, 344.100],
  ["M9", 78.557, 347.300],
  ["M9", 78.557, 350.500],
  ["M9", 78.557, 353.700],
  ["M9", 73.557, 340.900],
  ["M9", 73.557, 344.100],
  ["M9", 73.557, 347.300],
  ["M9", 73.557, 350.500],
  ["M9", 73.557, 353.700],
  ["M9", 68.557, 340.900],
  ["M9", 68.557, 344.100],
  ["M9", 68.557, 347.300],
  ["M9", 68.557, 350.500],
  ["M9", 68.557, 353.700],
  ["M9", 78.557, 420.900],
  ["M9", 78.557, 424.100],
  ["M9", 78.557, 427.300],
  ["M9", 78.557, 430.500],
  ["M9", 78.557, 433.700],
  ["M9", 73.557, 420.900],
  ["M9", 73.557, 424.100],
  ["M9", 73.557, 427.300],
  ["M9", 73.557, 430.500],
  ["M9", 73.557, 433.700],
  ["M9", 68.557, 420.900],
  ["M9", 68.557, 424.100],
  ["M9", 68.557, 427.300],
  ["M9", 68.557, 430.500],
  ["M9", 68.557, 433.700],
  ["M9", 78.557, 500.900],
  ["M9", 78.557, 504.100],
  ["M9", 78.557, 507.300],
  ["M9", 78.557, 510.500],
  ["M9", 78.557, 513.700],
  ["M9", 73.557, 500.900],
  ["M9", 73.557, 504.100],
  ["M9", 73.557, 507.300],
  ["M9", 73.557, 510.500],
  ["M9", 73.557, 513.700],
  ["M9", 68.557, 500.900],
  ["M9", 68.557, 504.100],
  ["M9", 68.557, 507.300],
  ["M9", 68.557, 510.500],
  ["M9", 68.557, 513.700],
  ["M9", 118.557, 60.900],
  ["M9", 118.557, 64.100],
  ["M9", 118.557, 67.300],
  ["M9", 118.557, 70.500],
  ["M9", 118.557, 73.700],
  ["M9", 113.557, 60.900],
  ["M9", 113.557, 64.100],
  ["M9", 113.557, 67.300],
  ["M9", 113.557, 70.500],
  ["M9", 113.557, 73.700],
  ["M9", 108.557, 60.900],
  ["M9", 108.557, 64.100],
  ["M9", 108.557, 67.300],
  ["M9", 108.557, 70.500],
  ["M9", 108.557, 73.700],
  ["M9", 118.557, 140.900],
  ["M9", 118.557, 144.100],
  ["M9", 118.557, 147.300],
  ["M9", 118.557, 150.500],
  ["M9", 118.557, 153.700],
  ["M9", 113.557, 140.900],
  ["M9", 113.557, 144.100],
  ["M9", 113.557, 147.300],
  ["M9", 113.557, 150.500],
  ["M9", 113.557, 153.700],
  ["M9", 108.557, 140.900],
  ["M9", 108.557, 144.100],
  ["M9", 108.557, 147.300],
  ["M9", 108.557, 150.500],
  ["M9", 108.557, 153.700],
  ["M9", 118.557, 220.900],
  ["M9", 118.557, 224.100],
  ["M9", 118.557, 227.300],
  ["M9", 118.557, 230.500],
  ["M9", 118.557, 233.700],
  ["M9", 113.557, 220.900],
  ["M9", 113.557, 224.100],
  ["M9", 113.557, 227.300],
  ["M9", 113.557, 230.500],
  ["M9", 113.557, 233.700],
  ["M9", 108.557, 220.900],
  ["M9", 108.557, 224.100],
  ["M9", 108.557, 227.300],
  ["M9", 108.557, 230.500],
  ["M9", 108.557, 233.700],
  ["M9", 118.557, 300.900],
  ["M9", 118.557, 304.100],
  ["M9", 118.557, 307.300],
  ["M9", 118.557, 310.500],
  ["M9", 118.557, 313.700],
  ["M9", 113.557, 300.900],
  ["M9", 113.557, 304.100],
  ["M9", 113.557, 307.300],
  ["M9", 113.557, 310.500],
  ["M9", 113.557, 313.700],
  ["M9", 108.557, 300.900],
  ["M9", 108.557, 304.100],
  ["M9", 108.557, 307.300],
  ["M9", 108.557, 310.500],
  ["M9", 108.557, 313.700],
  ["M9", 118.557, 380.900],
  ["M9", 118.557, 384.100],
  ["M9", 118.557, 387.300],
  ["M9", 118.557, 390.500],
  ["M9", 118.557, 393.700],
  ["M9", 113.557, 380.900],
  ["M9", 113.557, 384.100],
  ["M9", 113.557, 387.300],
  ["M9", 113.557, 390.500],
  ["M9", 113.557, 393.700],
  ["M9", 108.557, 380.900],
  ["M9", 108.557, 384.100],
  ["M9", 108.557, 387.300],
  ["M9", 108.557, 390.500],
  ["M9", 108.557, 393.700],
  ["M9", 118.557, 460.900],
  ["M9", 118.557, 464.100],
  ["M9", 118.557, 467.300],
  ["M9", 118.557, 470.500],
  ["M9", 118.557, 473.700],
  ["M9", 113.557, 460.900],
  ["M9", 113.557, 464.100],
  ["M9", 113.557, 467.300],
  ["M9", 113.557, 470.500],
  ["M9", 113.557, 473.700],
  ["M9", 108.557, 460.900],
  ["M9", 108.557, 464.100],
  ["M9", 108.557, 467.300],
  ["M9", 108.557, 470.500],
  ["M9", 108.557, 473.700],
  ["M9", 158.557, 20.900],
  ["M9", 158.557, 24.100],
  ["M9", 158.557, 27.300],
  ["M9", 158.557, 30.500],
  ["M9", 158.557, 33.700],
  ["M9", 153.557, 20.900],
  ["M9", 153.557, 24.100],
  ["M9", 153.557, 27.300],
  ["M9", 153.557, 30.500],
  ["M9", 153.557, 33.700],
  ["M9", 148.557, 20.900],
  ["M9", 148.557, 24.100],
  ["M9", 148.557, 27.300],
  ["M9", 148.557, 30.500],
  ["M9", 148.557, 33.700],
  ["M9", 158.557, 100.900],
  ["M9", 158.557, 104.100],
  ["M9", 158.557, 107.300],
  ["M9", 158.557, 110.500],
  ["M9", 158.557, 113.700],
  ["M9", 153.557, 100.900],
  ["M9", 153.557, 104.100],
  ["M9", 153.557, 107.300],
  ["M9", 153.557, 110.500],
  ["M9", 153.557, 113.700],
  ["M9", 148.557, 100.900],
  ["M9", 148.557, 104.100],
  ["M9", 148.557, 107.300],
  ["M9", 148.557, 110.500],
  ["M9", 148.557, 113.700],
  ["M9", 158.557, 180.900],
  ["M9", 158.557, 184.100],
  ["M9", 158.557, 187.300],
  ["M9", 158.557, 190.500],
  ["M9", 158.557, 193.700],
  ["M9", 153.557, 180.900],
  ["M9", 153.557, 184.100],
  ["M9", 153.557, 187.300],
  ["M9", 153.557, 190.500],
  ["M9", 153.557, 193.700],
  ["M9", 148.557, 180.900],
  ["M9", 148.557, 184.100],
  ["M9", 148.557, 187.300],
  ["M9", 148.557, 190.500],
  ["M9", 148.557, 193.700],
  ["M9", 158.557, 260.900],
  ["M9", 158.557, 264.100],
  ["M9", 158.557, 267.300],
  ["M9", 158.557, 270.500],
  ["M9", 158.557, 273.700],
  ["M9", 153.557, 260.900],
  ["M9", 153.557, 264.100],
  ["M9", 153.557, 267.300],
  ["M9", 153.557, 270.500],
  ["M9", 153.557, 273.700],
  ["M9", 148.557, 260.900],
  ["M9", 148.557, 264.100],
  ["M9", 148.557, 267.300],
  ["M9", 148.557, 270.500],
  ["M9", 148.557, 273.700],
  ["M9", 158.557, 340.900],
  ["M9", 158.557, 344.100],
  ["M9", 158.557, 347.300],
  ["M9", 158.557, 350.500],
  ["M9", 158.557, 353.700],
  ["M9", 153.557, 340.900],
  ["M9", 153.557, 344.100],
  ["M9", 153.557, 347.300],
  ["M9", 153.557, 350.500],
  ["M9", 153.557, 353.700],
  ["M9", 148.557, 340.900],
  ["M9", 148.557, 344.100],
  ["M9", 148.557, 347.300],
  ["M9", 148.557, 350.500],
  ["M9", 148.557, 353.700],
  ["M9", 158.557, 420.900],
  ["M9", 158.557, 424.100],
  ["M9", 158.557, 427.300],
  ["M9", 158.557, 430.500],
  ["M9", 158.557, 433.700],
  ["M9", 153.557, 420.900],
  ["M9", 153.557, 424.100],
  ["M9", 153.557, 427.300],
  ["M9", 153.557, 430.500],
  ["M9", 153.557, 433.700],
  ["M9", 148.557, 420.900],
  ["M9", 148.557, 424.100],
  ["M9", 148.557, 427.300],
  ["M9", 148.557, 430.500],
  ["M9", 148.557, 433.700],
  ["M9", 158.557, 500.900],
  ["M9", 158.557, 504.100],
  ["M9", 158.557, 507.300],
  ["M9", 158.557, 510.500],
  ["M9", 158.557, 513.700],
  ["M9", 153.557, 500.900],
  ["M9", 153.557, 504.100],
  ["M9", 153.557, 507.300],
  ["M9", 153.557, 510.500],
  ["M9", 153.557, 513.700],
  ["M9", 148.557, 500.900],
  ["M9", 148.557, 504.100],
  ["M9", 148.557, 507.300],
  ["M9", 148.557, 510.500],
  ["M9", 148.557, 513.700],
  ["M9", 198.557, 60.900],
  ["M9", 198.557, 64.100],
  ["M9", 198.557, 67.300],
  ["M9", 198.557, 70.500],
  ["M9", 198.557, 73.700],
  ["M9", 193.557, 60.900],
  ["M9", 193.557, 64.100],
  ["M9", 193.557, 67.300],
  ["M9", 193.557, 70.500],
  ["M9", 193.557, 73.700],
  ["M9", 188.557, 60.900],
  ["M9", 188.557, 64.100],
  ["M9", 188.557, 67.300],
  ["M9", 188.557, 70.500],
  ["M9", 188.557, 73.700],
  ["M9", 198.557, 140.900],
  ["M9", 198.557, 144.100],
  ["M9", 198.557, 147.300],
  ["M9", 198.557, 150.500],
  ["M9", 198.557, 153.700],
  ["M9", 193.557, 140.900],
  ["M9", 193.557, 144.100],
  ["M9", 193.557, 147.300],
  ["M9", 193.557, 150.500],
  ["M9", 193.557, 153.700],
  ["M9", 188.557, 140.900],
  ["M9", 188.557, 144.100],
  ["M9", 188.557, 147.300],
  ["M9", 188.557, 150.500],
  ["M9", 188.557, 153.700],
  ["M9", 198.557, 220.900],
  ["M9", 198.557, 224.100],
  ["M9", 198.557, 227.300],
  ["M9", 198.557, 230.500],
  ["M9", 198.557, 233.700],
  ["M9", 193.557, 220.900],
  ["M9", 193.557, 224.100],
  ["M9", 193.557, 227.300],
  ["M9", 193.557, 230.500],
  ["M9", 193.557, 233.700],
  ["M9", 188.557, 220.900],
  ["M9", 188.557, 224.100],
  ["M9", 188.557, 227.300],
  ["M9", 188.557, 230.500],
  ["M9", 188.557, 233.700],
  ["M9", 198.557, 300.900],
  ["M9", 198.557, 304.100],
  ["M9", 198.557, 307.300],
  ["M9", 198.557, 310.500],
  ["M9", 198.557, 313.700],
  ["M9", 193.557, 300.900],
  ["M9", 193.557, 304.100],
  ["M9", 193.557, 307.300],
  ["M9", 193.557, 310.500],
  ["M9", 193.557, 313.700],
  ["M9", 188.557, 300.900],
  ["M9", 188.557, 304.100],
  ["M9", 188.557, 307.300],
  ["M9", 188.557, 310.500],
  ["M9", 188.557, 313.700],
  ["M9", 198.557, 380.900],
  ["M9", 198.557, 384.100],
  ["M9", 198.557, 387.300],
  ["M9", 198.557, 390.500],
  ["M9", 198.557, 393.700],
  ["M9", 193.557, 380.900],
  ["M9", 193.557, 384.100],
  ["M9", 193.557, 387.300],
  ["M9", 193.557, 390.500],
  ["M9", 193.557, 393.700],
  ["M9", 188.557, 380.900],
  ["M9", 188.557, 384.100],
  ["M9", 188.557, 387.300],
  ["M9", 188.557, 390.500],
  ["M9", 188.557, 393.700],
  ["M9", 198.557, 460.900],
  ["M9", 198.557, 464.100],
  ["M9", 198.557, 467.300],
  ["M9", 198.557, 470.500],
  ["M9", 198.557, 473.700],
  ["M9", 193.557, 460.900],
  ["M9", 193.557, 464.100],
  ["M9", 193.557, 467.300],
  ["M9", 193.557, 470.500],
  ["M9", 193.557, 473.700],
  ["M9", 188.557, 460.900],
  ["M9", 188.557, 464.100],
  ["M9", 188.557, 467.300],
  ["M9", 188.557, 470.500],
  ["M9", 188.557, 473.700],
  ["M9", 238.557, 20.900],
  ["M9", 238.557, 24.100],
  ["M9", 238.557, 27.300],
  ["M9", 238.557, 30.500],
  ["M9", 238.557, 33.700],
  ["M9", 233.557, 20.900],
  ["M9", 233.557, 24.100],
  ["M9", 233.557, 27.300],
  ["M9", 233.557, 30.500],
  ["M9", 233.557, 33.700],
  ["M9", 228.557, 20.900],
  ["M9", 228.557, 24.100],
  ["M9", 228.557, 27.300],
  ["M9", 228.557, 30.500],
  ["M9", 228.557, 33.700],
  ["M9", 238.557, 100.900],
  ["M9", 238.557, 104.100],
  ["M9", 238.557, 107.300],
  ["M9", 238.557, 110.500],
  ["M9", 238.557, 113.700],
  ["M9", 233.557, 100.900],
  ["M9", 233.557, 104.100],
  ["M9", 233.557, 107.300],
  ["M9", 233.557, 110.500],
  ["M9", 233.557, 113.700],
  ["M9", 228.557, 100.900],
  ["M9", 228.557, 104.100],
  ["M9", 228.557, 107.300],
  ["M9", 228.557, 110.500],
  ["M9", 228.557, 113.700],
  ["M9", 238.557, 180.900],
  ["M9", 238.557, 184.100],
  ["M9", 238.557, 187.300],
  ["M9", 238.557, 190.500],
  ["M9", 238.557, 193.700],
  ["M9", 233.557, 180.900],
  ["M9", 233.557, 184.100],
  ["M9", 233.557, 187.300],
  ["M9", 233.557, 190.500],
  ["M9", 233.557, 193.700],
  ["M9", 228.557, 180.900],
  ["M9", 228.557, 184.100],
  ["M9", 228.557, 187.300],
  ["M9", 228.557, 190.500],
  ["M9", 228.557, 193.700],
  ["M9", 238.557, 260.900],
  ["M9", 238.557, 264.100],
  ["M9", 238.557, 267.300],
  ["M9", 238.557, 270.500],
  ["M9", 238.557, 273.700],
  ["M9", 233.557, 260.900],
  ["M9", 233.557, 264.100],
  ["M9", 233.557, 267.300],
  ["M9", 233.557, 270.500],
  ["M9", 233.557, 273.700],
  ["M9", 228.557, 260.900],
  ["M9", 228.557, 264.100],
  ["M9", 228.557, 267.300],
  ["M9", 228.557, 270.500],
  ["M9", 228.557, 273.700],
  ["M9", 238.557, 340.900],
  ["M9", 238.557, 344.100],
  ["M9", 238.557, 347.300],
  ["M9", 238.557, 350.500],
  ["M9", 238.557, 353.700],
  ["M9", 233.557, 340.900],
  ["M9", 233.557, 344.100],
  ["M9", 233.557, 347.300],
  ["M9", 233.557, 350.500],
  ["M9", 233.557, 353.700],
  ["M9", 228.557, 340.900],
  ["M9", 228.557, 344.100],
  ["M9", 228.557, 347.300],
  ["M9", 228.557, 350.500],
  ["M9", 228.557, 353.700],
  ["M9", 238.557, 420.900],
  ["M9", 238.557, 424.100],
  ["M9", 238.557, 427.300],
  ["M9", 238.557, 430.500],
  ["M9", 238.557, 433.700],
  ["M9", 233.557, 420.900],
  ["M9", 233.557, 424.100],
  ["M9", 233.557, 427.300],
  ["M9", 233.557, 430.500],
  ["M9", 233.557, 433.700],
  ["M9", 228.557, 420.900],
  ["M9", 228.557, 424.100],
  ["M9", 228.557, 427.300],
  ["M9", 228.557, 430.500],
  ["M9", 228.557, 433.700],
  ["M9", 238.557, 500.900],
  ["M9", 238.557, 504.100],
  ["M9", 238.557, 507.300],
  ["M9", 238.557, 510.500],
  ["M9", 238.557, 513.700],
  ["M9", 233.557, 500.900],
  ["M9", 233.557, 504.100],
  ["M9", 233.557, 507.300],
  ["M9", 233.557, 510.500],
  ["M9", 233.557, 513.700],
  ["M9", 228.557, 500.900],
  ["M9", 228.557, 504.100],
  ["M9", 228.557, 507.300],
  ["M9", 228.557, 510.500],
  ["M9", 228.557, 513.700],
  ["M9", 278.557, 60.900],
  ["M9", 278.557, 64.100],
  ["M9", 278.557, 67.300],
  ["M9", 278.557, 70.500],
  ["M9", 278.557, 73.700],
  ["M9", 273.557, 60.900],
  ["M9", 273.557, 64.100],
  ["M9", 273.557, 67.300],
  ["M9", 273.557, 70.500],
  ["M9", 273.557, 73.700],
  ["M9", 268.557, 60.900],
  ["M9", 268.557, 64.100],
  ["M9", 268.557, 67.300],
  ["M9", 268.557, 70.500],
  ["M9", 268.557, 73.700],
  ["M9", 278.557, 140.900],
  ["M9", 278.557, 144.100],
  ["M9", 278.557, 147.300],
  ["M9", 278.557, 150.500],
  ["M9", 278.557, 153.700],
  ["M9", 273.557, 140.900],
  ["M9", 273.557, 144.100],
  ["M9", 273.557, 147.300],
  ["M9", 273.557, 150.500],
  ["M9", 273.557, 153.700],
  ["M9", 268.557, 140.900],
  ["M9", 268.557, 144.100],
  ["M9", 268.557, 147.300],
  ["M9", 268.557, 150.500],
  ["M9", 268.557, 153.700],
  ["M9", 278.557, 220.900],
  ["M9", 278.557, 224.100],
  ["M9", 278.557, 227.300],
  ["M9", 278.557, 230.500],
  ["M9", 278.557, 233.700],
  ["M9", 273.557, 220.900],
  ["M9", 273.557, 224.100],
  ["M9", 273.557, 227.300],
  ["M9", 273.557, 230.500],
  ["M9", 273.557, 233.700],
  ["M9", 268.557, 220.900],
  ["M9", 268.557, 224.100],
  ["M9", 268.557, 227.300],
  ["M9", 268.557, 230.500],
  ["M9", 268.557, 233.700],
  ["M9", 278.557, 300.900],
  ["M9", 278.557, 304.100],
  ["M9", 278.557, 307.300],
  ["M9", 278.557, 310.500],
  ["M9", 278.557, 313.700],
  ["M9", 273.557, 300.900],
  ["M9", 273.557, 304.100],
  ["M9", 273.557, 307.300],
  ["M9", 273.557, 310.500],
  ["M9", 273.557, 313.700],
  ["M9", 268.557, 300.900],
  ["M9", 268.557, 304.100],
  ["M9", 268.557, 307.300],
  ["M9", 268.557, 310.500],
  ["M9", 268.557, 313.700],
  ["M9", 278.557, 380.900],
  ["M9", 278.557, 384.100],
  ["M9", 278.557, 387.300],
  ["M9", 278.557, 390.500],
  ["M9", 278.557, 393.700],
  ["M9", 273.557, 380.900],
  ["M9", 273.557, 384.100],
  ["M9", 273.557, 387.300],
  ["M9", 273.557, 390.500],
  ["M9", 273.557, 393.700],
  ["M9", 268.557, 380.900],
  ["M9", 268.557, 384.100],
  ["M9", 268.557, 387.300],
  ["M9", 268.557, 390.500],
  ["M9", 268.557, 393.700],
  ["M9", 278.557, 460.900],
  ["M9", 278.557, 464.100],
  ["M9", 278.557, 467.300],
  ["M9", 278.557, 470.500],
  ["M9", 278.557, 473.700],
  ["M9", 273.557, 460.900],
  ["M9", 273.557, 464.100],
  ["M9", 273.557, 467.300],
  ["M9", 273.557, 470.500],
  ["M9", 273.557, 473.700],
  ["M9", 268.557, 460.900],
  ["M9", 268.557, 464.100],
  ["M9", 268.557, 467.300],
  ["M9", 268.557, 470.500],
  ["M9", 268.557, 473.700],
]
# End of bump feed points

# Outline reached by the floorplan at RTL freeze, 304.614 x 534.6 um
[[goal]]
figure = "die_area_um2"
max = 162846.7
