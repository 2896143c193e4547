import argparse
import gzip
import hashlib
import heapq
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = "INVx1_ASAP7_75t_R"
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
PREFIX = "eco_"


def name(token):
    return token[1:] if token.startswith("\\") else token


# LIBERTY
# Pin directions by cell, with a bus standing for each of its bits, and the function of each combinational output.
def read_library(paths):
    outputs, inputs, functions = {}, {}, {}
    group_line = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute_line = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = group_line.match(line)
                if match:
                    kind, label = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        cell, pin = label, None
                        outputs.setdefault(cell, set())
                        inputs.setdefault(cell, set())
                    else:
                        pin = label if kind in ("pin", "bus") else None
                    continue
                match = attribute_line.match(line)
                if not (match and cell and pin):
                    continue
                key, value = match.group(1), match.group(2).strip()
                if key == "direction" and value == "output":
                    outputs[cell].add(pin)
                elif key == "direction" and value == "input":
                    inputs[cell].add(pin)
                elif key == "function" and pin in outputs[cell]:
                    functions[(cell, pin)] = value
    return outputs, inputs, functions


# A Liberty function of sums of products becomes a function of bit vectors, one bit a pattern.
def compile_function(text):
    if not re.fullmatch(r"[A-Za-z0-9_ !*+()]+", text):
        raise SystemExit(f"Liberty function not handled: {text}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'pins["\1"]', text)
    expression = re.sub(r"(?<![\w\"])1(?![\w\"])", "mask", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda pins, mask: ({expression}) & mask")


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


# SIMULATION
# Both netlists are simulated on the same random patterns, one bit of a Python integer a pattern. Registers, clock
# gates and macro outputs are inputs of the logic, keyed by name, so that a register of one name holds the same
# patterns in both. Patterns are drawn with several biases, so that wide ANDs and ORs see both values.
PATTERNS = 1 << 13
LOADS_TRIED = 512
MASK = (1 << PATTERNS) - 1


def patterns(key):
    draw = random.Random(int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big"))
    quarter = PATTERNS // 4
    even = draw.getrandbits(2 * quarter)
    low = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter)
    high = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter)
    return even | (low << 2 * quarter) | (high << 3 * quarter)


class Design:
    def __init__(self, label, netlist, library, held):
        self.label = label
        self.inputs, self.outputs, self.instances = netlist
        self.outputs_of, self.inputs_of, self.functions = library
        self.held = held
        self.drivers, self.loads = {}, {}
        for instance_name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(self.outputs_of, cell, pin):
                    self.drivers[net] = (instance_name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance_name, pin))
        self.compiled = {}
        self.values = {}

    def is_logic(self, instance_name):
        cell = self.instances[instance_name][0]
        return not (FLOP.match(cell) or CLOCK_GATE.match(cell) or not cell.endswith(("_R", "_L", "_SL")))

    def leaf(self, net):
        if net in CONSTANTS:
            return MASK * CONSTANTS[net]
        if net in self.inputs:
            return MASK * self.held[net] if net in self.held else patterns("port " + net)
        if net not in self.drivers:
            return patterns(f"{self.label} undriven {net}")
        instance_name, pin = self.drivers[net]
        cell = self.instances[instance_name][0]
        if FLOP.match(cell):
            return patterns("register " + instance_name)
        return patterns(f"pin {instance_name}.{pin}")

    def evaluate(self, instance_name, pin, value_of):
        cell, pins = self.instances[instance_name]
        key = (cell, pin)
        if key not in self.compiled:
            if key not in self.functions:
                raise SystemExit(f"no Liberty function for {cell} {pin}")
            self.compiled[key] = compile_function(self.functions[key])
        return self.compiled[key]({input_pin: value_of(instance_name, input_pin, net)
                                   for input_pin, net in pins.items() if input_pin in self.inputs_of[cell]}, MASK)

    # Every driven net, in an order in which each cell's inputs come first.
    def simulate(self):
        order, state = [], {}
        for start in list(self.drivers) + sorted(self.inputs):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                if net in self.drivers and self.is_logic(self.drivers[net][0]):
                    instance_name, _ = self.drivers[net]
                    cell, pins = self.instances[instance_name]
                    for input_pin, input_net in pins.items():
                        if input_pin in self.inputs_of[cell]:
                            if state.get(input_net) == 1:
                                raise SystemExit(f"{self.label}: combinational loop through {input_net}")
                            if not state.get(input_net):
                                stack.append((input_net, False))
        self.level = {}
        for net in order:
            if net in self.drivers and self.is_logic(self.drivers[net][0]):
                instance_name, pin = self.drivers[net]
                self.values[net] = self.evaluate(instance_name, pin, lambda _, __, input_net: self.values[input_net])
                cell, pins = self.instances[instance_name]
                self.level[net] = 1 + max([self.level.get(input_net, 0) for input_pin, input_net in pins.items()
                                           if input_pin in self.inputs_of[cell]], default=0)
            else:
                self.values[net] = self.leaf(net)
                self.level[net] = 0

    def value(self, net):
        return self.values[net] if net in self.values else self.leaf(net)

    # The fan-in cone of nets, through logic cells only.
    def fan_in(self, nets):
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.drivers and self.is_logic(self.drivers[net][0]):
                cell, pins = self.instances[self.drivers[net][0]]
                stack.extend(input_net for input_pin, input_net in pins.items() if input_pin in self.inputs_of[cell])
        return seen


