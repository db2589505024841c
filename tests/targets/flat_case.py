#!/usr/bin/env python3
# Small flat timing case

import argparse
import os

FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_R"
ROOT = "BUFx12f_ASAP7_75t_R"
DIRECTIONS = {
    FLOP: {"CLK": "I", "D": "I", "QN": "O"},
    BUFFER: {"A": "I", "Y": "O"},
    ROOT: {"A": "I", "Y": "O"},
    "fakeram7_64x256": {"clk": "I"},
    "fakeram_256x64": {"clk": "I"},
    "tru_slice": {"clk": "I", "d_in": "I", "q_out": "O"},
}
CLOCK_CHAIN = 46
DATA_CHAIN = 70
HOLD_CHAIN = 2
INPUT_HOLD_CHAIN = 4


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.instances = []

    def add(self, name, cell, pins):
        self.instances.append((name, cell, pins))

    def chain(self, prefix, length, source):
        net = source
        for index in range(length):
            out = f"{prefix}{index}"
            self.add(f"{prefix}_buf{index}", BUFFER, {"A": net, "Y": out})
            net = out
        return net

    def nets(self):
        found = {}
        for port, direction in self.ports:
            found.setdefault(port, []).append(("*P", port, direction, None))
        for name, cell, pins in self.instances:
            for pin, net in pins.items():
                found.setdefault(net, []).append(("*I", f"{name}:{pin}", DIRECTIONS[cell][pin], cell))
        return found

    def verilog(self):
        ports = [port for port, _ in self.ports]
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for port, direction in self.ports:
            lines.append(f"  {'input' if direction == 'I' else 'output'} {port};")
        for net in sorted(set(self.nets()) - set(ports)):
            lines.append(f"  wire {net};")
        for name, cell, pins in self.instances:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {cell} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "test case"',
                 '*PROGRAM "flat_case.py"', '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                 "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{port} {direction}" for port, direction in self.ports]
        lines.append("")
        for net, connections in sorted(self.nets().items()):
            lines += [f"*D_NET {net} 1.0", "*CONN"]
            for kind, node, direction, cell in connections:
                lines.append(f"{kind} {node} {direction}" + (f" *D {cell}" if cell else ""))
            lines += ["*CAP", f"1 {net}:1 1.0", "*RES"]
            for index, (_, node, _, _) in enumerate(connections, 1):
                lines.append(f"{index} {net}:1 {node} 0.05")
            lines += ["*END", ""]
        return "\n".join(lines)


# A made-up top (tru) and slice (tru_slice). Both levels have a clock root
# buffer, and the top's registers hang on one more buffer, so that every
# register sits two buffers from the clk port. The faulty case puts 46
# buffers on one top register's clock (insertion and skew), a chain of 70
# buffers between two top registers (setup) and a slice register feeding the
# late register (hold). The clean case has none of them.
def build(faulty):
    slice_module = Module("tru_slice", [("clk", "I"), ("d_in", "I"), ("q_out", "O")])
    slice_module.add("clkroot", ROOT, {"A": "clk", "Y": "sclk"})
    slice_module.add("first_reg", FLOP, {"CLK": "sclk", "D": "d_in", "QN": "first_q"})
    slice_module.add("second_reg", FLOP, {"CLK": "sclk", "D": "first_q", "QN": "q_out"})
    slice_module.add("u_ram", "fakeram7_64x256", {"clk": "sclk"})

    top = Module("tru", [("clk", "I"), ("cfg_clk", "I"), ("rst_n", "I"), ("cfg_rst_n", "I"), ("scan_en", "I"),
                         ("test_mode", "I"), ("ret_valid", "I"), ("rsq_valid", "O"), ("cfg_ack", "O")])
    top.add("clkroot", ROOT, {"A": "clk", "Y": "tree"})
    top.add("clkleaf", ROOT, {"A": "tree", "Y": "leaf"})
    top.add("in_reg", FLOP, {"CLK": "leaf", "D": top.chain("hold_in", INPUT_HOLD_CHAIN, "ret_valid"), "QN": "in_q"})
    late_clock = top.chain("late_clk", CLOCK_CHAIN, "tree") if faulty else "leaf"
    data = top.chain("slow", DATA_CHAIN, "in_q") if faulty else "in_q"
    top.add("out_reg", FLOP, {"CLK": "leaf", "D": data, "QN": "rsq_valid"})
    top.add("late_reg", FLOP, {"CLK": late_clock, "D": "slice_q0", "QN": "late_q"})
    top.add("late_sink_reg", FLOP, {"CLK": "leaf", "D": "late_q", "QN": "late_sink_q"})
    top.add("cfg_reg", FLOP, {"CLK": "cfg_clk", "D": "cfg_rst_n", "QN": "cfg_ack"})
    top.add("u_feedback_ram", "fakeram_256x64", {"clk": "leaf"})
    slice_data = top.chain("hold", HOLD_CHAIN, "in_q")
    for index in range(4):
        top.add(f"u_slice{index}", "tru_slice", {"clk": "tree", "d_in": slice_data, "q_out": f"slice_q{index}"})
        if index:
            top.add(f"sink{index}_reg", FLOP, {"CLK": "leaf", "D": f"slice_q{index}", "QN": f"sink_q{index}"})
    return top, slice_module


def main():
    parser = argparse.ArgumentParser(description="Write the small flat timing case")
    parser.add_argument("folder")
    parser.add_argument("--clean", action="store_true", help="leave the faults out")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    top, slice_module = build(not args.clean)
    for module in (top, slice_module):
        with open(os.path.join(args.folder, f"{module.name}.v"), "w") as file:
            file.write(module.verilog())
        with open(os.path.join(args.folder, f"{module.name}.spef"), "w") as file:
            file.write(module.spef())
    print(f"flat_case: wrote the {'clean' if args.clean else 'faulty'} case to {args.folder}")


if __name__ == "__main__":
    main()
