#!/usr/bin/env python3
# Small two-level case for flat timing

import argparse
import os

FLOP = "DFFHQNx1_ASAP7_75t_R"
SRAM = "fakeregfile_64x64"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []
        self.nets = {}

    def port(self, name, direction):
        self.ports.append((name, direction))
        self.nets.setdefault(name, []).append(("port", name, direction))

    def add(self, cell, name, pins):
        """pins: {pin: (net, direction)}"""
        self.instances.append((cell, name, {pin: net for pin, (net, _) in pins.items()}))
        for pin, (net, direction) in pins.items():
            self.nets.setdefault(net, []).append(("pin", f"{name}:{pin}", direction))

    def flop(self, name, data, output):
        self.add(FLOP, name, {"CLK": ("clk", "I"), "D": (data, "I"), "QN": (output, "O")})

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(sorted({port.split('[')[0] for port, _ in self.ports}))});"]
        buses = {}
        for port, direction in self.ports:
            base, _, bit = port.partition("[")
            buses.setdefault(base, (direction, []))[1].append(int(bit.rstrip("]")) if bit else None)
        for base, (direction, bits) in sorted(buses.items()):
            kind = "input" if direction == "I" else "output"
            width = f"[{max(bits)}:0] " if bits[0] is not None else ""
            lines.append(f"  {kind} {width}{base};")
        for net in sorted(self.nets):
            if net not in dict(self.ports):
                lines.append(f"  wire {escape(net)};")
        for cell, name, pins in self.instances:
            buses = {}
            for pin, net in pins.items():
                base, _, bit = pin.partition("[")
                buses.setdefault(base, {})[int(bit.rstrip("]")) if bit else None] = escape(net)
            connections = ", ".join(f".{base}({bits[None]})" if None in bits else f".{base}({{{', '.join(bits[bit] for bit in sorted(bits, reverse=True))}}})"
                                    for base, bits in buses.items())
            lines.append(f"  {cell} {escape(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "make_flat_case.py"',
                 '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
        for net, ends in sorted(self.nets.items()):
            nodes = [spef_name(node) for _, node, _ in ends]
            drivers = [spef_name(node) for kind, node, direction in ends if (kind == "port") == (direction == "I")]
            if len(drivers) != 1:
                continue
            lines.append(f"*D_NET {spef_name(net)} {0.4 * len(nodes):.2f}")
            lines.append("*CONN")
            for kind, node, direction in ends:
                lines.append(f"*{'P' if kind == 'port' else 'I'} {spef_name(node)} {direction}")
            lines.append("*CAP")
            lines += [f"{index} {node} 0.4" for index, node in enumerate(nodes, start=1)]
            lines.append("*RES")
            loads = [node for node in nodes if node != drivers[0]]
            lines += [f"{index} {drivers[0]} {node} 0.05" for index, node in enumerate(loads, start=1)]
            lines += ["*END", ""]
        return "\n".join(lines) + "\n"


def escape(name):
    return f"\\{name} " if "." in name else name


def spef_name(name):
    return name.replace(".", "\\.")


def tile():
    module = Module("rqn_tile")
    module.port("clk", "I")
    for offset in range(1, 8):
        module.port(f"xo_{offset}_valid", "O")
        module.flop(f"xo_{offset}_reg", f"mi_{offset}_arrived", f"xo_{offset}_valid")
        module.port(f"xo_{offset}_credit", "I")
        module.flop(f"xo_{offset}_credit_reg", f"xo_{offset}_credit", f"xo_{offset}_credit_arrived")
        module.port(f"mi_{offset}_valid", "I")
        module.flop(f"mi_{offset}_reg", f"mi_{offset}_valid", f"mi_{offset}_arrived")
        module.port(f"mi_{offset}_credit", "O")
        module.flop(f"mi_{offset}_credit_reg", f"mi_{offset}_arrived", f"mi_{offset}_credit")
    for group in range(8):
        module.port(f"mo_{group}_valid", "O")
        module.flop(f"mo_{group}_reg", "mi_1_arrived", f"mo_{group}_valid")
        module.port(f"mo_{group}_credit", "I")
        module.flop(f"mo_{group}_credit_reg", f"mo_{group}_credit", f"mo_{group}_credit_arrived")
        for bit in range(2):
            module.port(f"rc_{group}[{bit}]", "I")
            module.flop(f"rc_{group}_{bit}_reg", f"rc_{group}[{bit}]", f"rc_{group}_{bit}_arrived")
    module.port("pt_in_valid", "I")
    module.port("pt_out_valid", "O")
    module.flop("pt_reg", "pt_in_valid", "pt_out_valid")
    module.port("cfg_valid", "I")
    module.flop("cfg_valid_reg", "cfg_valid", "cfg_valid_held")
    module.port("lnk_0_valid", "I")
    module.flop("lnk_0_reg", "lnk_0_valid", "lnk_0_arrived")
    return module


def top(miswired):
    module = Module("warbler_rqn")
    module.port("clk", "I")
    pins = {tile_index: {"clk": ("clk", "I")} for tile_index in range(8)}

    # Wire the first-stage links and their credits
    for source in range(8):
        for offset in range(1, 8):
            target = (source + offset) % 8
            if miswired and offset == 1 and source in (0, 1):
                target = 1 - source + 1
            net = f"xo_{source}_{offset}"
            pins[source][f"xo_{offset}_valid"] = (net, "O")
            pins[target][f"mi_{offset}_valid"] = (net, "I")
            credit = f"credit_{target}_{offset}"
            pins[target][f"mi_{offset}_credit"] = (credit, "O")
            pins[source][f"xo_{offset}_credit"] = (credit, "I")

    # Add the vault groups and their SRAMs
    for group in range(8):
        for half in ("low", "high"):
            pins_of_sram = {"rclk": ("clk", "I"), "wclk": ("clk", "I")}
            pins_of_sram.update({f"rdata_out[{bit}]": (f"u_vault_group_{group}.{half}_data_{bit}", "O") for bit in range(64)})
            module.add(SRAM, f"u_vault_group_{group}.u_sram_{half}.u_macro", pins_of_sram)
        for source in range(8):
            merged = f"u_vault_group_{group}.merged_{source}"
            pins[source][f"mo_{group}_valid"] = (f"mo_{source}_{group}", "O")
            name = f"u_vault_group_{group}.merge_{source}_reg"
            if group == 0 and source == 0:
                # Name one merge register as the clock tree builder names a clone, and
                # give it the wrong vault group in the miswired case
                name = f"clone_6_u_vault_group_{1 if miswired else 0}_merge_0_reg"
            module.flop(name, f"mo_{source}_{group}", merged)
            pins[source][f"mo_{group}_credit"] = (f"mo_credit_{source}_{group}", "I")
            module.flop(f"u_vault_group_{group}.credit_{source}_reg", merged, f"mo_credit_{source}_{group}")
            for bit in range(2):
                pins[source][f"rc_{group}[{bit}]"] = (f"rc_{source}_{group}_{bit}", "I")
                module.flop(f"u_vault_group_{group}.release_{source}_{bit}_reg", merged, f"rc_{source}_{group}_{bit}")

    # Chain the pass-through bus down each column
    for column in ((0, 1, 2, 3), (4, 5, 6, 7)):
        module.flop(f"pt_{column[0]}_in_reg", f"pt_{column[-1]}_out", f"pt_{column[0]}_in")
        pins[column[0]]["pt_in_valid"] = (f"pt_{column[0]}_in", "I")
        for upper, lower in zip(column, column[1:]):
            pins[upper]["pt_out_valid"] = (f"pt_{upper}_{lower}", "O")
            pins[lower]["pt_in_valid"] = (f"pt_{upper}_{lower}", "I")
        pins[column[-1]]["pt_out_valid"] = (f"pt_{column[-1]}_out", "O")

    # Bring a link port to each tile and a vault-group output out of the top
    for tile_index in range(8):
        module.port(f"lnk_{2 * tile_index}_valid", "I")
        pins[tile_index]["lnk_0_valid"] = (f"lnk_{2 * tile_index}_valid", "I")
    for group in range(8):
        module.port(f"vg_{group}_valid", "O")
        module.flop(f"u_vault_group_{group}.output_reg", f"u_vault_group_{group}.merged_1", f"vg_{group}_valid")

    # Feed every tile the configuration flag
    module.flop("u_cfg_sync.cfg_valid_reg", "u_cfg_sync.cfg_valid_next", "cfg_valid")
    module.flop("u_cfg_sync.cfg_valid_next_reg", "cfg_valid", "u_cfg_sync.cfg_valid_next")
    for tile_index in range(8):
        pins[tile_index]["cfg_valid"] = ("cfg_valid", "I")
        module.add("rqn_tile", f"u_tile_{tile_index}", pins[tile_index])
    return module


def main():
    parser = argparse.ArgumentParser(description="Writes a small tile and top, with their parasitics, for the flat timing cases.")
    parser.add_argument("folder")
    parser.add_argument("--miswired", action="store_true", help="swap the middle switches that tiles 0 and 1 feed on first-stage output 1, and misname one merge register")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for module in (tile(), top(args.miswired)):
        for suffix, text in (("v", module.verilog()), ("spef", module.spef())):
            with open(os.path.join(args.folder, f"{module.name}.{suffix}"), "w", encoding="utf-8") as handle:
                handle.write(text)
    print(f"make_flat_case: wrote rqn_tile and warbler_rqn to {args.folder}")


if __name__ == "__main__":
    main()
