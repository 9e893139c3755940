#!/usr/bin/env python3
import argparse
import gzip
import random
import re
from fnmatch import fnmatchcase as fnmatch
import sys
from collections import defaultdict
from pathlib import Path

# SIGNATURES
# Every boundary signal (input port, register, clock gate or macro output) gets the same random
# vectors in both netlists, named by the port or the instance and pin. Of the first three words
# the bits of one are uniform, of one set with a chance of 1/8 and of one 7/8, so that wide AND
# and OR terms are seen both ways. A fourth class, of CARE vectors, gives the input ports named by
# --port-values values drawn from their lists (the transfers that the changed unit decodes), and
# every other boundary signal uniform bits. Without it a decoded transfer, such as a legal write to
# one register, comes up too seldom in the first three for two functions that differ only there
# to get different vectors. Equal vectors are no proof: the equivalence check judges the result.
WORD = 2048
CARE = 16 * WORD
MASK = (1 << 3 * WORD + CARE) - 1
SCAN_PINS = {"SI", "SE"}
PORT_VALUES = {}                       # boundary name of an input bit: its CARE vectors


def boundary_vector(name):
    draw = random.Random(name).getrandbits
    uniform = draw(WORD)
    sparse = draw(WORD) & draw(WORD) & draw(WORD)
    dense = draw(WORD) | draw(WORD) | draw(WORD)
    care = PORT_VALUES[name] if name in PORT_VALUES else draw(CARE)
    return uniform | sparse << WORD | dense << 2 * WORD | care << 3 * WORD