# POINTS
# A compare point as the pin that reads it: a register's data, a clock gate's enable, a macro input or the output
# port, which the release reads through its buffer.
def point_pin(design, target, role):
    if target in design.outputs:
        driver = design.drivers.get(target)
        if driver and BUFFER.match(design.instances[driver[0]][0]):
            return (driver[0], "A")
        return ("port", target)
    if target in design.instances:
        cell = design.instances[target][0]
        if FLOP.match(cell) and role == "data":
            return (target, "D")
        if CLOCK_GATE.match(cell) and role in ("data", "enable", "input"):
            return (target, "ENA")
        raise SystemExit(f"point {target} {role}: a change of this role on a {cell} is not handled")
    owner, _, pin = target.rpartition(".")
    if owner in design.instances and pin in design.instances[owner][1]:
        return (owner, pin)
    return None


def pin_net(design, pin):
    if pin[0] == "port":
        return pin[1]
    return design.instances[pin[0]][1][pin[1]]


def all_points(design):
    found = {}
    for label, (cell, pins) in design.instances.items():
        if FLOP.match(cell) and "D" in pins:
            found[label] = (label, "D")
        elif CLOCK_GATE.match(cell) and "ENA" in pins:
            found[label] = (label, "ENA")
        elif not cell.endswith(("_R", "_L", "_SL")):
            for pin in pins:
                if not is_output(design.outputs_of, cell, pin):
                    found[f"{label}.{pin}"] = (label, pin)
    for port in design.outputs:
        found[port] = point_pin(design, port, "-")
    return found


