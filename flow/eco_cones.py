import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_(R|L|SL)$")
PREFIX = "eco_"


def name(token):
    return token[1:] if token.startswith("\\") else token


# LIBERTY
# Pin directions by cell, with a bus standing for each of its bits.
def read_directions(paths):
    outputs = {}
    pin_line = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    direction_line = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = pin_line.match(line)
                if match:
                    kind, label = match.groups()
                    if kind == "cell":
                        cell = label
                        outputs.setdefault(cell, set())
                    else:
                        pin = label
                    continue
                match = direction_line.match(line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
                    pin = None
    return outputs


# NETLIST
# One flat module: ports, and each instance with its pins bit by bit. A concatenation on a bus pin is spread over
# its bits, the first named going to the highest.
def read_netlist(path, top):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    words = TOKEN.findall(text)

    inputs, outputs, instances = set(), set(), {}
    statement = []
    inside = False
    for word in words:
        if word != ";" and not (word == "endmodule"):
            statement.append(word)
            continue
        if word == "endmodule":
            if inside:
                break
            statement = []
            continue
        if statement and statement[0] == "module":
            inside = name(statement[1]) == top
        elif inside and statement:
            keyword = statement[0]
            if keyword in ("input", "output"):
                ports(statement, inputs if keyword == "input" else outputs)
            elif keyword == "assign":
                raise SystemExit(f"{path}: assignments are not handled: {' '.join(statement[:8])}")
            elif keyword not in ("wire", "inout", "supply0", "supply1"):
                label, cell, pins = instance(statement)
                instances[label] = (cell, pins)
        statement = []
    if not instances:
        raise SystemExit(f"{path}: no module {top} with instances")
    return inputs, outputs, instances


def ports(statement, found):
    names = statement[1:]
    bits = None
    if names and names[0] == "[":
        high, low = int(names[1]), int(names[3])
        bits = range(min(high, low), max(high, low) + 1)
        names = names[5:]
    for port in [name(word) for word in names if word != ","]:
        if bits is None:
            found.add(port)
        else:
            found.update(f"{port}[{bit}]" for bit in bits)


def net_at(words, position):
    net = name(words[position])
    position += 1
    if position + 2 < len(words) and words[position] == "[" and words[position + 2] == "]":
        net += "[" + words[position + 1] + "]"
        position += 3
    return net, position


def instance(statement):
    cell, label = name(statement[0]), name(statement[1])
    if statement[2] != "(" or statement[-1] != ")":
        raise SystemExit(f"unparsed instance: {' '.join(statement[:12])}")
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise SystemExit(f"unparsed connection in {label}: {' '.join(statement[position:position + 6])}")
        pin = statement[position + 1]
        position += 3
        if statement[position] == "{":
            position += 1
            nets = []
            while statement[position] != "}":
                if statement[position] == ",":
                    position += 1
                    continue
                net, position = net_at(statement, position)
                nets.append(net)
            position += 1
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        elif statement[position] != ")":
            pins[pin], position = net_at(statement, position)
        if statement[position] != ")":
            raise SystemExit(f"unparsed connection in {label}: {' '.join(statement[position - 4:position + 4])}")
        position += 1
    return label, cell, pins


def is_output(directions, cell, pin):
    if cell not in directions:
        raise SystemExit(f"no Liberty cell {cell}")
    return pin in directions[cell] or pin.split("[")[0] in directions[cell]


def tcl(*words):
    return "{" + " ".join("{" + word + "}" for word in words) + "}"


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the changed points, cut from the patched netlist.")
    parser.add_argument("--points", required=True, help="changed points, an object and its role a line")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="the release's final netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="usb3_adapter")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # A cone is walked by recursion, one level of logic at a time.
    sys.setrecursionlimit(20000)
    directions = read_directions(arguments.liberty)
    inputs, outputs, patched = read_netlist(arguments.patched, arguments.top)
    _, _, release = read_netlist(arguments.release, arguments.top)

    drivers = {}
    for label, (cell, pins) in patched.items():
        for pin, net in pins.items():
            if is_output(directions, cell, pin):
                drivers[net] = (label, pin)

    # POINTS
    endpoints = []
    changed = set()
    with open(arguments.points) as points:
        for line in points:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            target, role = words[0], words[1] if len(words) > 1 else "-"
            changed.add(target)
            if target in outputs:
                endpoints.append(("port", target, None, target))
            elif target in patched or target in release:
                # A register on one side only is added where a changed cone reads it, or swept when nothing does.
                if target not in patched or target not in release:
                    continue
                cell, pins = patched[target]
                if role == "data" and FLOP.match(cell):
                    endpoints.append(("pin", target, "D", pins["D"]))
                elif role in ("data", "enable") and CLOCK_GATE.match(cell):
                    endpoints.append(("pin", target, "ENA", pins["ENA"]))
                else:
                    raise SystemExit(f"point {target} {role}: a change of this role on a {cell} is not handled")
            else:
                owner, _, pin = target.rpartition(".")
                if owner in patched and owner in release and pin in patched[owner][1]:
                    endpoints.append(("pin", owner, pin, patched[owner][1][pin]))
                else:
                    raise SystemExit(f"point {target} {role}: no such register, port or pin in both netlists")

    # EQUAL NETS
    # Every point that the search did not list holds the same function in both netlists, so the net into it in the
    # patched netlist can be read from the release at that point, and a cone stops there.
    equal = {}
    for label, (cell, pins) in patched.items():
        if label not in release or label in changed:
            continue
        if FLOP.match(cell):
            equal.setdefault(pins["D"], ("data", label))
        elif CLOCK_GATE.match(cell):
            equal.setdefault(pins["ENA"], ("enable", label))
        elif not cell.endswith(("_R", "_L", "_SL")):
            for pin, net in sorted(pins.items()):
                if not is_output(directions, cell, pin) and pin != "clk" and f"{label}.{pin}" not in changed:
                    equal.setdefault(net, ("input", label, pin))
    for port in sorted(outputs - changed):
        equal.setdefault(port, ("output", port))

    # CONES
    # A cone ends at a register or macro of the release, and at an input port. Registers that the release lacks are
    # added, and their data and enables are walked in turn.
    cells, registers, connections, boundary = {}, {}, [], set()

    def net_reference(net):
        if net in inputs:
            return ("port", net)
        if net not in drivers:
            raise SystemExit(f"net {net} of the patched netlist has no driver")
        label, pin = drivers[net]
        cell = patched[label][0]
        if label in release:
            if FLOP.match(cell) or not cell.endswith(("_R", "_L", "_SL")):
                boundary.add(label)
                return ("register", label) if FLOP.match(cell) else ("pin", label, pin)
        if net in equal:
            boundary.add(equal[net][1])
            return equal[net]
        if FLOP.match(cell):
            add_register(label)
        elif BUFFER.match(cell):
            # Buffers are left out, since the repair after placement buffers the new nets as their loads need.
            return net_reference(patched[label][1]["A"])
        elif CLOCK_GATE.match(cell):
            raise SystemExit(f"net {net} is a gated clock, which no data cone should reach")
        else:
            add_cell(label)
        return ("new", PREFIX + net)

    def add_cell(label):
        if label in cells:
            return
        cell, pins = patched[label]
        cells[label] = cell
        for pin, net in sorted(pins.items()):
            if is_output(directions, cell, pin):
                connections.append((PREFIX + label, pin, ("new", PREFIX + net)))
        for pin, net in sorted(pins.items()):
            if not is_output(directions, cell, pin):
                connections.append((PREFIX + label, pin, net_reference(net)))

    def add_register(label):
        if label in registers:
            return
        cell, pins = patched[label]
        clock = pins["CLK"]
        if clock in inputs:
            source = ("port", clock)
        elif clock in drivers and CLOCK_GATE.match(patched[drivers[clock][0]][0]):
            source = ("gate", drivers[clock][0])
        else:
            raise SystemExit(f"register {label}: its clock {clock} is neither a port nor a clock gate")
        registers[label] = (cell, source)
        connections.append((label, "QN", ("new", PREFIX + pins["QN"])))
        connections.append((label, "D", net_reference(pins["D"])))

    ends = []
    for kind, target, pin, net in endpoints:
        if kind == "port":
            ends.append((("port", target), net_reference(net)))
        else:
            ends.append((("pin", target, pin), net_reference(net)))

    # Registers that the patches remove, which the layout script takes out once nothing reads them.
    release_registers = {label for label, (cell, pins) in release.items() if FLOP.match(cell)}
    patched_registers = {label for label, (cell, pins) in patched.items() if FLOP.match(cell)}
    dropped = sorted(release_registers - patched_registers)

    # OUTPUT
    with open(arguments.output, "w") as output:
        output.write("set eco_cells {\n")
        for label, cell in sorted(cells.items()):
            output.write(f"  {tcl(PREFIX + label, cell)}\n")
        output.write("}\n\nset eco_registers {\n")
        for label, (cell, source) in sorted(registers.items()):
            output.write(f"  {{{tcl(label, cell)} {tcl(*source)}}}\n")
        output.write("}\n\nset eco_connections {\n")
        for label, pin, reference in connections:
            output.write(f"  {{{tcl(label, pin)} {tcl(*reference)}}}\n")
        output.write("}\n\nset eco_endpoints {\n")
        for target, reference in ends:
            output.write(f"  {{{tcl(*target)} {tcl(*reference)}}}\n")
        output.write("}\n\nset eco_dropped_registers {\n")
        for label in dropped:
            output.write(f"  {{{label}}}\n")
        output.write("}\n")

    print(f"ECO points {len(endpoints)}, endpoints {len(ends)}, new registers {len(registers)}, "
          f"new cells {len(cells)}, connections {len(connections)}, release objects at the cut {len(boundary)}")
    if not ends and not registers:
        print("ECO the patches change no point of the release", file=sys.stderr)


if __name__ == "__main__":
    main()
