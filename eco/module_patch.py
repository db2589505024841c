#!/usr/bin/env python3
"""Module patch for an ECO on a flat database

Reads one module of the frozen and of the patched synthesized netlist and
the frozen parent's instance of it, and writes a Tcl data file for
eco/late_change.tcl: the boundary of the instance (each port bit with the
parent's net, the frozen cell pins that touch it and, for an input, the
pins behind the buffers that it drives) and the patched
module's cells with their connections.
"""

import argparse
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S"
    return re.findall(pattern, text)


def module_text(netlist, name):
    match = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(name), netlist, re.S | re.M)
    if not match:
        raise SystemExit(f"module-patch: no module {name}")
    return match.group(0)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, text):
        self.ports = {}      # name -> (direction, msb, lsb)
        self.cells = []      # (master, name, {pin: bit})
        self.assigns = []    # (lhs bit, rhs bit)
        self.widths = {}
        self.parse(tokens(text))

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def parse_expr(self, toks, i):
        """Return the list of bits, most significant first, and the next index"""
        tok = toks[i]
        if tok == "{":
            bits = []
            i += 1
            while toks[i] != "}":
                part, i = self.parse_expr(toks, i)
                bits += part
                if toks[i] == ",":
                    i += 1
            return bits, i + 1
        constant = re.fullmatch(r"(\d+)'([bhdo])([0-9a-fA-FxzXZ_]+)", tok)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2)])
            return [f"const:{(value >> k) & 1}" for k in range(width - 1, -1, -1)], i + 1
        name = unescape(tok)
        i += 1
        if i < len(toks) and toks[i] == "[":
            if toks[i + 2] == ":":
                msb, lsb = int(toks[i + 1]), int(toks[i + 3])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{k}]" for k in range(msb, lsb + step, step)], i + 5
            return [f"{name}[{toks[i + 1]}]"], i + 3
        return self.bits(name), i

    def parse(self, toks):
        i = toks.index(";") + 1
        while i < len(toks):
            tok = toks[i]
            if tok == "endmodule":
                break
            if tok in ("input", "output", "wire", "inout"):
                i += 1
                msb = lsb = None
                if toks[i] == "[":
                    msb, lsb = int(toks[i + 1]), int(toks[i + 3])
                    i += 5
                while toks[i] != ";":
                    if toks[i] != ",":
                        name = unescape(toks[i])
                        if msb is not None:
                            self.widths[name] = (msb, lsb)
                        if tok != "wire":
                            self.ports[name] = (tok, msb, lsb)
                    i += 1
                i += 1
            elif tok == "assign":
                lhs, i = self.parse_expr(toks, i + 1)
                assert toks[i] == "=", toks[i:i + 5]
                rhs, i = self.parse_expr(toks, i + 1)
                assert toks[i] == ";"
                i += 1
                if len(lhs) != len(rhs):
                    raise SystemExit(f"module-patch: assign of {len(rhs)} bits to {len(lhs)}")
                self.assigns += list(zip(lhs, rhs))
            else:
                master, name = tok, unescape(toks[i + 1])
                assert toks[i + 2] == "(", toks[i:i + 4]
                i += 3
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    assert toks[i] == ".", toks[i:i + 4]
                    pin = toks[i + 1]
                    assert toks[i + 2] == "("
                    if toks[i + 3] == ")":
                        i += 4
                        continue
                    bits, i = self.parse_expr(toks, i + 3)
                    assert toks[i] == ")" and len(bits) == 1, (pin, bits)
                    pins[pin] = bits[0]
                    i += 1
                assert toks[i + 1] == ";"
                i += 2
                self.cells.append((master, name, pins))

    def port_bits(self):
        return [bit for name in self.ports for bit in self.bits(name)]


def parent_connections(netlist, module, instance):
    """Port bit -> the parent's net name, from the parent's instance"""
    pattern = r"^\s*%s\s+\\?%s\s*\((.*?)\);" % (re.escape(module), re.escape(instance))
    match = re.search(pattern, netlist, re.S | re.M)
    if not match:
        raise SystemExit(f"module-patch: no instance {instance} of {module}")
    toks = tokens(match.group(1))
    helper = Module("module x; endmodule")
    connections = {}
    i = 0
    while i < len(toks):
        if toks[i] == ".":
            port = toks[i + 1]
            bits, i = helper.parse_expr(toks, i + 3)
            connections[port] = bits
            i += 1
        else:
            i += 1
    return connections


