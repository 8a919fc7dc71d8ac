import gzip
import hashlib
import random
import re
import sys

PATTERN_BITS = 16384

# LIBERTY
# Every cell gets the function of each output pin. The outputs of flops,
# latches, clock gates and macros are state outputs, which the comparison
# takes as free signals named after their cell.


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "clocks": [], "state": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["state"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                if re.match(r"\s*clock\s*:\s*true", line) and pin:
                    cell["clocks"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("const", int(token)))
        if token not in inputs:
            raise KeyError(token)
        return postfix(("pin", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST
# A flat netlist of cell instances with named connections only, as
# synthesis and the layout tool write it.


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = unescape(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    insts = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", pins):
            value = pin.group(2)
            if value is None:
                continue
            if value.startswith("{"):
                bits = [unescape(bit) for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = bit
            else:
                connections[pin.group(1)] = unescape(value)
        insts[unescape(name)] = (master, connections)
    return ports, insts


def pin_base(pin):
    return pin.split("[")[0]


def register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, cells):
        self.ports, self.insts = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.state = set()
        for name, (master, connections) in self.insts.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f"{path}: no Liberty model of {master}")
            for pin, net in connections.items():
                if pin_base(pin) in cell["outputs"]:
                    self.driver[net] = (name, pin)
            if cell["state"] or any(
                    function is None or not self.combinational(cell, function)
                    for function in cell["outputs"].values()):
                self.state.add(name)
        self.trees = {}
        self.supports = {}

    @staticmethod
    def combinational(cell, function):
        try:
            compile_function(function, cell["inputs"])
            return True
        except (KeyError, ValueError, IndexError):
            return False

    def source(self, net):
        # The name of a signal that the comparison takes as free: a port, or
        # a state output under its register's name.
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        inst, pin = driver
        if inst in self.state:
            return ("state", register_name(inst), pin)
        return None

    def inputs(self, inst):
        master, connections = self.insts[inst]
        return [connections[pin] for pin in self.cells[master]["inputs"] if connections.get(pin) is not None]

    def support(self, net):
        # The free signals that a net depends on, for a second test of a
        # match between two netlists beside the simulated values.
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            free = self.source(current)
            if free is not None:
                self.supports[current] = frozenset() if free[0] == "constant" else frozenset([free])
                stack.pop()
                continue
            inputs = self.inputs(self.driver[current][0])
            missing = [name for name in inputs if name not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[name] for name in inputs))
            stack.pop()
        return self.supports[net]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            cell = self.cells[master]
            self.trees[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return self.trees[key]

    def simulate(self):
        # Each net gets a signature, its values under PATTERN_BITS random
        # settings of the free signals. A free signal's values are seeded by
        # its name, so that every netlist draws the same ones.
        mask = (1 << PATTERN_BITS) - 1
        values = {}
        for net in list(self.ports) + list(self.driver):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                free = self.source(current)
                if free is not None and free[0] == "constant":
                    values[current] = mask if current == "1'b1" else 0
                    stack.pop()
                    continue
                if free is not None:
                    seed = hashlib.sha256(repr(free).encode()).digest()
                    values[current] = random.Random(seed).getrandbits(PATTERN_BITS)
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                master, connections = self.insts[inst]
                missing = [connections[name] for name in self.cells[master]["inputs"]
                           if connections.get(name) is not None and connections[name] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {name: values.get(connections.get(name), 0) for name in self.cells[master]["inputs"]}
                values[current] = evaluate(self.tree(master, pin), inputs, mask)
                stack.pop()
        self.values = values

    def endpoints(self):
        # Input pins of state cells and macros, and output ports, each with
        # the signature of the signal that reaches it.
        points = {}
        for name in self.state:
            master, connections = self.insts[name]
            inputs = self.cells[master]["inputs"]
            for pin, net in connections.items():
                if pin_base(pin) in inputs:
                    points[("pin", register_name(name), pin)] = (net, self.values.get(net))
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = (port, self.values.get(port))
        return points


# SPARE TYPES
# The patch is built on the spare cells of the base, so each gate's function
# must be a spare type. A gate of another function is rebuilt from the
# spare AND, OR, XOR and inverter types, out of its Liberty function.


def cell_function(master):
    match = re.match(r"^([A-Z0-9]+)x(p?[0-9][0-9p]*)_ASAP7_75t_", master)
    if not match:
        sys.exit(f"eco: no function for {master}")
    return "SDFH" if match.group(1) == "DFFHQN" else match.group(1)


def spare_functions(path):
    text = open(path).read()
    functions = set()
    for body in re.findall(r"set \w+_set \{([^}]*)\}", text):
        functions.update(cell_function(f"{name}_ASAP7_75t_R") for name in body.split()[0::2])
    if not functions:
        sys.exit(f"eco: no spare sets in {path}")
    return functions


DECOMPOSE = {
    "and": {2: ("AND2x2_ASAP7_75t_R", "AB"), 3: ("AND3x1_ASAP7_75t_R", "ABC"),
            4: ("AND4x1_ASAP7_75t_R", "ABCD"), 5: ("AND5x1_ASAP7_75t_R", "ABCDE")},
    "or": {2: ("OR2x2_ASAP7_75t_R", "AB"), 3: ("OR3x1_ASAP7_75t_R", "ABC"),
           5: ("OR5x1_ASAP7_75t_R", "ABCDE")},
}


# The kit writes AO and OA functions as sums of products, which a product of
# sums such as OA33 would spread over nine AND gates and two OR5. Their pin
# groups are taken from the name instead: OA33 is the AND of two OR3.
def grouped_tree(master, inputs):
    match = re.match(r"(AO|OA)(\d+)x", master)
    if not match:
        return None
    outer, inner = ("or", "and") if match.group(1) == "AO" else ("and", "or")
    groups = []
    for letter, size in zip("ABCDE", match.group(2)):
        pins = [letter] if size == "1" else [f"{letter}{index}" for index in range(1, int(size) + 1)]
        if any(pin not in inputs for pin in pins):
            return None
        node = ("pin", pins[0])
        for pin in pins[1:]:
            node = (inner, node, ("pin", pin))
        groups.append(node)
    if sorted(pin for group in groups for pin in flatten_pins(group)) != sorted(inputs):
        return None
    tree = groups[0]
    for group in groups[1:]:
        tree = (outer, tree, group)
    return tree


def same_function(first, second, inputs):
    names = sorted(inputs)
    rows = 1 << len(names)
    mask = (1 << rows) - 1
    values = {}
    for bit, name in enumerate(names):
        values[name] = sum(1 << row for row in range(rows) if row >> bit & 1)
    return evaluate(first, values, mask) == evaluate(second, values, mask)


def flatten_pins(tree):
    if tree[0] == "pin":
        return [tree[1]]
    return [pin for node in tree[1:] for pin in flatten_pins(node)]


def flatten(tree, kind):
    if tree[0] == kind:
        return flatten(tree[1], kind) + flatten(tree[2], kind)
    return [tree]


# PATCH
# Each changed register input gets the logic of the new netlist. A signal
# that the routed base already carries is taken from there, and so is every
# port and register output; anything else is a copy of the new netlist's
# gate. The patch names the base's nets, never its gates. Copied gates and
# their nets are renamed with a revb prefix, which no base name has.


def tcl_word(text):
    return "{" + text + "}"


def new_name(name, taken):
    unit, _, local = name.rpartition(".")
    renamed = f"{unit}.revb{local}" if unit else f"revb{local}"
    while renamed in taken:
        renamed += "_"
    taken.add(renamed)
    return renamed


class Patch:
    def __init__(self, revised, layout, new_registers, spares):
        self.spares = spares
        self.decomposed = []
        self.revised = revised
        self.layout = layout
        self.new_registers = set(new_registers)
        self.candidates = {}
        for net, signature in layout.values.items():
            ones = bin(signature).count("1")
            if ones < 16 or ones > PATTERN_BITS - 16:
                continue
            self.candidates.setdefault(signature, []).append(net)
        self.inst_names = set(layout.insts)
        self.net_names = set(layout.values) | set(layout.ports)
        self.renamed = {}
        self.resolved = {}
        self.cells = []
        self.factored = []

    def new_net(self, net):
        if net not in self.renamed:
            self.renamed[net] = new_name(net, self.net_names)
        return "new " + self.renamed[net]

    def factor(self, net, layout_inst, pin):
        # A register whose new next state is its old one gated by a signal
        # that the base already carries takes one gate on its old input net,
        # and an inverter where the signal is inverted, rather than a copy
        # of its whole new cone.
        mask = (1 << PATTERN_BITS) - 1
        old_net = self.layout.insts[layout_inst][1].get(pin)
        old = self.layout.values.get(old_net)
        new = self.revised.values.get(net)
        if old is None or new is None or old == new:
            return None
        seen = {net}
        frontier = [net]
        for _ in range(6):
            following = []
            for current in frontier:
                driver = self.revised.driver.get(current)
                if driver is None or driver[0] in self.revised.state:
                    continue
                for name in self.revised.inputs(driver[0]):
                    if name not in seen:
                        seen.add(name)
                        following.append(name)
            frontier = following
        support = self.revised.support(net)
        for candidate in sorted(seen - {net}):
            found = self.existing(candidate)
            signal = self.revised.values.get(candidate)
            if found is None or signal is None:
                continue
            if support != self.layout.support(old_net) | self.revised.support(candidate):
                continue
            for kind, inverted in (("and", False), ("and", True), ("or", False), ("or", True)):
                other = (~signal & mask) if inverted else signal
                if new != ((old & other) if kind == "and" else (old | other)):
                    continue
                reference = self.resolve(candidate)
                if inverted:
                    inverter = new_name(f"{layout_inst}_gate_inv", self.inst_names)
                    inverted_net = self.new_net(f"{layout_inst}_gate_inv_y")
                    self.cells.append((inverter, "INVx1_ASAP7_75t_R", {"A": reference, "Y": inverted_net}))
                    reference = inverted_net
                master = "AND2x2_ASAP7_75t_R" if kind == "and" else "OR2x2_ASAP7_75t_R"
                gate = new_name(f"{layout_inst}_gate", self.inst_names)
                output = self.new_net(f"{layout_inst}_gate_y")
                self.cells.append((gate, master, {"A": "net " + tcl_word(old_net), "B": reference, "Y": output}))
                self.factored.append((layout_inst, pin, kind, inverted))
                return output
        return None

    def layout_rank(self, net):
        # Ports are read behind their buffers, and a signal is taken where it
        # is made rather than behind a buffer or delay cell.
        driver = self.layout.driver.get(net)
        buffered = False
        if driver is not None and driver[0] not in self.layout.state:
            master = self.layout.insts[driver[0]][0]
            buffered = re.match(r"(BUF|HB)", master) is not None
        return (net in self.layout.ports, buffered, net)

    def existing(self, net):
        # Every equal net of the base is listed after the best one, so that
        # the layout can take the copy nearest to each new gate.
        signature = self.revised.values.get(net)
        found = [candidate for candidate in self.candidates.get(signature, [])
                 if self.layout.support(candidate) == self.revised.support(net)]
        return sorted(found, key=self.layout_rank) if found else None

    def resolve(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            free = self.revised.source(current)
            if free is not None and free[0] == "state" and free[1] in self.new_registers:
                self.resolved[current] = self.new_net(current)
                stack.pop()
                continue
            found = self.existing(current)
            if found is not None:
                self.resolved[current] = "net " + " ".join(tcl_word(name) for name in found)
                stack.pop()
                continue
            if free is not None:
                sys.exit(f"eco: {free} has no net in the routed base")
            inst = self.revised.driver[current][0]
            missing = [name for name in self.revised.inputs(inst) if name not in self.resolved]
            if missing:
                stack.extend(missing)
                continue
            master, connections = self.revised.insts[inst]
            pins = {}
            for pin, pin_net in connections.items():
                if pin_base(pin) in self.revised.cells[master]["inputs"]:
                    pins[pin] = self.resolved[pin_net]
                else:
                    pins[pin] = self.new_net(pin_net)
                    self.resolved[pin_net] = pins[pin]
            if cell_function(master) in self.spares:
                self.cells.append((new_name(inst, self.inst_names), master, pins))
            else:
                self.decompose(inst, master, pins)
            stack.pop()
        return self.resolved[net]

    def decompose(self, inst, master, pins):
        outputs = self.revised.cells[master]["outputs"]
        if len(outputs) != 1:
            sys.exit(f"eco: {inst} ({master}) has no spare type and {len(outputs)} outputs")
        (output, function), = outputs.items()
        inputs = self.revised.cells[master]["inputs"]
        tree = compile_function(function, inputs)
        grouped = grouped_tree(master, inputs)
        if grouped and same_function(grouped, tree, inputs):
            tree = grouped
        made = []

        def gate(master_name, connections):
            name = new_name(f"{inst}_{len(made)}", self.inst_names)
            net = self.new_net(f"{inst}_{len(made)}_y")
            connections["Y"] = net
            self.cells.append((name, master_name, connections))
            made.append(master_name)
            return net

        def build(node):
            kind = node[0]
            if kind == "pin":
                return pins[node[1]]
            if kind == "not":
                return gate("INVx1_ASAP7_75t_R", {"A": build(node[1])})
            if kind == "xor":
                return gate("XOR2x1_ASAP7_75t_R", {"A": build(node[1]), "B": build(node[2])})
            if kind in ("and", "or"):
                terms = [build(term) for term in flatten(node, kind)]
                while len(terms) > 1:
                    width = max(size for size in DECOMPOSE[kind] if size <= len(terms))
                    if kind == "or" and len(terms) == 4:
                        width = 5
                        terms.append(terms[-1])
                    master_name, letters = DECOMPOSE[kind][width]
                    net = gate(master_name, dict(zip(letters, terms[:width])))
                    terms = [net] + terms[width:]
                return terms[0]
            sys.exit(f"eco: {inst} ({master}) has a constant in its function")

        result = build(tree)
        last_name, last_master, last_pins = self.cells[-1]
        if not made or last_pins["Y"] != result:
            sys.exit(f"eco: {inst} ({master}) did not decompose into spare gates")
        last_pins["Y"] = pins[output]
        self.decomposed.append((inst, master, made))


def write_pins(pins):
    return " ".join(f"{pin} {tcl_word(reference)}" for pin, reference in sorted(pins.items()))


def main():
    base_path, revised_path, layout_path, patch_path, spares_path = sys.argv[1:6]
    spares = spare_functions(spares_path)
    cells = read_liberty(sys.argv[6:])
    designs = []
    for path in (base_path, revised_path, layout_path):
        design = Design(path, cells)
        design.simulate()
        designs.append(design)
    base, revised, layout = designs

    # CHANGED REGISTERS
    base_points = base.endpoints()
    revised_points = revised.endpoints()
    base_registers = {register_name(name) for name in base.state}
    revised_registers = {register_name(name): name for name in revised.state}
    layout_registers = {register_name(name): name for name in layout.state}
    new_registers = sorted(set(revised_registers) - base_registers)
    gone = sorted(base_registers - set(revised_registers)) + sorted(set(base_points) - set(revised_points))
    if gone:
        sys.exit(f"eco: registers or ports left the design: {gone}")
    changed = [point for point, (net, signature) in sorted(revised_points.items())
               if point not in base_points or base_points[point][1] != signature]
    for point in changed:
        if point[0] == "port":
            sys.exit(f"eco: output port {point[1]} changed; only register inputs are patched")

    # CONES
    patch = Patch(revised, layout, new_registers, spares)
    registers = []
    for register in new_registers:
        master, connections = revised.insts[revised_registers[register]]
        pins = {}
        for pin, net in connections.items():
            if pin_base(pin) in cells[master]["outputs"]:
                pins[pin] = patch.new_net(net)
            elif pin in cells[master]["clocks"]:
                free = revised.source(net)
                if free is None or free[0] != "port":
                    sys.exit(f"eco: {register} is clocked by {net}, which is not a clock port")
                pins[pin] = "clock " + free[1]
        registers.append((revised_registers[register], master, pins))
    loads = []
    for point in changed:
        _, register, pin = point
        if register in new_registers:
            inst = revised_registers[register]
            if pin in cells[revised.insts[inst][0]]["clocks"]:
                continue
        elif register in layout_registers:
            inst = layout_registers[register]
            factored = patch.factor(revised_points[point][0], inst, pin)
            if factored is not None:
                loads.append((inst, pin, factored))
                continue
        else:
            sys.exit(f"eco: {register} is not in the routed base")
        loads.append((inst, pin, patch.resolve(revised_points[point][0])))

    with open(patch_path, "w") as out:
        out.write("set eco_registers {\n")
        for inst, master, pins in registers:
            out.write(f"  {{{tcl_word(inst)} {master} {{{write_pins(pins)}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for inst, master, pins in patch.cells:
            out.write(f"  {{{tcl_word(inst)} {master} {{{write_pins(pins)}}}}}\n")
        out.write("}\nset eco_loads {\n")
        for inst, pin, reference in loads:
            out.write(f"  {{{tcl_word(inst)} {pin} {tcl_word(reference)}}}\n")
        out.write("}\n")

    taken = {reference.split()[1] for _, _, pins in patch.cells for reference in pins.values()
             if reference.startswith("net ")}
    taken |= {reference.split()[1] for _, _, reference in loads if reference.startswith("net ")}
    print(f"eco: {len(base_registers)} registers in the base netlist, {len(revised_registers)} in the new one")
    print(f"eco: new registers: {' '.join(new_registers) or 'none'}")
    print(f"eco: {len(changed)} register inputs changed:")
    for point in changed:
        print(f"eco:   {point[1]}/{point[2]}")
    for inst, pin, kind, inverted in patch.factored:
        print(f"eco: {inst}/{pin} keeps its old input behind one {kind.upper()}{' with an inverted signal' if inverted else ''}")
    for inst, master, made in patch.decomposed:
        print(f"eco: {inst} ({master}) has no spare type and becomes {' '.join(made)}")
    print(f"eco: {len(patch.cells)} gates copied from the new netlist, reading {len(taken)} nets of the base")


if __name__ == "__main__":
    main()
