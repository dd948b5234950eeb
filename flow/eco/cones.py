"""Compares the patched netlist with the released layout, register by register, and writes the edits of the layout."""
import argparse
import fnmatch
import itertools
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
ASSIGN = "assign"
BUFFER = re.compile(r"sg13g2_buf_\d+$|assign$")
INVERTER = "sg13g2_inv_1"

# A changed input whose new function is the released one combined with one
# other signal, or with a new register's output under a select, takes a single
# gate: its master, output, the role of each input, and the function.
PATCHES = {
    "and": ("sg13g2_and2_1", "X", {"A": "old", "B": "signal"}, lambda o, s, c: o & s),
    "and_not": ("sg13g2_nor2b_1", "Y", {"A": "signal", "B_N": "old"}, lambda o, s, c: o & (1 - s)),
    "or": ("sg13g2_or2_1", "X", {"A": "old", "B": "signal"}, lambda o, s, c: o | s),
    "or_not": ("sg13g2_nand2b_1", "Y", {"A_N": "old", "B": "signal"}, lambda o, s, c: o | (1 - s)),
    "or_and": ("sg13g2_a21o_1", "X", {"A1": "select", "A2": "signal", "B1": "old"}, lambda o, s, c: o | (s & c)),
    "mux": ("sg13g2_mux2_1", "X", {"S": "select", "A0": "old", "A1": "signal"}, lambda o, s, c: s if c else o),
}
SINGLE = ("and", "and_not", "or", "or_not")
SELECTED = ("or_and", "mux")
PATCH_COST_LIMIT = 30
PATCH_CANDIDATES = 400


def plain(name):
    return name.replace("\\", "")


