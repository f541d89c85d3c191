# Generator of the small top case
# Writes top.def, the passing base of the top cases; the bad cases are
# one-line edits of its output, made by the same script
import os
import sys

lines = []
emit = lines.append
emit("VERSION 5.8 ;")
emit('DIVIDERCHAR "/" ;')
emit('BUSBITCHARS "[]" ;')
emit("DESIGN warbler_rqn ;")
emit("UNITS DISTANCE MICRONS 1000 ;")
emit("DIEAREA ( 0 0 ) ( 104000 194000 ) ;")
for index, (y, orient) in enumerate([(10260, "N"), (54000, "N"), (180090, "FS")]):
    emit(f"ROW ROW_{index} asap7sc7p5t 22032 {y} {orient} DO 1110 BY 1 STEP 54 0 ;")

components = []
tile_y = [152000, 102000, 52000, 2000]
for t in range(8):
    x, orient = (2000, "N") if t < 4 else (82000, "FN")
    components.append(f"    - u_tile_{t} rqn_tile + FIXED ( {x} {tile_y[t % 4]} ) {orient} ;")
sram_x = [(26000, "FN"), (38000, "FN"), (57640, "N"), (69640, "N")]
for group in range(8):
    x, orient = sram_x[group % 4]
    low_y, high_y = (140000, 100000) if group < 4 else (20000, 60000)
    components.append(f"    - u_vault_group_{group}.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( {x} {high_y} ) {orient} ;")
    components.append(f"    - u_vault_group_{group}.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( {x} {low_y} ) {orient} ;")
flops = [f"u_vault_group_{k}.release_valid" for k in range(8)] + [f"u_vault_group_{k}.output_valid" for k in range(2)]
flops.append("u_ahb_regs.hash_seed_0")
for k, name in enumerate(flops):
    components.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {22032 + k * 1620} 54000 ) N ;")
components.append("    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40032 180090 ) FS ;")
emit(f"COMPONENTS {len(components)} ;")
lines += components
emit("END COMPONENTS")

pins = []
def pin(name, direction, layer, x, y):
    rect = {"M4": "( -42 -12 ) ( 42 12 )", "M5": "( -12 -42 ) ( 12 42 )"}[layer]
    pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n        + LAYER {layer} {rect}\n        + FIXED ( {x} {y} ) N ;")

south = ["clk", "hclk", "rst_n", "ahb_hsel", "scan_en", "test_mode", "vg_4_valid", "vg_7_flit[0]"]
south += [f"scan_in[{i}]" for i in range(32, 43)] + [f"scan_out[{i}]" for i in range(32, 43)]
outputs = {"vg_4_valid", "vg_7_flit[0]"} | {f"scan_out[{i}]" for i in range(43)}
for k, name in enumerate(south):
    pin(name, "OUTPUT" if name in outputs else "INPUT", "M5", 26000 + k * 576, 42)

# Place the tile-chain scan ports on the outer edge beside their tile
for chain in range(32):
    t = chain // 4
    x = 42 if t < 4 else 103958
    for k, name in enumerate((f"scan_in[{chain}]", f"scan_out[{chain}]")):
        pin(name, "OUTPUT" if name in outputs else "INPUT", "M4", x, tile_y[t % 4] + 2000 + (chain % 4) * 1000 + k * 400)
pin("vg_0_valid", "OUTPUT", "M5", 40000, 193958)
pin("vg_3_ready", "INPUT", "M5", 70000, 193958)
pin("pt_0_in_valid", "INPUT", "M5", 10000, 193958)
pin("pt_0_out_valid", "OUTPUT", "M5", 10000, 42)
pin("pt_1_in_data[0]", "INPUT", "M5", 94000, 193958)
pin("pt_1_out_data[0]", "OUTPUT", "M5", 94000, 42)
pin("lnk_0_valid", "INPUT", "M4", 42, 170000)
pin("lnk_15_credit", "OUTPUT", "M4", 103958, 20000)
emit(f"PINS {len(pins)} ;")
lines += pins
emit("END PINS")

nets = []
tiles = " ".join(f"( u_tile_{t} clk )" for t in range(8))
clocked = " ".join(f"( {name} CLK )" for name in flops[:-1])
nets.append(f"    - clk ( PIN clk ) {tiles} {clocked} + USE SIGNAL ;")
nets.append(f"    - hclk ( PIN hclk ) ( {flops[-1]} CLK ) + USE SIGNAL ;")
nets.append("    - scan_en ( PIN scan_en ) " + " ".join(f"( {name} SE )" for name in flops) + " + USE SIGNAL ;")
for t in range(8):
    for j in range(4):
        chain = 4 * t + j
        if chain == 0:
            nets.append(f"    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;")
            nets.append(f"    - net1 ( input1 Y ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;")
        else:
            nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( u_tile_{t} scan_in[{j}] ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( u_tile_{t} scan_out[{j}] ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
for k, name in enumerate(flops):
    chain = 32 + k
    nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {name} SI ) + USE SIGNAL ;")
    nets.append(f"    - scan_out[{chain}] ( {name} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
for name in ["rst_n", "ahb_hsel", "test_mode", "vg_4_valid", "vg_7_flit[0]", "vg_0_valid", "vg_3_ready",
             "pt_0_in_valid", "pt_0_out_valid", "pt_1_in_data[0]", "pt_1_out_data[0]", "lnk_0_valid", "lnk_15_credit"]:
    nets.append(f"    - {name} ( PIN {name} ) + USE SIGNAL ;")
emit(f"NETS {len(nets)} ;")
lines += nets
emit("END NETS")
emit("END DESIGN")
base = "\n".join(lines) + "\n"

# Write the base case and its one-line bad variants
variants = {
    "top.def": [],
    "top_unmirrored.def": [("u_tile_5 rqn_tile + FIXED ( 82000 102000 ) FN", "u_tile_5 rqn_tile + FIXED ( 82000 102000 ) N")],
    "top_sram_facing.def": [("u_vault_group_0.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 26000 100000 ) FN",
                             "u_vault_group_0.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 26000 100000 ) N")],
    "top_keepout.def": [("u_vault_group_4.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 26000 60000 ) FN",
                         "u_vault_group_4.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 26000 56000 ) FN")],
    "top_chain_clock.def": [("( u_vault_group_1.output_valid CLK ) + USE SIGNAL ;\n    - hclk ( PIN hclk ) ( u_ahb_regs.hash_seed_0 CLK )",
                             "( u_ahb_regs.hash_seed_0 CLK ) + USE SIGNAL ;\n    - hclk ( PIN hclk ) ( u_vault_group_1.output_valid CLK )")],
    "top_scan_port_south.def": [("+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 154000 ) N", "+ LAYER M5 ( -12 -42 ) ( 12 42 )\n        + FIXED ( 60000 42 ) N")],
}
here = os.path.dirname(os.path.abspath(__file__))
for name, edits in variants.items():
    text = base
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"make_top_case: edit for {name} matches {text.count(old)} places")
        text = text.replace(old, new)
    with open(os.path.join(here, name), "w") as handle:
        handle.write(text)
    print(f"make_top_case: wrote {name}")