# RECTIFICATION
# The release is mended where the change enters it rather than at every point that the change reaches. A candidate
# takes a net of the patched netlist and gives its function to the loads of one release net, and the simulation of
# the release with that change says which points it mends and which it breaks. The best candidate that breaks none
# is kept, and the search goes on until every changed point agrees. A changed point itself is always a candidate,
# so the search ends at worst with the plain cones of the points.
class Release:
    def __init__(self, design, common_points):
        self.design = design
        self.points = common_points
        self.readers, self.at_pin = {}, {}
        for point, pin in common_points.items():
            self.readers.setdefault(pin_net(design, pin), []).append(point)
            self.at_pin.setdefault(pin, []).append(point)
        self.overrides = {}

    def pin_value(self, instance_name, pin, net, values, overrides):
        key = (instance_name, pin)
        if key in overrides:
            return overrides[key]
        if key in self.overrides:
            return self.overrides[key]
        return values[net] if net in values else self.design.value(net)

    def outputs(self, instance_name):
        cell, pins = self.design.instances[instance_name]
        return [net for pin, net in pins.items() if pin in self.design.outputs_of[cell]]

    # The release's values with the extra pin overrides, as the nets that change and the points read after them.
    def propagate(self, extra):
        design = self.design
        changed = {}
        pending, queued = [], set()

        def queue(instance_name):
            if instance_name != "port" and design.is_logic(instance_name):
                for net in self.outputs(instance_name):
                    if net not in queued:
                        queued.add(net)
                        heapq.heappush(pending, (design.level.get(net, 0), net))

        for instance_name, _ in extra:
            queue(instance_name)
        while pending:
            _, net = heapq.heappop(pending)
            queued.discard(net)
            instance_name, pin = design.drivers[net]
            value = design.evaluate(instance_name, pin, lambda inst, input_pin, input_net: self.pin_value(
                inst, input_pin, input_net, changed, extra))
            if value == changed.get(net, design.value(net)):
                continue
            changed[net] = value
            for load, _ in design.loads.get(net, []):
                queue(load)
        read = {}
        for net in changed:
            for point in self.readers.get(net, []):
                read[point] = self.pin_value(*self.points[point], pin_net(design, self.points[point]), changed, extra)
        for key, value in extra.items():
            for point in self.at_pin.get(key, []):
                read[point] = value
        return changed, read

    def commit(self, extra):
        changed, _ = self.propagate(extra)
        self.overrides.update(extra)
        self.design.values.update(changed)


