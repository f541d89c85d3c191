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
  ["M9", 30.307, 20.900],
  ["M9", 30.307, 24.100],
  ["M9", 30.307, 27.300],
  ["M9", 30.307, 30.500],
  ["M9", 30.307, 33.700],
  ["M9", 30.307, 100.900],
  ["M9", 30.307, 104.100],
  ["M9", 30.307, 107.300],
  ["M9", 30.307, 110.500],
  ["M9", 30.307, 113.700],
  ["M9", 30.307, 180.900],
  ["M9", 30.307, 184.100],
  ["M9", 30.307, 187.300],
  ["M9", 30.307, 190.500],
  ["M9", 30.307, 193.700],
  ["M9", 30.307, 260.900],
  ["M9", 30.307, 264.100],
  ["M9", 30.307, 267.300],
  ["M9", 30.307, 270.500],
  ["M9", 30.307, 273.700],
  ["M9", 30.307, 340.900],
  ["M9", 30.307, 344.100],
  ["M9", 30.307, 347.300],
  ["M9", 30.307, 350.500],
  ["M9", 30.307, 353.700],
  ["M9", 30.307, 420.900],
  ["M9", 30.307, 424.100],
  ["M9", 30.307, 427.300],
  ["M9", 30.307, 430.500],
  ["M9", 30.307, 433.700],
  ["M9", 30.307, 500.900],
  ["M9", 30.307, 504.100],
  ["M9", 30.307, 507.300],
  ["M9", 30.307, 510.500],
  ["M9", 30.307, 513.700],
  ["M9", 70.307, 60.900],
  ["M9", 70.307, 64.100],
  ["M9", 70.307, 67.300],
  ["M9", 70.307, 70.500],
  ["M9", 70.307, 73.700],
  ["M9", 70.307, 140.900],
  ["M9", 70.307, 144.100],
  ["M9", 70.307, 147.300],
  ["M9", 70.307, 150.500],
  ["M9", 70.307, 153.700],
  ["M9", 70.307, 220.900],
  ["M9", 70.307, 224.100],
  ["M9", 70.307, 227.300],
  ["M9", 70.307, 230.500],
  ["M9", 70.307, 233.700],
  ["M9", 70.307, 300.900],
  ["M9", 70.307, 304.100],
  ["M9", 70.307, 307.300],
  ["M9", 70.307, 310.500],
  ["M9", 70.307, 313.700],
  ["M9", 70.307, 380.900],
  ["M9", 70.307, 384.100],
  ["M9", 70.307, 387.300],
  ["M9", 70.307, 390.500],
  ["M9", 70.307, 393.700],
  ["M9", 70.307, 460.900],
  ["M9", 70.307, 464.100],
  ["M9", 70.307, 467.300],
  ["M9", 70.307, 470.500],
  ["M9", 70.307, 473.700],
  ["M9", 110.307, 20.900],
  ["M9", 110.307, 24.100],
  ["M9", 110.307, 27.300],
  ["M9", 110.307, 30.500],
  ["M9", 110.307, 33.700],
  ["M9", 110.307, 100.900],
  ["M9", 110.307, 104.100],
  ["M9", 110.307, 107.300],
  ["M9", 110.307, 110.500],
  ["M9", 110.307, 113.700],
  ["M9", 110.307, 180.900],
  ["M9", 110.307, 184.100],
  ["M9", 110.307, 187.300],
  ["M9", 110.307, 190.500],
  ["M9", 110.307, 193.700],
  ["M9", 110.307, 260.900],
  ["M9", 110.307, 264.100],
  ["M9", 110.307, 267.300],
  ["M9", 110.307, 270.500],
  ["M9", 110.307, 273.700],
  ["M9", 110.307, 340.900],
  ["M9", 110.307, 344.100],
  ["M9", 110.307, 347.300],
  ["M9", 110.307, 350.500],
  ["M9", 110.307, 353.700],
  ["M9", 110.307, 420.900],
  ["M9", 110.307, 424.100],
  ["M9", 110.307, 427.300],
  ["M9", 110.307, 430.500],
  ["M9", 110.307, 433.700],
  ["M9", 110.307, 500.900],
  ["M9", 110.307, 504.100],
  ["M9", 110.307, 507.300],
  ["M9", 110.307, 510.500],
  ["M9", 110.307, 513.700],
  ["M9", 150.307, 60.900],
  ["M9", 150.307, 64.100],
  ["M9", 150.307, 67.300],
  ["M9", 150.307, 70.500],
  ["M9", 150.307, 73.700],
  ["M9", 150.307, 140.900],
  ["M9", 150.307, 144.100],
  ["M9", 150.307, 147.300],
  ["M9", 150.307, 150.500],
  ["M9", 150.307, 153.700],
  ["M9", 150.307, 220.900],
  ["M9", 150.307, 224.100],
  ["M9", 150.307, 227.300],
  ["M9", 150.307, 230.500],
  ["M9", 150.307, 233.700],
  ["M9", 150.307, 300.900],
  ["M9", 150.307, 304.100],
  ["M9", 150.307, 307.300],
  ["M9", 150.307, 310.500],
  ["M9", 150.307, 313.700],
  ["M9", 150.307, 380.900],
  ["M9", 150.307, 384.100],
  ["M9", 150.307, 387.300],
  ["M9", 150.307, 390.500],
  ["M9", 150.307, 393.700],
  ["M9", 150.307, 460.900],
  ["M9", 150.307, 464.100],
  ["M9", 150.307, 467.300],
  ["M9", 150.307, 470.500],
  ["M9", 150.307, 473.700],
  ["M9", 190.307, 20.900],
  ["M9", 190.307, 24.100],
  ["M9", 190.307, 27.300],
  ["M9", 190.307, 30.500],
  ["M9", 190.307, 33.700],
  ["M9", 190.307, 100.900],
  ["M9", 190.307, 104.100],
  ["M9", 190.307, 107.300],
  ["M9", 190.307, 110.500],
  ["M9", 190.307, 113.700],
  ["M9", 190.307, 180.900],
  ["M9", 190.307, 184.100],
  ["M9", 190.307, 187.300],
  ["M9", 190.307, 190.500],
  ["M9", 190.307, 193.700],
  ["M9", 190.307, 260.900],
  ["M9", 190.307, 264.100],
  ["M9", 190.307, 267.300],
  ["M9", 190.307, 270.500],
  ["M9", 190.307, 273.700],
  ["M9", 190.307, 340.900],
  ["M9", 190.307, 344.100],
  ["M9", 190.307, 347.300],
  ["M9", 190.307, 350.500],
  ["M9", 190.307, 353.700],
  ["M9", 190.307, 420.900],
  ["M9", 190.307, 424.100],
  ["M9", 190.307, 427.300],
  ["M9", 190.307, 430.500],
  ["M9", 190.307, 433.700],
  ["M9", 190.307, 500.900],
  ["M9", 190.307, 504.100],
  ["M9", 190.307, 507.300],
  ["M9", 190.307, 510.500],
  ["M9", 190.307, 513.700],
  ["M9", 230.307, 60.900],
  ["M9", 230.307, 64.100],
  ["M9", 230.307, 67.300],
  ["M9", 230.307, 70.500],
  ["M9", 230.307, 73.700],
  ["M9", 230.307, 140.900],
  ["M9", 230.307, 144.100],
  ["M9", 230.307, 147.300],
  ["M9", 230.307, 150.500],
  ["M9", 230.307, 153.700],
  ["M9", 230.307, 220.900],
  ["M9", 230.307, 224.100],
  ["M9", 230.307, 227.300],
  ["M9", 230.307, 230.500],
  ["M9", 230.307, 233.700],
  ["M9", 230.307, 300.900],
  ["M9", 230.307, 304.100],
  ["M9", 230.307, 307.300],
  ["M9", 230.307, 310.500],
  ["M9", 230.307, 313.700],
  ["M9", 230.307, 380.900],
  ["M9", 230.307, 384.100],
  ["M9", 230.307, 387.300],
  ["M9", 230.307, 390.500],
  ["M9", 230.307, 393.700],
  ["M9", 230.307, 460.900],
  ["M9", 230.307, 464.100],
  ["M9", 230.307, 467.300],
  ["M9", 230.307, 470.500],
  ["M9", 230.307, 473.700],
  ["M9", 270.307, 20.900],
  ["M9", 270.307, 24.100],
  ["M9", 270.307, 27.300],
  ["M9", 270.307, 30.500],
  ["M9", 270.307, 33.700],
  ["M9", 270.307, 100.900],
  ["M9", 270.307, 104.100],
  ["M9", 270.307, 107.300],
  ["M9", 270.307, 110.500],
  ["M9", 270.307, 113.700],
  ["M9", 270.307, 180.900],
  ["M9", 270.307, 184.100],
  ["M9", 270.307, 187.300],
  ["M9", 270.307, 190.500],
  ["M9", 270.307, 193.700],
  ["M9", 270.307, 260.900],
  ["M9", 270.307, 264.100],
  ["M9", 270.307, 267.300],
  ["M9", 270.307, 270.500],
  ["M9", 270.307, 273.700],
  ["M9", 270.307, 340.900],
  ["M9", 270.307, 344.100],
  ["M9", 270.307, 347.300],
  ["M9", 270.307, 350.500],
  ["M9", 270.307, 353.700],
  ["M9", 270.307, 420.900],
  ["M9", 270.307, 424.100],
  ["M9", 270.307, 427.300],
  ["M9", 270.307, 430.500],
  ["M9", 270.307, 433.700],
  ["M9", 270.307, 500.900],
  ["M9", 270.307, 504.100],
  ["M9", 270.307, 507.300],
  ["M9", 270.307, 510.500],
  ["M9", 270.307, 513.700],
]
sources.VSS = [
  ["M9", 34.307, 60.900],
  ["M9", 34.307, 64.100],
  ["M9", 34.307, 67.300],
  ["M9", 34.307, 70.500],
  ["M9", 34.307, 73.700],
  ["M9", 34.307, 140.900],
  ["M9", 34.307, 144.100],
  ["M9", 34.307, 147.300],
  ["M9", 34.307, 150.500],
  ["M9", 34.307, 153.700],
  ["M9", 34.307, 220.900],
  ["M9", 34.307, 224.100],
  ["M9", 34.307, 227.300],
  ["M9", 34.307, 230.500],
  ["M9", 34.307, 233.700],
  ["M9", 34.307, 300.900],
  ["M9", 34.307, 304.100],
  ["M9", 34.307, 307.300],
  ["M9", 34.307, 310.500],
  ["M9", 34.307, 313.700],
  ["M9", 34.307, 380.900],
  ["M9", 34.307, 384.100],
  ["M9", 34.307, 387.300],
  ["M9", 34.307, 390.500],
  ["M9", 34.307, 393.700],
  ["M9", 34.307, 460.900],
  ["M9", 34.307, 464.100],
  ["M9", 34.307, 467.300],
  ["M9", 34.307, 470.500],
  ["M9", 34.307, 473.700],
  ["M9", 74.307, 20.900],
  ["M9", 74.307, 24.100],
  ["M9", 74.307, 27.300],
  ["M9", 74.307, 30.500],
  ["M9", 74.307, 33.700],
  ["M9", 74.307, 100.900],
  ["M9", 74.307, 104.100],
  ["M9", 74.307, 107.300],
  ["M9", 74.307, 110.500],
  ["M9", 74.307, 113.700],
  ["M9", 74.307, 180.900],
  ["M9", 74.307, 184.100],
  ["M9", 74.307, 187.300],
  ["M9", 74.307, 190.500],
  ["M9", 74.307, 193.700],
  ["M9", 74.307, 260.900],
  ["M9", 74.307, 264.100],
  ["M9", 74.307, 267.300],
  ["M9", 74.307, 270.500],
  ["M9", 74.307, 273.700],
  ["M9", 74.307, 340.900],
  ["M9", 74.307, 344.100],
  ["M9", 74.307, 347.300],
  ["M9", 74.307, 350.500],
  ["M9", 74.307, 353.700],
  ["M9", 74.307, 420.900],
  ["M9", 74.307, 424.100],
  ["M9", 74.307, 427.300],
  ["M9", 74.307, 430.500],
  ["M9", 74.307, 433.700],
  ["M9", 74.307, 500.900],
  ["M9", 74.307, 504.100],
  ["M9", 74.307, 507.300],
  ["M9", 74.307, 510.500],
  ["M9", 74.307, 513.700],
  ["M9", 114.307, 60.900],
  ["M9", 114.307, 64.100],
  ["M9", 114.307, 67.300],
  ["M9", 114.307, 70.500],
  ["M9", 114.307, 73.700],
  ["M9", 114.307, 140.900],
  ["M9", 114.307, 144.100],
  ["M9", 114.307, 147.300],
  ["M9", 114.307, 150.500],
  ["M9", 114.307, 153.700],
  ["M9", 114.307, 220.900],
  ["M9", 114.307, 224.100],
  ["M9", 114.307, 227.300],
  ["M9", 114.307, 230.500],
  ["M9", 114.307, 233.700],
  ["M9", 114.307, 300.900],
  ["M9", 114.307, 304.100],
  ["M9", 114.307, 307.300],
  ["M9", 114.307, 310.500],
  ["M9", 114.307, 313.700],
  ["M9", 114.307, 380.900],
  ["M9", 114.307, 384.100],
  ["M9", 114.307, 387.300],
  ["M9", 114.307, 390.500],
  ["M9", 114.307, 393.700],
  ["M9", 114.307, 460.900],
  ["M9", 114.307, 464.100],
  ["M9", 114.307, 467.300],
  ["M9", 114.307, 470.500],
  ["M9", 114.307, 473.700],
  ["M9", 154.307, 20.900],
  ["M9", 154.307, 24.100],
  ["M9", 154.307, 27.300],
  ["M9", 154.307, 30.500],
  ["M9", 154.307, 33.700],
  ["M9", 154.307, 100.900],
  ["M9", 154.307, 104.100],
  ["M9", 154.307, 107.300],
  ["M9", 154.307, 110.500],
  ["M9", 154.307, 113.700],
  ["M9", 154.307, 180.900],
  ["M9", 154.307, 184.100],
  ["M9", 154.307, 187.300],
  ["M9", 154.307, 190.500],
  ["M9", 154.307, 193.700],
  ["M9", 154.307, 260.900],
  ["M9", 154.307, 264.100],
  ["M9", 154.307, 267.300],
  ["M9", 154.307, 270.500],
  ["M9", 154.307, 273.700],
  ["M9", 154.307, 340.900],
  ["M9", 154.307, 344.100],
  ["M9", 154.307, 347.300],
  ["M9", 154.307, 350.500],
  ["M9", 154.307, 353.700],
  ["M9", 154.307, 420.900],
  ["M9", 154.307, 424.100],
  ["M9", 154.307, 427.300],
  ["M9", 154.307, 430.500],
  ["M9", 154.307, 433.700],
  ["M9", 154.307, 500.900],
  ["M9", 154.307, 504.100],
  ["M9", 154.307, 507.300],
  ["M9", 154.307, 510.500],
  ["M9", 154.307, 513.700],
  ["M9", 194.307, 60.900],
  ["M9", 194.307, 64.100],
  ["M9", 194.307, 67.300],
  ["M9", 194.307, 70.500],
  ["M9", 194.307, 73.700],
  ["M9", 194.307, 140.900],
  ["M9", 194.307, 144.100],
  ["M9", 194.307, 147.300],
  ["M9", 194.307, 150.500],
  ["M9", 194.307, 153.700],
  ["M9", 194.307, 220.900],
  ["M9", 194.307, 224.100],
  ["M9", 194.307, 227.300],
  ["M9", 194.307, 230.500],
  ["M9", 194.307, 233.700],
  ["M9", 194.307, 300.900],
  ["M9", 194.307, 304.100],
  ["M9", 194.307, 307.300],
  ["M9", 194.307, 310.500],
  ["M9", 194.307, 313.700],
  ["M9", 194.307, 380.900],
  ["M9", 194.307, 384.100],
  ["M9", 194.307, 387.300],
  ["M9", 194.307, 390.500],
  ["M9", 194.307, 393.700],
  ["M9", 194.307, 460.900],
  ["M9", 194.307, 464.100],
  ["M9", 194.307, 467.300],
  ["M9", 194.307, 470.500],
  ["M9", 194.307, 473.700],
  ["M9", 234.307, 20.900],
  ["M9", 234.307, 24.100],
  ["M9", 234.307, 27.300],
  ["M9", 234.307, 30.500],
  ["M9", 234.307, 33.700],
  ["M9", 234.307, 100.900],
  ["M9", 234.307, 104.100],
  ["M9", 234.307, 107.300],
  ["M9", 234.307, 110.500],
  ["M9", 234.307, 113.700],
  ["M9", 234.307, 180.900],
  ["M9", 234.307, 184.100],
  ["M9", 234.307, 187.300],
  ["M9", 234.307, 190.500],
  ["M9", 234.307, 193.700],
  ["M9", 234.307, 260.900],
  ["M9", 234.307, 264.100],
  ["M9", 234.307, 267.300],
  ["M9", 234.307, 270.500],
  ["M9", 234.307, 273.700],
  ["M9", 234.307, 340.900],
  ["M9", 234.307, 344.100],
  ["M9", 234.307, 347.300],
  ["M9", 234.307, 350.500],
  ["M9", 234.307, 353.700],
  ["M9", 234.307, 420.900],
  ["M9", 234.307, 424.100],
  ["M9", 234.307, 427.300],
  ["M9", 234.307, 430.500],
  ["M9", 234.307, 433.700],
  ["M9", 234.307, 500.900],
  ["M9", 234.307, 504.100],
  ["M9", 234.307, 507.300],
  ["M9", 234.307, 510.500],
  ["M9", 234.307, 513.700],
  ["M9", 274.307, 60.900],
  ["M9", 274.307, 64.100],
  ["M9", 274.307, 67.300],
  ["M9", 274.307, 70.500],
  ["M9", 274.307, 73.700],
  ["M9", 274.307, 140.900],
  ["M9", 274.307, 144.100],
  ["M9", 274.307, 147.300],
  ["M9", 274.307, 150.500],
  ["M9", 274.307, 153.700],
  ["M9", 274.307, 220.900],
  ["M9", 274.307, 224.100],
  ["M9", 274.307, 227.300],
  ["M9", 274.307, 230.500],
  ["M9", 274.307, 233.700],
  ["M9", 274.307, 300.900],
  ["M9", 274.307, 304.100],
  ["M9", 274.307, 307.300],
  ["M9", 274.307, 310.500],
  ["M9", 274.307, 313.700],
  ["M9", 274.307, 380.900],
  ["M9", 274.307, 384.100],
  ["M9", 274.307, 387.300],
  ["M9", 274.307, 390.500],
  ["M9", 274.307, 393.700],
  ["M9", 274.307, 460.900],
  ["M9", 274.307, 464.100],
  ["M9", 274.307, 467.300],
  ["M9", 274.307, 470.500],
  ["M9", 274.307, 473.700],
]
# End of bump feed points

# Outline reached by the floorplan at RTL freeze, 304.614 x 534.6 um
[[goal]]
figure = "die_area_um2"
max = 162846.7