def layout_name(name):
    """A name as the layout database spells it, with escaped brackets."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def kind(master):
    """Masters of one kind differ only in drive strength or a scan input."""
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_sdf", "sg13g2_df", master))


# LIBRARY
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    directions[ASSIGN] = {"A": "INPUT", "X": "OUTPUT"}
    return directions


def read_liberty_functions(path):
    """The function of every combinational output pin, by cell and pin."""
    functions, cell, pin = {}, None, None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    functions[ASSIGN] = {"X": "A"}
    return functions


def truth_table(expression, inputs):
    """Rows of the inputs, in order, for which the Liberty expression is 1."""
    text = expression.replace(" ", "*").replace("&", "*").replace("|", "+")
    position = 0

    def parse_or():
        nonlocal position
        value = parse_and()
        while position < len(text) and text[position] == "+":
            position += 1
            right = parse_and()
            value = (lambda a, b: lambda env: a(env) | b(env))(value, right)
        return value

    def parse_and():
        nonlocal position
        value = parse_xor()
        while position < len(text) and text[position] == "*":
            position += 1
            right = parse_xor()
            value = (lambda a, b: lambda env: a(env) & b(env))(value, right)
        return value

    def parse_xor():
        nonlocal position
        value = parse_not()
        while position < len(text) and text[position] == "^":
            position += 1
            right = parse_not()
            value = (lambda a, b: lambda env: a(env) ^ b(env))(value, right)
        return value

    def parse_not():
        nonlocal position
        if text[position] == "!":
            position += 1
            inner = parse_not()
            return lambda env: 1 - inner(env)
        if text[position] == "(":
            position += 1
            inner = parse_or()
            if text[position] != ")":
                raise ValueError(expression)
            position += 1
            return inner
        match = re.match(r"[A-Za-z_]\w*|[01]", text[position:])
        if not match:
            raise ValueError(expression)
        position += len(match.group(0))
        name = match.group(0)
        if name in ("0", "1"):
            return lambda env: int(name)
        return lambda env: env[name]

    function = parse_or()
    if position != len(text):
        raise ValueError(expression)
    return [row for row in itertools.product((0, 1), repeat=len(inputs)) if function(dict(zip(inputs, row)))]


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.ports = {}          # bit -> input or output
        self.cells = {}          # instance -> (master, {pin: net})
        self.driver = {}         # net -> (instance, pin) or ("port", bit)
        self.widths = {}
        self.directions = directions
        self.read(path)

    def read(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        words = [w[1:] if w.startswith("\\") else w for w in TOKEN.findall(text)]
        statements, current = [], []
        for word in words:
            if word == ";":
                statements.append(current)
                current = []
            else:
                current.append(word)
        if sum(1 for s in statements if s and s[0] == "module") != 1:
            sys.exit("cones: %s must hold one flat module" % path)
        for statement in statements:
            if statement and statement[0] == "endmodule":
                statement = statement[1:]
            if not statement or statement[0] == "module":
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                span = None
                if rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (w for w in rest if w != ","):
                    self.widths[name] = span
                    if head != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = head
            elif head == "assign":
                equals = statement.index("=")
                for target, source in zip(self.expression(statement[1:equals]),
                                          self.expression(statement[equals + 1:])):
                    self.add(ASSIGN + " " + target, ASSIGN, {"A": source, "X": target})
            elif len(statement) > 2 and statement[2] == "(":
                self.add(statement[1], statement[0], self.connections(statement[0], statement[3:-1]))
            else:
                sys.exit("cones: cannot read '%s' in %s" % (" ".join(statement[:6]), path))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)

    def bits(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            bits, part = [], []
            for word in words[1:]:
                if word in (",", "}"):
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(word)
            return bits
        if re.match(r"\d+'b[01]+$", words[0]):
            return ["1'b%s" % digit for digit in words[0].split("'b")[1]]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return ["%s[%s]" % (words[0], words[2])]
        if len(words) == 1:
            return self.bits(words[0])
        sys.exit("cones: cannot read the connection %s" % " ".join(words))

    def connections(self, master, words):
        if master not in self.directions:
            sys.exit("cones: no LEF view of %s" % master)
        pins, index = {}, 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth, end = 0, index + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.expression(words[index + 3:end])
            if len(nets) == 1 and pin in self.directions[master]:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
            index = end + 1
        return pins

    def add(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = self.directions[master].get(pin)
            if direction is None:
                sys.exit("cones: %s has no pin %s" % (master, pin))
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)

    def boundary(self, name):
        master = self.cells[name][0]
        return master != ASSIGN and (bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_"))

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"}

    def sinks(self):
        """Every input of a register, clock gate or macro, and every output port, with its net."""
        found = {}
        for name in self.cells:
            if self.boundary(name):
                for pin, net in self.inputs(name).items():
                    found[(name, pin)] = net
        for bit, direction in self.ports.items():
            if direction == "output":
                found[("port", bit)] = bit
        return found


# FUNCTIONAL CLASSES
def source_name(netlist, prefix, net):
    """The BLIF signal of a net: a shared input for ports, registers and macros, else the netlist's own."""
    if net.startswith("1'b"):
        return "const" + net[3]
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven:%s:%s" % (prefix, net)
    if driver[0] == "port":
        return "in:" + driver[1]
    if netlist.boundary(driver[0]):
        return "in:%s/%s" % (driver[0], driver[1])
    return "%s:%s" % (prefix, net)