def main():
    parser = argparse.ArgumentParser(description="Changes to the release that give it the patched netlist's function.")
    parser.add_argument("--points", required=True, help="changed points, an object and its role a line")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="the release's final netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="usb3_adapter")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a value, as in the search")
    parser.add_argument("--ports-left-out", nargs="*", default=["scan_out"],
                        help="output ports that the search left out, which only scan drives")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = read_library(arguments.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    patched = Design("patched", read_netlist(arguments.patched, arguments.top), library, held)
    release = Design("release", read_netlist(arguments.release, arguments.top), library, held)
    patched.simulate()
    release.simulate()

    # POINTS
    # Points on a register that only one netlist has are left out: a new register is added where a changed cone
    # reads it, and a register that the patches drop is swept once nothing reads it.
    listed = set()
    with open(arguments.points) as points:
        for line in points:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            target, role = words[0], words[1] if len(words) > 1 else "-"
            if target in patched.instances or target in release.instances:
                if target not in patched.instances or target not in release.instances:
                    continue
            if point_pin(patched, target, role) is None or point_pin(release, target, role) is None:
                raise SystemExit(f"point {target} {role}: no such register, port or pin in both netlists")
            listed.add(target)

    patched_points, release_points = all_points(patched), all_points(release)
    common = {point: pin for point, pin in release_points.items() if point in patched_points
              and point.split("[")[0] not in arguments.ports_left_out}
    patched_net = {point: pin_net(patched, patched_points[point]) for point in common}

    mender = Release(release, common)

    def differing():
        return {point for point, pin in common.items() if mender.overrides.get(pin, release.value(
            pin_net(release, pin))) != patched.value(patched_net[point])}

    # The search proved every point that it did not list, so a listed point alone may differ in simulation. One that
    # does not differ only met no pattern that tells it apart.
    start = differing()
    if start - listed:
        raise SystemExit(f"the simulation differs at points that the search found equal: {sorted(start - listed)[:5]}")
    print(f"ECO points {len(listed)}, {len(start)} told apart by {PATTERNS} patterns")

    # Each release value with the nets that carry it, the nearest to its logic first.
    def rank(net):
        driver = release.drivers.get(net)
        if driver is None:
            return (3, net)
        label, _ = driver
        cell = release.instances[label][0]
        if FLOP.match(cell):
            return (0, net)
        if label.startswith("hold") or not release.is_logic(label):
            return (4, net)
        return (2 if BUFFER.match(cell) else 1, net)

    # A constant is taken only from a tie cell, since a net that the patterns never set may still change.
    def index_release(nets):
        found = {}
        for net in sorted(nets, key=rank):
            if net in held or not (net in release.drivers or net in release.inputs):
                continue
            value = release.value(net)
            if value in (0, MASK) and not (net in release.drivers
                                           and release.instances[release.drivers[net][0]][0].startswith("TIE")):
                continue
            found.setdefault(value, net)
        return found

    # Nets that the search's changes may not touch are those outside the fan-out of every override.
    def fan_out(pins):
        reached, stack = set(), []
        for label, pin in pins:
            if label != "port" and release.is_logic(label):
                cell, connections = release.instances[label]
                stack.extend(net for output_pin, net in connections.items() if output_pin in release.outputs_of[cell])
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for load, _ in release.loads.get(net, []):
                if release.is_logic(load):
                    cell, connections = release.instances[load]
                    stack.extend(output_net for output_pin, output_net in connections.items()
                                 if output_pin in release.outputs_of[cell])
        return reached

    # Patched values with the new registers at 0, the value that they hold in the release.
    new_registers = {label for label, (cell, _) in patched.instances.items()
                     if FLOP.match(cell) and label not in release.instances}
    zero = Design("patched", (patched.inputs, patched.outputs, patched.instances), library, held)
    zero.leaf = lambda net, leaf=zero.leaf: (MASK if net in patched.drivers
                                             and patched.drivers[net][0] in new_registers else leaf(net))
    zero.simulate()

    substitutions = []
    remaining = start
    while remaining:
        index = index_release(release.values)
        patched_cone = patched.fan_in(patched_net[point] for point in remaining)
        unmatched = [net for net in patched_cone if patched.value(net) not in index
                     and net in patched.drivers and patched.is_logic(patched.drivers[net][0])]
        release_cone = release.fan_in(pin_net(release, common[point]) for point in remaining)
        points_left = {common[point] for point in remaining}

        candidates = set()
        for net in unmatched:
            options = set()
            if zero.value(net) in index:
                options.add(index[zero.value(net)])
            cell, pins = patched.instances[patched.drivers[net][0]]
            for input_pin, input_net in pins.items():
                if input_pin in patched.inputs_of[cell] and patched.value(input_net) in index:
                    options.add(index[patched.value(input_net)])
            for option in options:
                loads = [load for load in release.loads.get(option, []) if load not in mender.overrides]
                if not loads or len(loads) > LOADS_TRIED:
                    continue
                inside = [load for load in loads if load in points_left
                          or (release.is_logic(load[0]) and set(mender.outputs(load[0])) & release_cone)]
                candidates.update((net, group) for group in (tuple(loads), tuple(inside)) if group)
        candidates.update((patched_net[point], (common[point],)) for point in remaining)

        best = None
        for net, group in sorted(candidates):
            if any(load in mender.overrides for load in group):
                continue
            value = patched.value(net)
            extra = {load: value for load in group}
            _, read = mender.propagate(extra)
            mended = {point for point in remaining if point in read and read[point] == patched.value(patched_net[point])}
            broken = {point for point, value_read in read.items()
                      if point not in remaining and value_read != patched.value(patched_net[point])}
            if broken or not mended:
                continue
            score = (len(mended), -len(group), -patched.level.get(net, 0))
            if best is None or score > best[0]:
                best = (score, net, group, mended)
        if best is None:
            raise SystemExit(f"no change mends any of {len(remaining)} points, such as {sorted(remaining)[:3]}")
        _, net, group, mended = best
        mender.commit({load: patched.value(net) for load in group})
        substitutions.append((net, group))
        remaining = differing()
        print(f"ECO the patched net {net} goes to {len(group)} release pins, which mends {len(mended)} points, "
              f"{len(remaining)} left")

    # CONES
    # Each substituted net is cut out of the patched netlist, down to nets whose function the release holds. A
    # substituted net reads only release nets outside the fan-out of the changes, so that no loop arises. New
    # registers are walked after them, and may read any release net that now carries the function. Buffers are left
    # out, since the repair buffers the new nets for their own loads.
    stable = index_release(set(release.values) - fan_out(mender.overrides))
    settled = index_release(release.values)
    cells, registers, connections, boundary = {}, {}, [], set()
    inverted = {}
    waiting = []

    def release_reference(net):
        if net in release.inputs and net not in release.drivers:
            return ("port", net)
        label, pin = release.drivers[net]
        boundary.add(label)
        return ("register", label) if FLOP.match(release.instances[label][0]) else ("pin", label, pin)

    def net_reference(net, found):
        value = MASK * CONSTANTS[net] if net in CONSTANTS else patched.value(net)
        if value in found:
            return release_reference(found[value])
        if net in CONSTANTS:
            raise SystemExit(f"a cone reads the constant {net}, and the release has no tie cell for it")
        if (value ^ MASK) in found:
            source = found[value ^ MASK]
            if source not in inverted:
                label = f"{PREFIX}inverted_{len(inverted)}"
                inverted[source] = label
                cells[label] = INVERTER
                connections.append((label, "Y", ("new", label + "_y")))
                connections.append((label, "A", release_reference(source)))
            return ("new", inverted[source] + "_y")
        if net in patched.inputs:
            raise SystemExit(f"input {net} of the patched netlist has no net in the release")
        if net not in patched.drivers:
            raise SystemExit(f"net {net} of the patched netlist has no driver")
        label, pin = patched.drivers[net]
        cell = patched.instances[label][0]
        if FLOP.match(cell):
            add_register(label)
        elif BUFFER.match(cell):
            return net_reference(patched.instances[label][1]["A"], found)
        elif CLOCK_GATE.match(cell):
            raise SystemExit(f"net {net} is a gated clock, which no data cone should reach")
        else:
            add_cell(label, found)
        return ("new", PREFIX + net)

    def add_cell(label, found):
        if PREFIX + label in cells:
            return
        cell, pins = patched.instances[label]
        cells[PREFIX + label] = cell
        for pin, net in sorted(pins.items()):
            if is_output(patched.outputs_of, cell, pin):
                connections.append((PREFIX + label, pin, ("new", PREFIX + net)))
        for pin, net in sorted(pins.items()):
            if not is_output(patched.outputs_of, cell, pin):
                connections.append((PREFIX + label, pin, net_reference(net, found)))

    def add_register(label):
        if label in registers:
            return
        cell, pins = patched.instances[label]
        clock = pins["CLK"]
        if clock in patched.inputs:
            source = ("port", clock)
        elif clock in patched.drivers and CLOCK_GATE.match(patched.instances[patched.drivers[clock][0]][0]):
            source = ("gate", patched.drivers[clock][0])
        else:
            raise SystemExit(f"register {label}: its clock {clock} is neither a port nor a clock gate")
        registers[label] = (cell, source)
        connections.append((label, "QN", ("new", PREFIX + pins["QN"])))
        waiting.append(label)

    ends = []
    for net, group in substitutions:
        reference = net_reference(net, stable)
        for label, pin in group:
            ends.append((("port", pin) if label == "port" else ("pin", label, pin), reference))
    while waiting:
        label = waiting.pop(0)
        connections.append((label, "D", net_reference(patched.instances[label][1]["D"], settled)))

    # Registers that the patches remove, which the layout script takes out once nothing reads them.
    release_registers = {label for label, (cell, pins) in release.instances.items() if FLOP.match(cell)}
    patched_registers = {label for label, (cell, pins) in patched.instances.items() if FLOP.match(cell)}
    dropped = sorted(release_registers - patched_registers)

    # OUTPUT
    with open(arguments.output, "w") as output:
        output.write("set eco_cells {\n")
        for label, cell in sorted(cells.items()):
            output.write(f"  {tcl(label, cell)}\n")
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

    print(f"ECO substitutions {len(substitutions)}, release pins changed {len(ends)}, new registers {len(registers)}, "
          f"new cells {len(cells)}, connections {len(connections)}, release objects at the cut {len(boundary)}")


if __name__ == "__main__":
    main()