def buffered_loads(module, bit):
    """Pins behind the buffers that an input bit drives, for a buffer
    that the flow may have removed"""
    loads = []
    nets = [bit]
    seen = set()
    while nets:
        net = nets.pop()
        for master, cell, connections in module.cells:
            if connections.get("A") != net or not re.match(r"(BUF|HB)", master):
                continue
            out = connections.get("Y")
            if out is None or out in seen:
                continue
            seen.add(out)
            nets.append(out)
            loads += [f"{other}/{pin}" for _, other, pins in module.cells
                      for pin, value in pins.items() if value == out and other != cell]
    return sorted(set(loads))


def tcl(value):
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the Tcl data of a module patch")
    parser.add_argument("frozen", help="frozen synthesized netlist")
    parser.add_argument("patched", help="patched synthesized netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="instance path in the flat database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frozen_text = open(args.frozen).read()
    frozen = Module(module_text(frozen_text, args.module))
    patched = Module(module_text(open(args.patched).read(), args.module))
    if frozen.ports != patched.ports:
        raise SystemExit("module-patch: the patched module's ports differ from the frozen ones")
    print(f"module-patch: {args.module}, frozen {len(frozen.cells)} cells, patched {len(patched.cells)} cells")

    # Boundary: the parent's net and the frozen cell pins on each port bit
    parent = parent_connections(frozen_text, args.module, args.instance)
    boundary = []
    for name in frozen.ports:
        direction = frozen.ports[name][0]
        bits = frozen.bits(name)
        nets = parent.get(name, [])
        if len(nets) != len(bits):
            raise SystemExit(f"module-patch: port {name} has {len(bits)} bits and {len(nets)} parent nets")
        for bit, net in zip(bits, nets):
            pins = [f"{cell}/{pin}" for _, cell, connections in frozen.cells
                    for pin, value in connections.items() if value == bit]
            boundary.append((bit, direction, net, pins, buffered_loads(frozen, bit) if direction == "input" else []))

    # Aliases of the patched module's assigns
    alias = {}

    def find(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    port_bits = set(patched.port_bits())
    for lhs, rhs in patched.assigns:
        lhs, rhs = find(lhs), find(rhs)
        if lhs == rhs:
            continue
        if lhs in port_bits and rhs.startswith("const:"):
            master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if rhs == "const:1" else ("TIELOx1_ASAP7_75t_R", "L")
            patched.cells.append((master, f"assign_{len(patched.cells)}", {pin: lhs}))
            continue
        if lhs in port_bits and rhs in port_bits:
            # two port bits on one net: a buffer keeps both nets
            patched.cells.append(("BUFx2_ASAP7_75t_R", f"assign_{len(patched.cells)}", {"A": rhs, "Y": lhs}))
            continue
        if lhs in port_bits:
            alias[rhs] = lhs
        else:
            alias[lhs] = rhs

    def reference(bit):
        bit = find(bit)
        if bit.startswith("const:"):
            return bit
        if bit in port_bits:
            return "port:" + bit
        return "net:" + bit

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/module_patch.py from {args.frozen} and {args.patched}; do not edit\n")
        out.write(f"set patch_instance {tcl(args.instance)}\n")
        out.write("set patch_boundary {\n")
        for bit, direction, net, pins, loads in boundary:
            out.write(f"  {{{tcl(bit)} {direction} {tcl(net)} {{{' '.join(tcl(p) for p in pins)}}}"
                      f" {{{' '.join(tcl(p) for p in loads)}}}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for master, name, pins in patched.cells:
            connections = " ".join(f"{pin} {tcl(reference(bit))}" for pin, bit in sorted(pins.items()))
            out.write(f"  {{{master} {tcl(name)} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"module-patch: {len(boundary)} port bits, {len(patched.cells)} cells written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