def classes(netlists, functions, work, extra=(), name="both"):
    """Fraiges both netlists in one network over shared inputs, and returns the literal of every net.

    Extra gates (sources, target, rows) become outputs of their own."""
    blif = os.path.join(work, name + ".blif")
    aig = os.path.join(work, name + ".aig")
    inputs, outputs, gates = set(), [], []
    tables = {}
    for prefix, netlist in netlists:
        for name, (master, pins) in netlist.cells.items():
            if netlist.boundary(name):
                continue
            cell_inputs = sorted(netlist.inputs(name))
            for pin, net in pins.items():
                if netlist.directions[master][pin] != "OUTPUT":
                    continue
                function = functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit("cones: no function of %s/%s" % (master, pin))
                key = (master, pin)
                if key not in tables:
                    used = [p for p in cell_inputs if re.search(r"\b%s\b" % re.escape(p), function)]
                    tables[key] = (used, truth_table(function, used))
                used, rows = tables[key]
                sources = [source_name(netlist, prefix, pins[p]) for p in used]
                gates.append((sources, "%s:%s" % (prefix, net), rows))
        for net in set(netlist.driver) | {n for _, pins in netlist.cells.values() for n in pins.values()}:
            signal = source_name(netlist, prefix, net)
            outputs.append(("out:%s:%s" % (prefix, net), signal))
    for sources, target, rows in extra:
        gates.append((sources, target, rows))
        outputs.append(("out:" + target, target))
    for sources, _, _ in gates:
        inputs.update(s for s in sources if not s.startswith(tuple(p + ":" for p, _ in netlists) + ("patch:",)))
    for _, signal in outputs:
        if not signal.startswith(tuple(p + ":" for p, _ in netlists) + ("patch:",)):
            inputs.add(signal)
    inputs -= {"const0", "const1"}

    with open(blif, "w") as out:
        out.write(".model both\n.inputs %s\n" % " ".join(sorted(inputs)))
        out.write(".outputs %s\n" % " ".join(name for name, _ in outputs))
        out.write(".names const0\n.names const1\n1\n")
        for sources, target, rows in gates:
            out.write(".names %s %s\n" % (" ".join(sources), target))
            for row in rows:
                out.write("%s 1\n" % "".join(str(bit) for bit in row))
        for name, signal in outputs:
            out.write(".names %s %s\n1 1\n" % (signal, name))
        out.write(".end\n")
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys-abc", "-c", "read_blif %s; strash; fraig -C 10000; fraig -C 10000; write_aiger -s %s"
                                 % (blif, aig)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(aig):
        sys.exit("cones: ABC failed, see %s" % log)
    return read_aiger_outputs(aig)


def read_aiger_outputs(path):
    """The literal of each named output of a binary AIGER file."""
    data = open(path, "rb").read()
    position = data.index(b"\n")
    header = data[:position].split()
    if header[0] != b"aig":
        sys.exit("cones: %s is not a binary AIGER file" % path)
    latches, outputs, ands = int(header[3]), int(header[4]), int(header[5])
    position += 1
    literals = []
    for index in range(latches + outputs):
        end = data.index(b"\n", position)
        if index >= latches:
            literals.append(int(data[position:end].split()[0]))
        position = end + 1
    for _ in range(2 * ands):
        while data[position] & 0x80:
            position += 1
        position += 1
    names = {}
    for line in data[position:].split(b"\n"):
        if line == b"c":
            break
        match = re.match(rb"^o(\d+) (.*)$", line)
        if match:
            names[int(match.group(1))] = match.group(2).decode()
    if len(names) != outputs:
        sys.exit("cones: %s names %d of %d outputs" % (path, len(names), outputs))
    return {names[index]: literal for index, literal in enumerate(literals)}


