#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_out back to scan_in"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+\s|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, msb, lsb)
        self.instances = []    # (cell, instance, {pin: [bit nets, msb first]})
        self.aliases = {}      # assigned net -> source net
        self.drivers = {}      # net -> (instance index, pin, bit)


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            yield token[1:].rstrip()
        else:
            yield token


def read_ranges(tokens, position):
    """Read an optional [msb:lsb] at position"""
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def read_net(tokens, position):
    """Read one net reference: name, name[bit] or a concatenation of them"""
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_net(tokens, position)
            nets += part
        return nets, position + 1
    name = tokens[position]
    position += 1
    if tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        if tokens[position + 2] != "]":
            raise ValueError(f"part select {name} is not supported")
        position += 3
    return [name], position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = list(tokens_of(handle.read()))
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                bits, position = read_ranges(tokens, position + 1)
                while tokens[position] != ";":
                    if tokens[position] != "," and token != "wire":
                        msb, lsb = bits if bits else (None, None)
                        module.ports[tokens[position]] = (token, msb, lsb)
                    position += 1
                position += 1
            elif token == "assign":
                target, position = read_net(tokens, position + 1)
                source, position = read_net(tokens, position + 1)
                for left, right in zip(target, source):
                    module.aliases[left] = right
                position += 1
            elif module is not None:
                cell, name = tokens[position], tokens[position + 1]
                position += 2
                if tokens[position] != "(":
                    raise ValueError(f"{path}: cannot read instance {cell} {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                        continue
                    nets, position = read_net(tokens, position + 3)
                    pins[pin] = nets
                    position += 1
                position += 2
                module.instances.append((cell, name, pins))
            else:
                position += 1
    return modules


def read_cell_ports(paths):
    """Pin directions and buffer functions from the cell and macro models"""
    directions = {}
    buffers = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)^\s*endmodule", text,
                                 flags=re.M | re.S):
            name, body = match.group(1), match.group(2)
            pins = {}
            for kind, pin in re.findall(r"\b(input|output)\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^\]]*\])?\s+(\w+)",
                                        body):
                pins[pin] = kind
            directions[name] = pins
            inputs = [pin for pin, kind in pins.items() if kind == "input"]
            outputs = [pin for pin, kind in pins.items() if kind == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                function = re.search(rf"assign\s+{outputs[0]}\s*=\s*(~?)\s*{inputs[0]}\s*;", body)
                if function:
                    buffers[name] = (inputs[0], outputs[0], function.group(1) == "~")
    return directions, buffers


def bit_names(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Tracer:
    def __init__(self, modules, directions, buffers):
        self.modules = modules
        self.directions = directions
        self.buffers = buffers
        self.cache = {}
        for module in modules.values():
            for index, (cell, name, pins) in enumerate(module.instances):
                for pin, nets in pins.items():
                    if self.direction(cell, pin) == "output":
                        for bit, net in enumerate(nets):
                            module.drivers[net] = (index, pin, bit)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, (None,))[0]
        if cell not in self.directions:
            raise ValueError(f"no model for cell {cell}")
        return self.directions[cell].get(pin)

    def trace(self, module_name, port_bit):
        """Walk back from an output port bit to an input port bit.

        Return (input port bit, flops in shift order as (path, edge), inverting)."""
        key = (module_name, port_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        inputs = set()
        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                inputs.update(bit_names(module, port))
        flops = []
        inverting = False
        net = port_bit
        seen = set()
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            if net in seen:
                raise ValueError(f"{module_name}: loop at net {net} tracing {port_bit}")
            seen.add(net)
            if net in module.drivers:
                index, pin, bit = module.drivers[net]
                cell, name, pins = module.instances[index]
                scan = re.match(r"SDF([HL])x", cell)
                if scan and pin == "QN":
                    flops.append((name, scan.group(1)))
                    inverting = not inverting
                    net = pins.get("SI", [None])[0]
                    if net is None:
                        raise ValueError(f"{module_name}: scan flop {name} has no SI connection")
                elif cell in self.buffers and pin == self.buffers[cell][1]:
                    input_pin, _, inverter = self.buffers[cell]
                    inverting ^= inverter
                    net = pins[input_pin][0]
                elif cell in self.modules:
                    sub_bit = bit_names(self.modules[cell], pin)[bit]
                    sub_input, sub_flops, sub_inverting = self.trace(cell, sub_bit)
                    flops += [(f"{name}/{path}", edge) for path, edge in reversed(sub_flops)]
                    inverting ^= sub_inverting
                    port = re.match(r"(\w+)", sub_input).group(1)
                    position = bit_names(self.modules[cell], port).index(sub_input)
                    net = pins[port][position]
                else:
                    raise ValueError(f"{module_name}: chain to {port_bit} is broken at {name}/{pin} ({cell})")
            elif net in inputs:
                # Flops were collected from the output backwards
                result = (net, list(reversed(flops)), inverting)
                self.cache[key] = result
                return result
            else:
                raise ValueError(f"{module_name}: net {net} on the chain to {port_bit} has no driver")


def shift_latency(flops):
    """Shift cycles from scan_in to scan_out.

    A falling-edge flop takes its data in the same cycle as the rising-edge
    flop before it, so it adds a cycle only after another falling-edge flop."""
    cycles = 0
    previous = "H"
    for _, edge in flops:
        if edge == "H" or previous == "L":
            cycles += 1
        previous = edge
    return cycles


def scan_flop_count(tracer, module_name):
    module = tracer.modules[module_name]
    count = 0
    for cell, _, _ in module.instances:
        if re.match(r"SDF[HL]x", cell):
            count += 1
        elif cell in tracer.modules:
            count += scan_flop_count(tracer, cell)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="testbench include of chain facts")
    parser.add_argument("--instance", required=True, help="testbench include of the design instance")
    args = parser.parse_args()

    print(f"chains: reading {' '.join(args.netlist)}", flush=True)
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"chains: FAIL module {args.top} is not in the netlist")
    directions, buffers = read_cell_ports(args.models)
    tracer = Tracer(modules, directions, buffers)
    top = modules[args.top]

    # Trace every chain
    if "scan_out" not in top.ports:
        sys.exit(f"chains: FAIL {args.top} has no scan_out port")
    count = len(bit_names(top, "scan_out"))
    rows = []
    failed = False
    for chain in range(count):
        port_bit = f"scan_out[{chain}]"
        try:
            source, flops, inverting = tracer.trace(args.top, port_bit)
        except ValueError as error:
            print(f"chains: chain {chain} FAIL {error}")
            failed = True
            continue
        expected = f"scan_in[{chain}]"
        if source != expected:
            print(f"chains: chain {chain} FAIL scan_out[{chain}] traces back to {source}, not {expected}")
            failed = True
            continue
        if not flops:
            print(f"chains: chain {chain} FAIL no flop between {expected} and scan_out[{chain}]")
            failed = True
            continue
        latency = shift_latency(flops)
        rows.append((chain, len(flops), latency, inverting, flops[0][0], flops[-1][0]))
        print(f"chains: chain {chain}: {len(flops)} flops, {latency} shift cycles, "
              f"{'inverting' if inverting else 'non-inverting'}, {flops[0][0]} to {flops[-1][0]}", flush=True)

    total = scan_flop_count(tracer, args.top)
    chained = sum(row[1] for row in rows)
    with open(args.report, "w") as handle:
        handle.write(f"# Scan chains of {args.top} in {' '.join(args.netlist)}\n")
        handle.write("chain flops cycles polarity first last\n")
        for chain, length, latency, inverting, first, last in rows:
            handle.write(f"{chain} {length} {latency} {'inverting' if inverting else 'true'} {first} {last}\n")
        handle.write(f"# {chained} of {total} scan flops on the traced chains\n")
    print(f"chains: {chained} of {total} scan flops on the traced chains")
    if failed:
        print("chains: FAIL")
        sys.exit(1)

    # Chain facts and the design instance for the testbench
    lines = [f"// Generated by scripts/scan_shift_chains.py from {' '.join(args.netlist)}; do not edit",
             f"localparam int CHAINS = {count};",
             f"localparam int LONGEST = {max(row[2] for row in rows)};",
             "",
             "function automatic int latency(int chain);",
             "  case (chain)"]
    lines += [f"    {row[0]}: return {row[2]};" for row in rows]
    lines += ["    default: return -1;",
              "  endcase",
              "endfunction",
              "",
              "function automatic logic inverting(int chain);",
              "  case (chain)"]
    lines += [f"    {row[0]}: return 1'b{int(row[3])};" for row in rows]
    lines += ["    default: return 1'bx;",
              "  endcase",
              "endfunction"]
    with open(args.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    held = {"clk": "shift_clk", "cfg_clk": "shift_clk", "scan_en": "1'b1", "test_mode": "1'b1",
            "rst_n": "1'b1", "cfg_rst_n": "1'b1", "scan_in": "scan_in"}
    connections = []
    for port, (direction, msb, lsb) in top.ports.items():
        if port == "scan_out":
            connections.append(f"    .scan_out (scan_out)")
        elif direction == "input":
            connections.append(f"    .{port} ({held.get(port, chr(39) + '0')})")
    lines = [f"// Generated by scripts/scan_shift_chains.py from {' '.join(args.netlist)}; do not edit",
             f"{args.top} u_design ("]
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(args.instance, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chains: {count} chains traced")


if __name__ == "__main__":
    main()