# The CARE vectors of the bits of each port that --port-values names: each vector takes one value
# of the port's list, drawn alike in both netlists.
def care_vectors(items, inputs):
    for item in items:
        port, _, text = item.partition("=")
        try:
            values = [int(value, 0) for value in text.split(",")]
        except ValueError:
            values = []
        bits = {}
        for name in inputs:
            if name == port:
                bits[name] = 0
            elif name.startswith(port + "[") and name.endswith("]"):
                bits[name] = int(name[len(port) + 1:-1])
        if not values or not bits:
            raise SystemExit(f"eco_patch: --port-values {item} names no input port or no values")
        draw = random.Random(f"values:{port}")
        chosen = [draw.choice(values) for _ in range(CARE)]
        for name, bit in bits.items():
            word = 0
            for vector, value in enumerate(chosen):
                if value >> bit & 1:
                    word |= 1 << vector
            PORT_VALUES[f"port:{name}"] = word


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = f"(M ^ {unary()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def conjunction():
        value = unary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {unary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    code = disjunction()
    return eval(f"lambda v, M: {code}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        depth = 0
        groups = []
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?", line)
                if match and "{" in line:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        groups = []
                    elif kind in ("pin", "bus") and cell is not None:
                        groups.append((depth, name))
                    elif cell is not None:
                        cell.sequential = True
                elif cell is not None:
                    attribute = re.match(r"\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)", line)
                    if attribute and (groups or attribute.group(1) == "clock_gating_integrated_cell"):
                        key, value = attribute.groups()
                        pin = groups[0][1] if groups else None
                        if key == "clock_gating_integrated_cell":
                            cell.sequential = True
                        elif key == "direction" and value.strip() == "input":
                            cell.inputs.add(pin)
                        elif key == "direction" and value.strip() == "output":
                            cell.outputs.setdefault(pin, None)
                        elif key == "function" and len(groups) == 1:
                            cell.outputs[pin] = value.strip()
                        elif key == "clock" and value.strip() == "true":
                            cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                while groups and depth <= groups[-1][0]:
                    groups.pop()
    for cell in cells.values():
        if not cell.sequential:
            if not cell.outputs or any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            else:
                cell.functions = {pin: compile_function(text) for pin, text in cell.outputs.items()}
    return cells


# VERILOG
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.library = library
        self.inputs = []
        self.outputs = []
        self.instances = {}            # name: (master, {pin: net})
        self.alias = {}
        self.boundary_alias = {}       # boundary name: (name whose vector it takes, inverted)
        self.real_name = {}            # instance name without the cell kind that synthesis appends
        self.parse([match for match in TOKEN.finditer(text)])
        self.index()

    def parse(self, matches):
        tokens = []
        for match in matches:
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", int(number)))
            else:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.at = 0
        self.widths = {}
        while self.at < len(tokens):
            kind, value = tokens[self.at]
            if kind == "id" and value in ("module", "endmodule"):
                self.skip_statement() if value == "module" else self.next()
            elif kind == "id" and value in ("input", "output", "wire", "inout"):
                self.declaration(value)
            elif kind == "id" and value == "assign":
                self.next()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for bit_left, bit_right in zip(left, right):
                    self.alias[bit_left] = bit_right
            elif kind == "id":
                self.instance()
            else:
                raise SystemExit(f"eco_patch: unexpected {value!r} in the netlist")

    def next(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def expect(self, mark):
        kind, value = self.next()
        if value != mark:
            raise SystemExit(f"eco_patch: {mark!r} expected, found {value!r}")

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def declaration(self, kind):
        self.next()
        bits = None
        if self.peek() == "[":
            self.next()
            high = self.next()[1]
            self.expect(":")
            low = self.next()[1]
            self.expect("]")
            bits = (high, low)
        while True:
            name = self.next()[1]
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in self.range(*bits)]
            if bits is not None:
                self.widths[name] = bits
            if kind == "input":
                self.inputs += names
            elif kind == "output":
                self.outputs += names
            if self.next()[1] == ";":
                break

    @staticmethod
    def range(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next()[1] == "}":
                    return bits
        if kind == "const":
            size, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return [f"1'b{number >> bit & 1}" for bit in reversed(range(int(size)))]
        if self.peek() == "[":
            self.next()
            high = self.next()[1]
            if self.peek() == ":":
                self.next()
                low = self.next()[1]
                self.expect("]")
                return [f"{value}[{bit}]" for bit in self.range(high, low)]
            self.expect("]")
            return [f"{value}[{high}]"]
        if value in self.widths:
            return [f"{value}[{bit}]" for bit in self.range(*self.widths[value])]
        return [value]

    def instance(self):
        master = self.next()[1]
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            bits = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        # A register's name ends in the kind of flop that synthesis inferred, such as $_SDFF_PP0_,
        # which can change with the logic around it; the two netlists are compared without it.
        short = re.sub(r"\$_[A-Z0-9_]*_$", "", name)
        if short in self.instances:
            short = name
        self.real_name[short] = name
        self.instances[short] = (master, pins)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def index(self):
        self.driver = {}
        self.readers = defaultdict(list)
        for port in self.inputs:
            self.driver[self.net(port)] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: {master} of {name} is in no Liberty file")
            for pin, net in list(pins.items()):
                net = self.net(net)
                pins[pin] = net
                if pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        self.output_nets = {port: self.net(port) for port in self.outputs}
        for port, net in self.output_nets.items():
            self.readers[net].append(("port", port))

    def cell(self, name):
        return self.library[self.instances[name][0]]

    def is_boundary(self, name):
        return name == "port" or self.cell(name).sequential

    def boundary_name(self, net):
        instance, pin = self.driver[net]
        return f"port:{pin}" if instance == "port" else f"{instance}/{pin}"

    # Values of every net, in topological order from the boundaries.
    def simulate(self):
        values = {}
        waiting = {}
        ready = []
        for net, (instance, pin) in self.driver.items():
            if self.is_boundary(instance):
                name, inverted = self.boundary_alias.get(self.boundary_name(net), (self.boundary_name(net), False))
                values[net] = boundary_vector(name) ^ (MASK if inverted else 0)
        for constant in ("1'b0", "1'b1"):
            values[constant] = MASK if constant == "1'b1" else 0
        # A net that nothing drives reads 0.
        for net in self.readers:
            if net not in self.driver and net not in values:
                values[net] = 0
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell.sequential:
                continue
            inputs = [net for pin, net in pins.items() if pin in cell.inputs]
            waiting[name] = sum(1 for net in inputs if net not in values)
            if waiting[name] == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if pin in cell.inputs}
            for pin, function in cell.functions.items():
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = function(inputs, MASK)
                for reader, _ in self.readers.get(net, []):
                    if reader in waiting:
                        waiting[reader] -= 1
                        if waiting[reader] == 0:
                            ready.append(reader)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"eco_patch: {len(stuck)} gates never evaluated, a loop near {stuck[:3]}")
        self.values = values
        return values

    # The boundary signals in a net's fan-in.
    def support(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                memo[top] = frozenset()
                stack.pop()
                continue
            instance, pin = source
            if self.is_boundary(instance):
                name = self.boundary_name(top)
                memo[top] = frozenset([self.boundary_alias.get(name, (name,))[0]])
                stack.pop()
                continue
            cell = self.cell(instance)
            inputs = [input_net for input_pin, input_net in self.instances[instance][1].items() if input_pin in cell.inputs]
            missing = [input_net for input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[top] = frozenset().union(*(memo[input_net] for input_net in inputs))
            stack.pop()
        return memo[net]

    # Data endpoints: register, clock gate and macro inputs but clocks and scan pins, and outputs.
    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if not cell.sequential:
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs or base in cell.clocks or base in SCAN_PINS:
                    continue
                if master.startswith("SDFH") or master.startswith("DFF"):
                    if pin != "D":
                        continue
                points[f"{name}/{pin}"] = net
        for port, net in self.output_nets.items():
            points[f"port:{port}"] = net
        return points


class ScanHop(Exception):
    pass


def is_inverter(netlist, instance):
    return instance != "port" and netlist.instances[instance][0].startswith("INV")


def is_buffer(netlist, instance):
    return instance != "port" and re.match(r"(BUF|HB)", netlist.instances[instance][0]) is not None


def main():
    parser = argparse.ArgumentParser(description="functional patch of an ECO between two netlists")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="routed netlist of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--unit", required=True, help="instance prefix of the changed unit")
    parser.add_argument("--ports", nargs="*", default=[], help="output ports the change may reach")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the layout drives, such as scan outputs")
    parser.add_argument("--port-values", nargs="*", default=[], metavar="PORT=V,V,...",
                        help="values that an input port takes in the CARE vectors")
    parser.add_argument("--synthesized", action="store_true",
                        help="the old netlist is synthesized: no scan chains, and outputs driven by their logic")
    parser.add_argument("--sync-first-stage", default="*sync*.stage_0*")
    parser.add_argument("--synchronised", nargs="*", default=[], metavar="PORT=REGISTER",
                        help="an input port that the new RTL reads through a synchroniser whose last stage is REGISTER")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patch", required=True, help="Tcl lists of the patch to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--cones", required=True, help="count of the patch cones' cells to write")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    new = Netlist(args.new, library)
    old = Netlist(args.old, library)
    care_vectors(args.port_values, new.inputs)
    log = []

    def say(line):
        log.append(line)
        print(line)

    # SYNCHRONISED PORTS
    # Where the new RTL puts a synchroniser behind an input port, the logic behind it is the
    # release's logic behind the port. The last stage's output takes the port's vectors, so that
    # logic matches, and the patch moves the release's port net onto the synchroniser below.
    synchronised = {}
    for item in args.synchronised:
        port, pattern = item.split("=", 1)
        stages = [name for name in new.instances if fnmatch(name, pattern) and new.cell(name).sequential]
        if len(stages) != 1 or port not in new.inputs or port not in old.inputs:
            raise SystemExit(f"eco_patch: {item} names {len(stages)} registers or a port that is not an input")
        stage = stages[0]
        outputs = [pin for pin in ("Q", "QN") if pin in new.instances[stage][1]]
        if len(outputs) != 1:
            raise SystemExit(f"eco_patch: the last stage {stage} must use one output")
        synchronised[port] = (stage, outputs[0])
        new.boundary_alias[f"{stage}/{outputs[0]}"] = (f"port:{port}", outputs[0] == "QN")

    # ENDPOINTS
    new_values = new.simulate()
    old_values = old.simulate()
    new_points = new.endpoints()
    old_points = old.endpoints()
    for point in list(new_points) + list(old_points):
        if point.startswith("port:") and any(fnmatch(point[5:], pattern) for pattern in args.inserted):
            new_points.pop(point, None)
            old_points.pop(point, None)
    added_points = sorted(set(new_points) - set(old_points))
    removed_points = sorted(set(old_points) - set(new_points))
    changed_points = sorted(point for point in set(new_points) & set(old_points)
                            if new_values.get(new_points[point], 0) != old_values.get(old_points[point], 0))

    def in_scope(point):
        if point.startswith("port:"):
            return any(fnmatch(point[5:], pattern) for pattern in args.ports)
        return point.startswith(args.unit + ".")

    stray = [point for point in changed_points + added_points + removed_points if not in_scope(point)]
    if stray:
        raise SystemExit(f"eco_patch: {len(stray)} endpoints outside {args.unit} changed, such as {stray[:5]}")

    new_registers = sorted({point.split("/")[0] for point in added_points})
    removed_registers = sorted({point.split("/")[0] for point in removed_points})
    say(f"endpoints: {len(new_points)} new, {len(old_points)} old")
    say(f"changed endpoints: {len(changed_points)}")
    for point in changed_points:
        say(f"  changed {point}")
    for name in new_registers:
        say(f"  added register {new.real_name.get(name, name)}")
    for name in removed_registers:
        say(f"  removed register {old.real_name.get(name, name)}")

    # MATCHING
    # A net of the new netlist is taken from the old one where an old net has the same vectors over
    # the same boundary signals. Clock nets, constants without a tie cell and scan-only buffer nets
    # are never taken.
    clock_nets = set()
    frontier = [old.net(port) for port in ("clk", "hclk")]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for reader, pin in old.readers.get(net, []):
            if reader == "port":
                continue
            master, pins = old.instances[reader]
            cell = library[master]
            if cell.sequential and pin not in cell.clocks:
                continue
            for out_pin in cell.outputs:
                if out_pin in pins and (not cell.sequential or master.startswith("ICG")):
                    frontier.append(pins[out_pin])

    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in clock_nets or net.startswith("1'b") or net not in old.driver:
            continue
        by_value[value].append(net)

    new_memo, old_memo = {}, {}

    def old_rank(net):
        instance, pin = old.driver[net]
        buffered = instance != "port" and is_buffer(old, instance)
        return (instance == "port", buffered, -len(old.readers.get(net, [])), net)

    def match(net):
        candidates = by_value.get(new_values.get(net, 0), [])
        if not candidates:
            return None
        wanted = new.support(net, new_memo)
        if not wanted and not new.instances[new.driver[net][0]][0].startswith("TIE"):
            return None
        found = [candidate for candidate in candidates
                 if old.support(candidate, old_memo) == wanted and old.driver[candidate][0] != "port"]
        if not found:
            return None
        return min(found, key=old_rank)

    new_register_set = set(new_registers)
    mapping = {}                       # new net: ("old", name) or ("new", name)
    added_cells = []
    cone_cells = set()
    net_names = {}

    def new_net_name(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"
        return net_names[net]

    port_values = {}                   # synchronised port: net that carries the pin's value

    def map_boundary(net):
        instance, pin = new.driver[net]
        if instance == "port" and pin in port_values:
            return ("new", port_values[pin])
        if instance == "port":
            port_net = old.net(pin)
            buffers = [reader for reader, _ in old.readers.get(port_net, []) if reader != "port" and is_buffer(old, reader)]
            if buffers:
                return ("old", old.instances[sorted(buffers)[0]][1]["Y"])
            return ("old", port_net)
        if instance in new_register_set:
            return ("new", new_net_name(net))
        if instance not in old.instances:
            raise SystemExit(f"eco_patch: boundary {instance} is in neither netlist")
        return ("old", old.instances[instance][1][pin])

    def cone_count(net, seen):
        stack = [net]
        while stack:
            top = stack.pop()
            source = new.driver.get(top)
            if source is None or new.is_boundary(source[0]) or source[0] in seen:
                continue
            seen.add(source[0])
            master, pins = new.instances[source[0]]
            stack += [input_net for pin, input_net in pins.items() if pin in library[master].inputs]

    def resolve(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in mapping:
                stack.pop()
                continue
            if top.startswith("1'b"):
                raise SystemExit(f"eco_patch: a literal constant {top} in the new netlist")
            source = new.driver.get(top)
            if source is None:
                raise SystemExit(f"eco_patch: net {top} of the new netlist has no driver")
            if new.is_boundary(source[0]):
                mapping[top] = map_boundary(top)
                stack.pop()
                continue
            found = match(top)
            if found is not None:
                mapping[top] = ("old", found)
                stack.pop()
                continue
            master, pins = new.instances[source[0]]
            inputs = [input_net for pin, input_net in pins.items() if pin in library[master].inputs]
            missing = [input_net for input_net in inputs if input_net not in mapping]
            if missing:
                stack.extend(missing)
                continue
            mapping[top] = ("new", new_net_name(top))
            added_cells.append(source[0])
            stack.pop()

    # REWIRING
    # Where the old gate that computes an endpoint's function is of the new gate's kind and feeds
    # that endpoint alone, it is kept and only its inputs are connected anew, down to the inputs
    # that the release already has.
    rewires = []
    claimed = set()

    def kind(master):
        return re.sub(r"x[0-9p]+(_ASAP7.*)?$", "", master.split("_ASAP7")[0])

    def feeding_logic(net):
        while True:
            source = old.driver.get(net)
            if source is None or source[0] == "port" or not is_buffer(old, source[0]) or len(old.readers.get(net, [])) != 1:
                return net
            net = old.instances[source[0]][1]["A"]

    def available(net):
        if net in mapping:
            return mapping[net][1]
        source = new.driver.get(net)
        if source is not None and new.is_boundary(source[0]):
            mapping[net] = map_boundary(net)
            return mapping[net][1]
        found = match(net) if source is not None else None
        if found is not None:
            mapping[net] = ("old", found)
            return found
        return None

    symmetry = {}

    def symmetric(master, pin, other):
        key = (master, pin, other)
        if key not in symmetry:
            cell = library[master]
            draw = random.Random(master).getrandbits
            values = {name: draw(64) for name in cell.inputs}
            swapped = dict(values, **{pin: values[other], other: values[pin]})
            mask = (1 << 64) - 1
            symmetry[key] = all(function(values, mask) == function(swapped, mask) for function in cell.functions.values())
        return symmetry[key]

    def reuse(net, old_net, depth=0):
        new_source, old_source = new.driver.get(net), old.driver.get(old_net)
        if depth > 4 or new_source is None or old_source is None or old_source[0] == "port":
            return False
        gate, old_gate = new_source[0], old_source[0]
        # A net that already has a new gate keeps it, or its old gate would drive it as well.
        if mapping.get(net, ("old",))[0] == "new":
            return False
        if new.is_boundary(gate) or old.is_boundary(old_gate) or old_gate in claimed:
            return False
        master, pins = new.instances[gate]
        old_master, old_pins = old.instances[old_gate]
        if kind(master) != kind(old_master) or len(library[master].outputs) != 1:
            return False
        if len(old.readers.get(old_net, [])) != 1:
            return False
        claimed.add(old_gate)
        mapping[net] = ("old", old_net)
        inputs = {pin: input_net for pin, input_net in pins.items() if pin in library[master].inputs}
        # Inputs that the function lets trade places are traded where that saves a connection.
        for pin in sorted(inputs):
            if available(inputs[pin]) == old_pins.get(pin):
                continue
            for other in sorted(inputs):
                if other != pin and available(inputs[pin]) == old_pins.get(other) \
                        and available(inputs[other]) != old_pins.get(other) and symmetric(master, pin, other):
                    inputs[pin], inputs[other] = inputs[other], inputs[pin]
                    break
        for pin, input_net in inputs.items():
            present = old_pins.get(pin)
            wanted = available(input_net)
            if wanted is None and present is not None and reuse(input_net, present, depth + 1):
                continue
            if wanted is None:
                resolve(input_net)
                wanted = mapping[input_net][1]
            if wanted != present:
                rewires.append((old_gate, pin, wanted))
        return True

    # ROOT SWAP
    # The pin keeps its input buffer, whose output net then feeds the first stage alone; the
    # release's net behind the buffer is driven by the last stage, through an inverter where the
    # polarity needs one. A synthesized netlist has no input buffer, so every gate that read the
    # port moves to the synchronised value.
    root_gates = []                    # (instance, master, {pin: net})
    root_nets = set()
    root_moves = []                    # (port, net that the port's readers move to)
    for port, (stage, output) in sorted(synchronised.items()):
        if stage not in new_register_set:
            raise SystemExit(f"eco_patch: the last stage {stage} of {port} is not a new register")
        stage_net = new.instances[stage][1][output]
        inverted = output == "QN"
        if args.synthesized:
            if inverted:
                mapping[stage_net] = ("new", new_net_name(stage_net))
                synced = f"{args.prefix}_{port}_synced"
                root_gates.append((f"{args.prefix}_{port}_synced_inverter", "INVx2_ASAP7_75t_R",
                                   {"A": mapping[stage_net][1], "Y": synced}))
                root_nets.add(synced)
            else:
                mapping[stage_net] = ("new", new_net_name(stage_net))
                synced = mapping[stage_net][1]
            root_moves.append((port, synced))
            continue
        port_readers = [reader for reader, _ in old.readers.get(old.net(port), []) if reader != "port"]
        if len(port_readers) != 1 or not (is_buffer(old, port_readers[0]) or is_inverter(old, port_readers[0])):
            raise SystemExit(f"eco_patch: port {port} must have one input buffer or inverter, it has {port_readers}")
        buffer = port_readers[0]
        behind = old.instances[buffer][1]["Y"]
        pin_net = f"{args.prefix}_{port}_pin"
        root_nets.add(pin_net)
        port_values[port] = pin_net
        if is_inverter(old, buffer):
            port_values[port] = f"{args.prefix}_{port}_pin_true"
            root_nets.add(port_values[port])
            root_gates.append((f"{args.prefix}_{port}_pin_inverter", "INVx1_ASAP7_75t_R",
                               {"A": pin_net, "Y": port_values[port]}))
        if is_inverter(old, buffer) == inverted:
            mapping[stage_net] = ("old", behind)
        else:
            mapping[stage_net] = ("new", new_net_name(stage_net))
            root_gates.append((f"{args.prefix}_{port}_synced_inverter", "INVx2_ASAP7_75t_R",
                               {"A": mapping[stage_net][1], "Y": behind}))
        root_moves.append((buffer, pin_net))
        say(f"  {port}: {buffer} now drives {pin_net}, and {behind} comes from {stage}")

    # PATCH CONES
    # An endpoint of the old netlist is a pin that will read the new function. An output port
    # keeps the buffer or inverter that drives it, which then reads the function or its
    # complement; a complement is taken from the new netlist where it has one.
    new_by_value = defaultdict(list)
    for candidate, value in new_values.items():
        if candidate in new.driver and not new.is_boundary(new.driver[candidate][0]):
            new_by_value[value].append(candidate)
    targets = []
    inverters = []
    port_buffers = []                  # synthesized netlists: (port, its net, old driver, new function)
    for point in changed_points + added_points:
        net = new_points[point]
        cone_count(net, cone_cells)
        instance, pin = ("port", point[5:]) if point.startswith("port:") else point.split("/")
        if instance == "port":
            port_net = old.output_nets[pin]
            instance = old.driver[port_net][0]
            pin = "A"
            if args.synthesized and not is_buffer(old, instance) and not is_inverter(old, instance):
                if reuse(net, port_net):
                    continue
                # The old gate keeps its other readers on a net of its own, and a buffer drives the
                # port from the new function.
                resolve(net)
                port_buffers.append((pin, port_net, old.driver[port_net], net))
                continue
            if is_inverter(old, instance):
                complements = sorted(new_by_value.get(new_values[net] ^ MASK, []))
                if complements:
                    net = complements[0]
                else:
                    inverters.append((f"{args.prefix}_inverter_{len(inverters)}", net, instance))
                    net = None
            elif not is_buffer(old, instance):
                raise SystemExit(f"eco_patch: output {point[5:]} has neither buffer nor inverter")
        if net is None:
            continue
        if instance in old.instances and reuse(net, feeding_logic(old.instances[instance][1][pin])):
            continue
        resolve(net)
        targets.append((instance, pin, net))
    for inverter, net, driver in inverters:
        resolve(net)
    for cell_name in added_cells:
        master, pins = new.instances[cell_name]
        for pin, net in pins.items():
            if pin.split("[")[0] in library[master].outputs and net not in mapping:
                mapping[net] = ("new", new_net_name(net))

    # EDITS
    # Connections are listed in the order that they are made, each as instance, pin and net.
    # Nets and instances of the old netlist keep their names.
    connections = []
    readers = {net: list(entries) for net, entries in old.readers.items()}
    pin_net = {}

    def current(instance, pin):
        return pin_net.get((instance, pin), old.instances[instance][1].get(pin) if instance in old.instances else None)

    def connect(instance, pin, net):
        before = current(instance, pin)
        if before == net:
            return
        if before is not None and before in readers and (instance, pin) in readers[before]:
            readers[before].remove((instance, pin))
        pin_net[(instance, pin)] = net
        readers.setdefault(net, []).append((instance, pin))
        connections.append((instance, pin, net))

    # The chain's next scan input, or scan output port, reached from a net through buffers and
    # inverters. The hop is cut at the first cell from which every later cell serves the chain
    # alone, so that buffers shared with logic keep their loads; the part left behind must not
    # invert.
    def scan_readers(net):
        paths = []

        def walk(net, path, depth):
            for reader, pin in readers.get(net, []):
                if reader == "port" and not any(fnmatch(pin, pattern) for pattern in args.inserted):
                    continue
                if reader == "port":
                    if path:
                        paths.append(path + [("port", pin)])
                    else:
                        raise ScanHop(f"net {net} drives scan output {pin} directly")
                elif pin == "SI":
                    paths.append(path + [(reader, pin)])
                elif depth < 8 and reader in old.instances and (is_buffer(old, reader) or is_inverter(old, reader)):
                    walk(current(reader, "Y"), path + [(reader, pin)], depth + 1)

        walk(net, [], 0)
        found = []
        for path in paths:
            cut = len(path) - 1
            while cut > 0 and len(readers.get(current(path[cut - 1][0], "Y"), [])) == 1:
                cut -= 1
            if path[cut][0] == "port":
                raise ScanHop(f"the scan output {path[cut][1]} shares its buffer with logic")
            if sum(1 for instance, pin in path[:cut] if is_inverter(old, instance)) % 2:
                raise ScanHop(f"the scan hop to {path[-1][0]} would lose an inversion")
            found.append(path[cut])
        return found

    def chain_hop(net):
        try:
            return scan_readers(net)
        except ScanHop as error:
            raise SystemExit(f"eco_patch: {error}")

    def clean_hop(name):
        try:
            return bool(scan_readers(old.instances[name][1]["QN"]))
        except ScanHop:
            return False

    # SIBLINGS
    # A new register takes its clock leaf and scan enable from an existing register of the unit
    # on the same clock, the nearest one in the registers' own connections whose scan hop can be
    # cut, and follows it in its scan chain.
    def clock_of(netlist, instance):
        return netlist.instances[instance][1].get("CLK")

    neighbours = defaultdict(set)

    def neighbours_of_port(port):
        found = []
        for name in new.instances:
            master, pins = new.instances[name]
            if name.startswith(args.unit + ".") and library[master].sequential and "D" in pins \
                    and name not in new_register_set and f"port:{port}" in new.support(pins["D"], new_memo):
                found.append(name)
        return sorted(found)
    for name in list(new_register_set) + [r for r in new.instances if r.startswith(args.unit + ".")]:
        master, pins = new.instances[name]
        if not library[master].sequential or "D" not in pins:
            continue
        for source in new.support(pins["D"], new_memo):
            other = source.split("/")[0]
            if other != name and not other.startswith("port:") and other.startswith(args.unit + "."):
                neighbours[name].add(other)
                neighbours[other].add(name)
    # A synchroniser's last stage stands for its port there, so it neighbours what the port feeds.
    for port, (stage, output) in synchronised.items():
        for other in neighbours_of_port(port):
            neighbours[stage].add(other)
            neighbours[other].add(stage)
    siblings = {}
    for name in new_registers:
        clock = clock_of(new, name)
        seen = {name}
        layer = [name]
        chosen = None
        while layer and chosen is None:
            following = sorted({other for member in layer for other in neighbours[member]} - seen)
            candidates = [other for other in following if other in old.instances and other not in removed_registers
                          and clock_of(new, other) == clock and (args.synthesized or clean_hop(other))]
            if candidates:
                chosen = candidates[0]
            seen.update(following)
            layer = following
        if chosen is None:
            raise SystemExit(f"eco_patch: no register on the clock of {name} to follow")
        siblings[name] = chosen
        say(f"  {name} follows {chosen} (clock {clock}, leaf {clock_of(old, chosen)})")

    cell_names = {cell_name: f"{args.prefix}_cell_{index}" for index, cell_name in enumerate(added_cells)}
    for cell_name in added_cells:
        say(f"  {cell_names[cell_name]} is {cell_name}")
    for cell_name in added_cells:
        master, pins = new.instances[cell_name]
        for pin, net in pins.items():
            connect(cell_names[cell_name], pin, mapping[net][1])

    for name in new_registers:
        master, pins = new.instances[name]
        sibling = old.instances[siblings[name]][1]
        connect(name, "D", mapping[pins["D"]][1])
        connect(name, "QN", mapping[pins["QN"]][1] if pins["QN"] in mapping else new_net_name(pins["QN"]))
        connect(name, "CLK", sibling["CLK"])
        if not args.synthesized:
            connect(name, "SE", sibling["SE"])

    for instance, pin, net in rewires:
        connect(instance, pin, net)
    for instance, pin, net in targets:
        if instance not in new_register_set:
            connect(instance, pin, mapping[net][1])
    for inverter, net, driver in inverters:
        connect(inverter, "A", mapping[net][1])
        connect(inverter, "Y", f"{inverter}_out")
        connect(driver, "A", f"{inverter}_out")

    # SCAN CHAINS
    # A removed register leaves its chain: what read its output on the chain reads its scan input.
    # Hops that can't be cut stop the patch. A synthesized netlist has no chains.
    for name in removed_registers if not args.synthesized else []:
        source = current(name, "SI")
        for reader, pin in chain_hop(current(name, "QN")):
            connect(reader, pin, source)

    # New registers follow their sibling, in the order that their data flows, with each
    # synchroniser's second stage right after its first.
    def is_first_stage(name):
        return fnmatch(name, args.sync_first_stage)

    runs = defaultdict(list)
    for name in new_registers:
        runs[siblings[name]].append(name)
    for sibling, members in sorted(runs.items()) if not args.synthesized else []:
        order = []
        pending = sorted(members)
        while pending:
            free = [name for name in pending
                    if not any(other in pending and other != name and f"{other}/QN" in new.support(new.instances[name][1]["D"], new_memo)
                               for other in pending)]
            name = (free or pending)[0]
            order.append(name)
            pending.remove(name)
        for name in list(order):
            if is_first_stage(name):
                second = name.replace("stage_0", "stage_1")
                if second in order:
                    order.remove(second)
                    order.insert(order.index(name) + 1, second)
        if is_first_stage(order[-1]):
            raise SystemExit(f"eco_patch: the run after {sibling} would end on a first stage")
        chain_readers = chain_hop(current(sibling, "QN"))
        previous = current(sibling, "QN")
        for name in order:
            connect(name, "SI", previous)
            previous = current(name, "QN")
        for reader, pin in chain_readers:
            connect(reader, pin, previous)
        say(f"  scan: {sibling} -> {' -> '.join(order)}")

    # SWEEP
    # Gates whose outputs no longer reach anything go, and then those that fed only them. A
    # release gate whose output net an added cell now drives goes too, whatever still reads it.
    removed = set(removed_registers)
    work = set()
    taken_over = set()

    # A buffer drives each such port from the new function. The old gate goes, unless other gates
    # read the port's net; they keep it on a net of its own.
    for index, (port, port_net, (driver, driver_pin), net) in enumerate(port_buffers):
        buffer = f"{args.prefix}_port_buffer_{index}"
        root_gates.append((buffer, "BUFx2_ASAP7_75t_R", {}))
        others = [(reader, pin) for reader, pin in readers.get(port_net, []) if reader != "port"]
        if others:
            kept = f"{args.prefix}_{port}_old".replace("[", "_").replace("]", "")
            root_nets.add(kept)
            for reader, pin in others:
                connect(reader, pin, kept)
            connect(driver, driver_pin, kept)
        else:
            taken_over.add(driver)
        connect(buffer, "A", mapping[net][1])
        connect(buffer, "Y", port_net)
    for cell_name in added_cells:
        master, pins = new.instances[cell_name]
        for pin in library[master].outputs:
            if pin not in pins:
                continue
            source = old.driver.get(mapping[pins[pin]][1])
            if source is None or source[0] == "port" or source[0] not in old.instances:
                continue
            if not library[old.instances[source[0]][0]].sequential:
                taken_over.add(source[0])
    for name in sorted(taken_over):
        say(f"  replaced gate {name}")
        master, pins = old.instances[name]
        removed.add(name)
        for pin, input_net in pins.items():
            if pin in library[master].inputs and (name, pin) in readers.get(input_net, []):
                readers[input_net].remove((name, pin))
                work.add(input_net)
    for name in removed_registers:
        for pin, net in old.instances[name][1].items():
            if net in readers and (name, pin) in readers[net]:
                readers[net].remove((name, pin))
                work.add(net)
    for instance, pin, net in connections:
        for old_net in [old.instances[instance][1].get(pin)] if instance in old.instances else []:
            if old_net is not None:
                work.add(old_net)
    scan_enable = set()
    frontier = [old.net("scan_en")]
    while frontier:
        net = frontier.pop()
        if net in scan_enable:
            continue
        scan_enable.add(net)
        for reader, pin in old.readers.get(net, []):
            if reader != "port" and is_buffer(old, reader):
                frontier.append(old.instances[reader][1]["Y"])
    while work:
        net = work.pop()
        if net in clock_nets or net in scan_enable or readers.get(net) or net in old.output_nets.values():
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "port" or source[0] in removed:
            continue
        instance = source[0]
        master, pins = old.instances[instance]
        cell = library[master]
        if cell.sequential:
            continue
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if any(readers.get(output) for output in outputs):
            continue
        removed.add(instance)
        for pin, input_net in pins.items():
            if pin in cell.inputs and (instance, pin) in readers.get(input_net, []):
                readers[input_net].remove((instance, pin))
                work.add(input_net)
    dead_nets = sorted({net for name in removed for pin, net in old.instances[name][1].items()
                        if not readers.get(net) and net not in old.output_nets.values() and net not in old.inputs
                        and old.driver.get(net, ("", ""))[0] in removed | {""}})

    # The root swap's edits come last, on the gates that stay.
    for source, net in root_moves:
        if args.synthesized:
            for reader, pin in list(readers.get(old.net(source), [])):
                if reader != "port" and reader not in removed and reader not in new_register_set:
                    connect(reader, pin, net)
        else:
            connect(source, "Y", net)
    for name, master, pins in root_gates:
        for pin, net in pins.items():
            connect(name, pin, net)

    # REPORT
    gates = len(cone_cells)
    say(f"patch cones: {gates + len(new_registers)} cells ({len(new_registers)} registers, {gates} gates)")
    say(f"kept and rewired: {len(claimed)} gates, {len(rewires)} pins")
    say(f"taken from the release: {gates - len(added_cells)} gates; added: {len(added_cells)} gates, "
        f"{len(inverters)} port inverters, {len(root_gates)} synchroniser inverters, {len(new_registers)} registers")
    say(f"removed: {len(removed)} cells ({len(removed_registers)} registers, {len(removed) - len(removed_registers)} gates)")
    Path(args.cones).write_text(
        f"patch_cone_cells {gates + len(new_registers)}\n"
        f"patch_cone_registers {len(new_registers)}\n"
        f"patch_cone_gates {gates}\n"
        f"gates_taken_from_release {gates - len(added_cells)}\n"
        f"gates_added {len(added_cells) + len(inverters) + len(root_gates)}\n"
        f"gates_rewired {len(claimed)}\n"
        f"cells_removed {len(removed)}\n")

    def tcl_list(items):
        return "\n".join("    {" + " ".join("{" + str(part) + "}" for part in item) + "}" for item in items)

    def real(name):
        return old.real_name.get(name, new.real_name.get(name, name))

    with open(args.patch, "w") as patch:
        patch.write("set patch_nets {\n" + tcl_list([[name] for name in sorted(set(
            net for kind, net in mapping.values() if kind == "new") | set(net_names.values()) | root_nets
            | {f"{inverter}_out" for inverter, net, driver in inverters})]) + "\n}\n")
        patch.write("set patch_registers {\n" + tcl_list(
            [[real(name), new.instances[name][0], real(siblings[name])] for name in new_registers]) + "\n}\n")
        patch.write("set patch_gates {\n" + tcl_list(
            [[cell_names[name], new.instances[name][0]] for name in added_cells]
            + [[inverter, "INVx1_ASAP7_75t_R"] for inverter, net, driver in inverters]
            + [[name, master] for name, master, pins in root_gates]) + "\n}\n")
        patch.write("set patch_connections {\n" + tcl_list(
            [(real(instance), pin, net) for instance, pin, net in connections]) + "\n}\n")
        patch.write("set patch_removed {\n" + tcl_list([[real(name)] for name in sorted(removed)]) + "\n}\n")
        patch.write("set patch_dead_nets {\n" + tcl_list([[name] for name in dead_nets]) + "\n}\n")
    Path(args.report).write_text("\n".join(log) + "\n")


if __name__ == "__main__":
    sys.exit(main())