# EDITS
class Edits:
    def __init__(self, layout, patched, literals, added):
        self.layout, self.patched = layout, patched
        self.literal = literals
        self.added = added
        self.by_literal = {}
        for name, literal in literals.items():
            prefix, net = name[4:].split(":", 1)
            if prefix == "layout":
                self.by_literal.setdefault(literal, []).append(net)
        self.gates = {}
        self.specs = {}
        self.reused = set()
        self.class_index = {}
        self.costs = {}

    def spec(self, net):
        if net in self.specs:
            return self.specs[net]
        literal = self.literal["out:patched:" + net]
        driver = self.patched.driver.get(net)
        if literal in (0, 1):
            result = ["const", str(literal)]
        elif driver is not None and driver[0] != "port" and driver[0] in self.added:
            result = ["new", net]
        elif literal in self.by_literal:
            result = self.class_spec(literal)
        elif literal ^ 1 in self.by_literal:
            # The complement of a released net costs one inverter and none of its cone.
            inverter = "inverter_" + net
            result = ["new", inverter]
            self.specs[net] = result
            self.gates[inverter] = (INVERTER, [("Y", result), ("A", self.class_spec(literal ^ 1))])
        elif driver is None or driver[0] == "port" or self.patched.boundary(driver[0]):
            sys.exit("cones: %s of the patched netlist has no counterpart in the layout" % net)
        else:
            result = ["new", net]
            self.specs[net] = result
            self.copy(driver[0])
        self.specs[net] = result
        return result

    def cost(self, net):
        """New cells that the net would take, counting a shared cone once for each use."""
        if net in self.costs:
            return self.costs[net]
        self.costs[net] = 10 ** 6
        literal = self.literal["out:patched:" + net]
        driver = self.patched.driver.get(net)
        if literal in self.by_literal or (driver is not None and driver[0] in self.added):
            result = 0
        elif literal in (0, 1) or literal ^ 1 in self.by_literal:
            result = 1
        elif driver is None or driver[0] == "port" or self.patched.boundary(driver[0]):
            result = 10 ** 6
        elif BUFFER.match(self.patched.cells[driver[0]][0]):
            result = self.cost(self.patched.inputs(driver[0])["A"])
        else:
            result = 1 + sum(self.cost(child) for child in self.patched.inputs(driver[0]).values())
        self.costs[net] = min(result, 10 ** 6)
        return self.costs[net]

    def cone(self, net, limit):
        """Nets of the patched cone of a net that cost at most limit, nearest first."""
        found, queue, seen = [], [net], {net}
        while queue:
            current = queue.pop(0)
            if self.cost(current) <= limit:
                found.append(current)
            driver = self.patched.driver.get(current)
            if driver is None or driver[0] == "port" or self.patched.boundary(driver[0]):
                continue
            for child in self.patched.inputs(driver[0]).values():
                if child not in seen and not child.startswith("1'b"):
                    seen.add(child)
                    queue.append(child)
        return found

    def patch(self, index, old_literal, operation, signal, select):
        """A gate that corrects the released function by signals of the patched netlist."""
        master, output, pins, _ = PATCHES[operation]
        target = "patch_%d" % index
        connections = [(output, ["new", target])]
        for pin, role in sorted(pins.items()):
            if role == "old":
                connections.append((pin, self.class_spec(old_literal)))
            else:
                connections.append((pin, self.spec(signal if role == "signal" else select)))
        self.gates[target] = (master, connections)
        return ["new", target]

    def class_spec(self, literal):
        """Released nets of one function, from which the layout picks the nearest."""
        if literal not in self.class_index:
            self.class_index[literal] = len(self.class_index)
            self.reused.add(literal)
        return ["class", str(self.class_index[literal])]

    def copy(self, inst):
        master, pins = self.patched.cells[inst]
        connections = []
        for pin, net in sorted(pins.items()):
            if self.patched.directions[master][pin] == "OUTPUT":
                self.specs[net] = ["new", net]
                connections.append((pin, ["new", net]))
        self.gates[inst] = (master, connections)
        for pin, net in sorted(pins.items()):
            if self.patched.directions[master][pin] != "OUTPUT":
                connections.append((pin, self.spec(net)))


def tcl(item):
    if isinstance(item, (list, tuple)):
        return "{%s}" % " ".join(tcl(part) for part in item)
    return "{%s}" % item


