#!/usr/bin/env python3
"""Fan-in cones of new registers and named signals in a flattened netlist, as a Tcl patch."""
import argparse
import re
import sys

CELL_START = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?);$")
CONSTANT = re.compile(r"^1'([hb])([01])$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_liberty(paths):
    """Output pins of each cell, and the cells that hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            if cell is None:
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or re.match(r"\s*clock_gating_integrated_cell", line):
                sequential.add(cell)
            if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs, sequential


def split_items(text):
    text = text.strip()
    if text.startswith("{"):
        text = text.strip("{} ")
        return [item.strip() for item in text.split(",")]
    return [text]


def expand(text, widths):
    """Bits of a net, constant or concatenation, most significant first."""
    bits = []
    for item in split_items(text):
        constant = re.match(r"^(\d+)'([hbd])([0-9a-fA-Fx]+)$", item)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), {"h": 16, "b": 2, "d": 10}[constant.group(2)])
            bits += ["1'h%d" % ((value >> n) & 1) for n in reversed(range(width))]
            continue
        found = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?$", item)
        if not found:
            sys.exit(f"eco_cones: net expression not read: {item}")
        name = net_name(found.group(1))
        if found.group(4):
            msb, lsb = int(found.group(3)), int(found.group(5))
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{n}]" for n in range(msb, lsb + step, step)]
        elif found.group(2):
            bits.append(f"{name}[{found.group(3)}]")
        elif name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{n}]" for n in range(msb, lsb + step, step)]
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    cells = {}
    aliases = {}
    ports = set()
    widths = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if current is not None:
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            found = PIN.match(line)
            if not found:
                sys.exit(f"eco_cones: line {number} not read: {line.rstrip()}")
            bits = expand(found.group(2), widths)
            if len(bits) == 1:
                current[2][found.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    current[2][f"{found.group(1)}[{index}]"] = bit
            continue
        found = ASSIGN.match(line)
        if found:
            left, right = expand(found.group(1), widths), expand(found.group(2), widths)
            if len(left) != len(right):
                sys.exit(f"eco_cones: line {number}: assign of unequal widths")
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        found = re.match(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*;", line)
        if found:
            name = net_name(found.group(5))
            if found.group(2):
                widths[name] = (int(found.group(3)), int(found.group(4)))
            if found.group(1) != "wire":
                ports.update(expand(found.group(5), widths))
            continue
        found = CELL_START.match(line)
        if found and found.group(1) not in ("module", "wire", "input", "output", "assign", "reg"):
            current = (net_name(found.group(2)), found.group(1), {})
    if current is not None:
        sys.exit("eco_cones: netlist ends inside a cell")
    return cells, aliases, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="regular expressions of new registers")
    parser.add_argument("--signals", nargs="*", default=[], help="nets that a hand-written patch reads")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.liberty)
    cells, aliases, ports = read_netlist(args.netlist)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # DRIVERS
    # The buffers that ABC leaves are removed at the floorplan, so a cone reads through them.
    for name, (master, pins) in list(cells.items()):
        if re.fullmatch(r"sg13g2_buf_\d+", master):
            aliases[pins["X"]] = pins["A"]
            del cells[name]
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco_cones: cell {name} of {master} has no Liberty")
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[master]:
                drivers[resolve(net)] = (name, pin)

    new_registers = sorted(name for name in cells
                           if any(re.fullmatch(pattern, name) for pattern in args.registers))
    if not new_registers:
        sys.exit("eco_cones: no register matches " + " ".join(args.registers))
    for name in new_registers:
        if cells[name][0] not in sequential:
            sys.exit(f"eco_cones: {name} is not a register")

    # CONES
    # A cone ends at a register or macro output, an input port or a constant. Cells are listed
    # inputs first, so that the patch can create them in order.
    boundary = {}
    copied = []
    copied_names = set()

    def walk(net):
        net = resolve(net)
        if net in boundary or net in copied_names:
            return net
        constant = CONSTANT.match(net)
        if constant:
            boundary[net] = ("const", constant.group(2), "")
            return net
        if net not in drivers:
            if net in ports:
                boundary[net] = ("port", net, "")
                return net
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if master in sequential or name in new_registers or master.startswith("RM_"):
            if name not in new_registers:
                boundary[net] = ("register", name, pin)
            return net
        copied_names.add(net)
        for input_pin, input_net in sorted(pins.items()):
            if input_pin.split("[")[0] not in outputs[master]:
                walk(input_net)
        copied.append((name, master, {p: resolve(n) for p, n in pins.items()}))
        return net

    registers = []
    for name in new_registers:
        master, pins = cells[name]
        walk(pins["D"])
        registers.append((name, master, {p: resolve(n) for p, n in pins.items()}))
    signals = {}
    for signal in args.signals:
        if signal not in aliases and signal not in drivers and signal not in ports:
            sys.exit(f"eco_cones: signal {signal} is not in the netlist")
        signals[signal] = walk(signal)

    # PATCH
    def tcl_list(items):
        return "{" + " ".join("{%s}" % item for item in items) + "}"

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/scripts/eco_cones.py from {args.netlist}\n")
        out.write(f"set {args.prefix}_boundary [list \\\n")
        for net, (kind, reference, pin) in sorted(boundary.items()):
            out.write(f"  {{{{{net}}} {kind} {{{reference}}} {{{pin}}}}} \\\n")
        out.write("]\n")
        out.write(f"set {args.prefix}_cells [list \\\n")
        for name, master, pins in copied:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{pairs}}}}} \\\n")
        out.write("]\n")
        out.write(f"set {args.prefix}_registers [list \\\n")
        for name, master, pins in registers:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{pairs}}}}} \\\n")
        out.write("]\n")
        out.write(f"set {args.prefix}_signals [list \\\n")
        for signal, net in signals.items():
            out.write(f"  {{{{{signal}}} {{{net}}}}} \\\n")
        out.write("]\n")
    print(f"eco_cones: {len(registers)} registers, {len(copied)} cells copied, "
          f"{sum(1 for item in boundary.values() if item[0] == 'register')} register outputs read")


if __name__ == "__main__":
    main()
