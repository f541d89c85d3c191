# Warbler-RQN tile
include = "signoff/rqn_tile.limits.toml"
design = "designs/rqn_tile.json"

[files]
synth = "build/rqn_tile/1_synth.v"
def = "build/rqn_tile/6_final.def"
gds = "build/rqn_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqn_tile.shift.sdc"]

# Every tile port is registered at the tile edge, and its path inside the
# tile takes at most 20% of the 943 ps period, 189 ps. The outside therefore
# keeps 943 - 189 = 754 ps in both directions. The pass-through bus is a port
# path at each end and keeps the same 189 ps inside. Every input comes from a
# register outside the tile (28.8 ps clock-to-output at FF at least), so it
# arrives 30 ps after the clock at the earliest; the top holds that with
# delay on its own nets, and flat timing across the hierarchy checks it.
[[timing.port]]
name = ["lnk_*", "xo_*", "mi_*", "mo_*", "rc_*", "pt_*", "cfg_*", "rst_sync_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.030, 0.754]
output_ns = [0.0, 0.754]

# Shift runs at 10 ns, and half of it is left outside the tile; inputs
# arrive 30 ps (0.3%) after the clock at the earliest, as in func mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.3, 50.0]
output_pct = [0.0, 50.0]

# Each port is driven and loaded as at the top boundary
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan flops and chains come from the layout flow; functional mode holds
# scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Middle-switch output v carries only requests to vault group v, so the
# vault-group field flit[32:30] of mo_<v>_flit always holds v
[[allow]]
what = "constant_output"
names = ["mo_*_flit[30]", "mo_*_flit[31]", "mo_*_flit[32]"]
reason = "flit[32:30] is the vault group, which equals the output's own number v"

# The ingress stamps the source link and sequence number into flit[19:10],
# which the link sender leaves zero. The tile's reset comes through the top's
# synchronizer, which holds the test bypass, so the tile reads no test_mode.
[[allow]]
what = "unread_input"
names = [
  "lnk_0_flit[10]", "lnk_0_flit[11]", "lnk_0_flit[12]", "lnk_0_flit[13]", "lnk_0_flit[14]",
  "lnk_0_flit[15]", "lnk_0_flit[16]", "lnk_0_flit[17]", "lnk_0_flit[18]", "lnk_0_flit[19]",
  "lnk_1_flit[10]", "lnk_1_flit[11]", "lnk_1_flit[12]", "lnk_1_flit[13]", "lnk_1_flit[14]",
  "lnk_1_flit[15]", "lnk_1_flit[16]", "lnk_1_flit[17]", "lnk_1_flit[18]", "lnk_1_flit[19]",
  "test_mode",
]
reason = "flit[19:10] is overwritten at the ingress, and test_mode acts only in the top's reset synchronizer"

# Outline reached by the floorplan at RTL freeze, 60.048 x 119.88 um
[[goal]]
figure = "die_area_um2"
max = 7198.6