def new_name(name):
    return "eco_" + re.sub(r"_+", "_", plain(name)).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that the layout rewires, such as the ends of scan chains")
    args = parser.parse_args()

    work = os.path.dirname(os.path.abspath(args.out))
    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    layout = Netlist(args.layout, directions)
    patched = Netlist(args.patched, directions)

    layout_boundary = {name for name in layout.cells if layout.boundary(name)}
    patched_boundary = {name for name in patched.cells if patched.boundary(name)}
    replaced = {name for name in layout_boundary & patched_boundary
                if kind(layout.cells[name][0]) != kind(patched.cells[name][0])}
    removed = sorted((layout_boundary - patched_boundary) | replaced)
    added = sorted((patched_boundary - layout_boundary) | replaced)

    literals = classes([("layout", layout), ("patched", patched)], functions, work)
    edits = Edits(layout, patched, literals, set(added))

    layout_sinks = layout.sinks()
    changed = []
    for key, net in sorted(patched.sinks().items()):
        if key[0] in edits.added:
            continue
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_port):
            continue
        if key not in layout_sinks:
            sys.exit("cones: %s/%s is new on a released cell" % key)
        if literals["out:patched:" + net] != literals["out:layout:" + layout_sinks[key]]:
            changed.append((key, net))

    # PATCHES
    # Candidates combine each changed input's released function with cheap
    # signals of its patched cone, or put a new register's output under a
    # cheap select. A second fraiging tells which of them give the new
    # function, and the cheapest is taken where it costs less than the cone.
    extra, candidates = [], {}
    for number, ((inst, pin), net) in enumerate(changed):
        old_signal = source_name(layout, "layout", layout_sinks[(inst, pin)])
        cheap = edits.cone(net, PATCH_COST_LIMIT)[:PATCH_CANDIDATES]
        fresh = [candidate for candidate in cheap if patched.driver.get(candidate, ("port",))[0] in edits.added]
        trials = [(operation, signal, None) for operation in SINGLE for signal in cheap]
        trials += [(operation, signal, select) for operation in SELECTED for signal in fresh for select in cheap
                   if select != signal]
        for operation, signal, select in trials:
            function = PATCHES[operation][3]
            names = [old_signal, source_name(patched, "patched", signal)]
            if select is not None:
                names.append(source_name(patched, "patched", select))
            rows = [row for row in itertools.product((0, 1), repeat=len(names))
                    if function(row[0], row[1], row[2] if len(row) > 2 else 0)]
            target = "patch:%d:%d" % (number, len(extra))
            extra.append((names, target, rows))
            candidates.setdefault(number, []).append((operation, signal, select, target))
    patch_literals = classes([("layout", layout), ("patched", patched)], functions, work, extra, "patches") \
        if extra else {}
    chosen = {}
    for number, ((inst, pin), net) in enumerate(changed):
        wanted = patch_literals.get("out:patched:" + net)
        best = None
        for operation, signal, select, target in candidates.get(number, []):
            if patch_literals["out:" + target] == wanted:
                price = 1 + edits.cost(signal) + (edits.cost(select) if select is not None else 0)
                if best is None or price < best[0]:
                    best = (price, operation, signal, select)
        if best is not None and best[0] < edits.cost(net):
            chosen[number] = best

    registers = []
    for name in added:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                edits.specs[net] = ["new", net]
    for name in added:
        master, pins = patched.cells[name]
        connections = [(pin, ["new", net] if directions[master][pin] == "OUTPUT" else edits.spec(net))
                       for pin, net in sorted(pins.items())]
        registers.append((name, master, connections))
    changed_specs = []
    for number, (key, net) in enumerate(changed):
        if number in chosen:
            _, operation, signal, select = chosen[number]
            old_literal = literals["out:layout:" + layout_sinks[key]]
            changed_specs.append((key, edits.patch(number, old_literal, operation, signal, select)))
        else:
            changed_specs.append((key, edits.spec(net)))

    def spelled(spec):
        if spec[0] != "new":
            return spec
        driver = patched.driver.get(spec[1])
        if driver is not None and driver[0] in edits.added:
            return ["new", layout_name(spec[1])]
        return ["new", new_name("net_" + spec[1])]

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco/cones.py from %s and %s.\n" % (args.layout, args.patched))
        out.write("set eco_removed {%s}\n" % " ".join(tcl(layout_name(name)) for name in removed))
        out.write("set eco_classes {\n")
        for literal, index in sorted(edits.class_index.items(), key=lambda item: item[1]):
            out.write("  %s\n" % tcl([str(index), [layout_name(net) for net in sorted(edits.by_literal[literal])]]))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in registers:
            out.write("  %s\n" % tcl([layout_name(name), master, [[pin, spelled(spec)] for pin, spec in connections]]))
        for inst, (master, connections) in sorted(edits.gates.items()):
            out.write("  %s\n" % tcl([new_name(inst), master, [[pin, spelled(spec)] for pin, spec in connections]]))
        out.write("}\nset eco_changed {\n")
        for (inst, pin), spec in changed_specs:
            if inst == "port":
                out.write("  %s\n" % tcl(["port", layout_name(pin), spelled(spec)]))
            else:
                out.write("  %s\n" % tcl([layout_name(inst), pin, spelled(spec)]))
        out.write("}\n")

    print("cones: %d sinks compared, %d changed on released cells, %d of them corrected by one gate"
          % (len(patched.sinks()), len(changed), len(chosen)))
    print("cones: %d registers added, %d removed, %d gates copied, %d functions of the layout reused"
          % (len(added), len(removed), len(edits.gates), len(edits.reused)))
    for (inst, pin), _ in changed:
        print("changed %s/%s" % (plain(inst), pin))
    for name in added:
        print("added %s" % plain(name))
    for name in removed:
        print("removed %s" % plain(name))


main()
