"""Logic patch from a routed netlist to a new synthesized one: python3 flow/eco_cones.py ROUTED.v NEW.v PATCH

Registers, clock gates, macros and ports carry the same names in both netlists, gates and nets do not, and
synthesis of the new RTL rebuilds far more than the change. So every net is compared by function over those
fixed points: random words propose equal nets and a solver (z3) proves each pair, from the fixed points on. A
register, macro or port input whose function changed is a changed endpoint. Behind it, the new netlist's gates
are copied until each input reaches a routed net that is proved equal (or opposite, through an inverter). Where
feeding a few routed nets from new ones mends every changed endpoint with fewer cells, that is taken instead.
PATCH is a Tcl file that the layout's ECO stage reads; routed nets in it are named by their driver's instance
and pin.
"""
import collections
import glob
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
# fixed points: their outputs start a cone and their data inputs end one
FIXED = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
# inputs that the clock tree and the scan chains own
SKIPPED_PINS = {"CLK", "SE", "SI", "clk"}
SKIPPED_PORTS = re.compile(r"^scan_")
WIDTH = 4096
CANDIDATES = 4
# the solver's effort by its own count of steps, so that the patch repeats exactly; time limits only guard
QUERY_STEPS = 1000000
EXAMPLE_STEPS = 60000000
QUERY_MS = 2000
EXAMPLE_MS = 60000
BUDGET_S = 900
ROUNDS = 6
SOLVER = "z3"

Instance = collections.namedtuple("Instance", "name master pins")


def read_functions():
    """Output functions and input pins of the kit's cells, from the slow corner's Liberty."""
    cells = {}
    paths = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_[RL]VT_SS_nldm_*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = parse_function(match.group(1))
    return cells


def parse_function(text):
    """Liberty function to a tree of ('and'|'or'|'xor', a, b), ('not', a), ('pin', name), ('const', 0|1)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()'&|]", text)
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
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            operator = take() if peek() in ("*", "&", "^") else "*"
            node = ("xor" if operator == "^" else "and", node, primary())
        return node

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    return expression()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def formula(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {formula(node[1], names)})"
    return f"({kind} {formula(node[1], names)} {formula(node[2], names)})"


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs, instances = [], [], []
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = unescape(name)
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (inputs if kind == "input" else outputs).extend(bits)
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not cell or cell.group(1) in ("module", "wire", "assign", "input", "output"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            if net.startswith("{"):
                # a bus pin: its bits from the most significant down
                bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net.strip())
        instances.append(Instance(unescape(cell.group(2)), cell.group(1), pins))
    return inputs, outputs, instances


def family(master):
    # size and threshold voltage leave the function as it is
    match = re.match(r"^(.+?)x\w+_ASAP7_75t_\w$", master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, path, cells, prefix):
        self.prefix = prefix
        self.inputs, self.outputs, instances = read_netlist(path)
        self.input_set = set(self.inputs)
        self.instances = {inst.name: inst for inst in instances}
        self.cells = cells
        self.driver = {}
        for inst in instances:
            outputs = self.output_pins(inst)
            for pin, net in inst.pins.items():
                if pin in outputs:
                    self.driver[net] = (inst.name, pin)
        self.keys = {}
        self.values = {}
        self.supports = {}

    def output_pins(self, inst):
        cell = self.cells.get(inst.master)
        if cell is None:
            if not FIXED.match(inst.master):
                raise SystemExit(f"no function for {inst.master} ({inst.name})")
            return {pin for pin in inst.pins if re.match(r"^(rd_out|Q|QN|GCLK)", pin)}
        return set(cell["outputs"]) | ({"QN", "Q", "GCLK"} & set(inst.pins))

    def fixed(self, name):
        return bool(FIXED.match(self.instances[name].master))

    def inputs_of(self, name):
        inst = self.instances[name]
        return [(pin, inst.pins[pin]) for pin in sorted(inst.pins) if pin not in self.output_pins(inst)]

    def kind(self, net):
        """port, fixed, constant, gate or open."""
        if net in self.input_set:
            return "port"
        if net not in self.driver:
            return "open"
        name, _ = self.driver[net]
        if self.fixed(name):
            return "fixed"
        return "gate"

    def order(self, nets, stop=lambda net: False):
        """The nets and their fan-in, drivers before readers; a net for which stop is true ends the walk."""
        done, result = set(), []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded or self.kind(net) != "gate" or stop(net):
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                for _, source in self.inputs_of(self.driver[net][0]):
                    if source not in done:
                        stack.append((source, False))
        return result

    def leaf(self, net):
        if self.kind(net) == "port":
            return "port:" + net
        if self.kind(net) == "fixed":
            return "fixed:%s/%s" % self.driver[net]
        return "open:" + net

    def compute(self, nets, leaf_values, leaf_bits, mask):
        """Key, simulated word and fixed points (as bits of a word) of each net."""
        for net in self.order(nets):
            if net in self.values:
                continue
            if self.kind(net) != "gate":
                self.keys[net] = self.leaf(net)
                self.values[net] = leaf_values(self.keys[net])
                self.supports[net] = leaf_bits(self.keys[net])
                continue
            name, pin = self.driver[net]
            inst = self.instances[name]
            inputs = self.inputs_of(name)
            function = self.cells[inst.master]["outputs"][pin]
            self.values[net] = evaluate(function, {p: self.values[n] for p, n in inputs}, mask)
            self.supports[net] = 0
            for _, source in inputs:
                self.supports[net] |= self.supports[source]
            if family(inst.master) == "BUF":
                self.keys[net] = self.keys[inputs[0][1]]
            else:
                text = family(inst.master) + "." + pin + "(" + ",".join(f"{p}={self.keys[n]}" for p, n in inputs) + ")"
                self.keys[net] = "gate:" + hashlib.sha1(text.encode()).hexdigest()

    def endpoints(self):
        """Data inputs of fixed cells and output ports, each with the net that reaches it."""
        points = {}
        for name, inst in self.instances.items():
            if not self.fixed(name):
                continue
            for pin, net in self.inputs_of(name):
                if pin not in SKIPPED_PINS:
                    points[(name, pin)] = net
        for port in self.outputs:
            if not SKIPPED_PORTS.match(port):
                points[("port", port)] = port
        return points


class Solver:
    """Proves nets equal, over the fixed points that both netlists share. A new net that is proved equal to a
    routed one takes that net's name in later formulas, so that each proof stays small, as in SAT sweeping."""

    def __init__(self, routed, new, seconds):
        self.process = subprocess.Popen([SOLVER, "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.routed, self.new = routed, new
        self.defined = set()
        self.leaves = {}
        self.aliases = {}
        self.queries = 0
        self.timeouts = 0
        self.deadline = time.time() + seconds
        self.limit(QUERY_MS)

    def limit(self, milliseconds):
        steps = EXAMPLE_STEPS if milliseconds == EXAMPLE_MS else QUERY_STEPS
        self.send(f"(set-option :timeout {milliseconds})(set-option :rlimit {steps})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def symbol(self, netlist, net):
        if netlist is self.new and net in self.aliases:
            target, opposite = self.aliases[net]
            symbol = self.symbol(self.routed, target)
            return f"(not {symbol})" if opposite else symbol
        kind = netlist.kind(net)
        if kind in ("port", "fixed"):
            name = netlist.leaf(net)
        else:
            name = netlist.prefix + ":" + net
        return "|" + name.replace("|", "_").replace("\\", "_") + "|"

    def define(self, netlist, net):
        if netlist is self.new:
            items = netlist.order([net], lambda item: item in self.aliases or self.symbol(netlist, item) in self.defined)
        else:
            items = netlist.order([net], lambda item: self.symbol(netlist, item) in self.defined)
        for item in items:
            if netlist is self.new and item in self.aliases:
                self.define(self.routed, self.aliases[item][0])
                continue
            symbol = self.symbol(netlist, item)
            if symbol in self.defined:
                continue
            self.defined.add(symbol)
            if netlist.kind(item) != "gate":
                self.send(f"(declare-const {symbol} Bool)")
                if netlist.kind(item) != "open":
                    self.leaves[symbol] = netlist.leaf(item)
                continue
            name, pin = netlist.driver[item]
            inst = netlist.instances[name]
            names = {}
            for input_pin, source in netlist.inputs_of(name):
                if netlist is self.new and source in self.aliases:
                    self.define(self.routed, self.aliases[source][0])
                names[input_pin] = self.symbol(netlist, source)
            body = formula(netlist.cells[inst.master]["outputs"][pin], names)
            self.send(f"(define-fun {symbol} () Bool {body})")

    def check(self, first, second, opposite=False, milliseconds=QUERY_MS):
        """True where the two formulas are proved equal (or opposite), false where not, none out of time."""
        if time.time() > self.deadline:
            return None
        relation = "=" if opposite else "xor"
        if milliseconds != QUERY_MS:
            self.limit(milliseconds)
        self.send(f"(push 1)(assert ({relation} {first} {second}))(check-sat)(pop 1)")
        if milliseconds != QUERY_MS:
            self.limit(QUERY_MS)
        self.process.stdin.flush()
        self.queries += 1
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise SystemExit(f"solver: {answer}")
        self.timeouts += answer == "unknown"
        # true for proved, false for disproved, none for out of time
        return {"unsat": True, "sat": False}.get(answer)

    def counterexamples(self, first, second, count, generator):
        """Values of the fixed points under which the two formulas differ, each from a random partial start."""
        found = []
        symbols = sorted(self.leaves)
        self.limit(EXAMPLE_MS)
        for round in range(count):
            fixed = [f"{'' if generator.random() < 0.5 else 'not '}{symbol}" for symbol in symbols
                     if round and generator.random() < 0.02]
            start = " ".join(f"({item})" if item.startswith("not") else item for item in fixed)
            self.send(f"(push 1)(assert (xor {first} {second}))(assert (and true {start}))(check-sat)")
            self.process.stdin.flush()
            answer = self.process.stdout.readline().strip()
            if answer != "sat":
                self.send("(pop 1)")
                if not round:
                    print(f"no counterexample: {answer}", file=sys.stderr)
                    break
                continue
            self.send(f"(get-value ({' '.join(symbols)}))(pop 1)")
            self.process.stdin.flush()
            text = ""
            while text.count("(") != text.count(")") or not text:
                text += self.process.stdout.readline()
            found.append({self.leaves[symbol]: value == "true"
                          for symbol, value in re.findall(r"\((\|[^|]*\|) (true|false)\)", text)})
        self.limit(QUERY_MS)
        return found

    def equal(self, new_net, routed_net, opposite=False, milliseconds=QUERY_MS):
        self.define(self.new, new_net)
        self.define(self.routed, routed_net)
        return self.check(self.symbol(self.new, new_net), self.symbol(self.routed, routed_net), opposite,
                          milliseconds)

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def substitute(routed, new, solver, routed_points, new_points, changed, extend, generator):
    """Routed nets to feed from new nets, and the changed endpoints that they leave."""
    order = routed.order(list(routed.driver) + routed.inputs)
    position = {net: index for index, net in enumerate(order)}
    loads = collections.defaultdict(list)
    for name, inst in routed.instances.items():
        if routed.fixed(name):
            continue
        for pin, net in routed.inputs_of(name):
            loads[net].append(name)
    driven = collections.defaultdict(list)
    for net, (name, _) in routed.driver.items():
        driven[name].append(net)

    def fanout(net):
        seen, stack = {net}, [net]
        while stack:
            for name in loads[stack.pop()]:
                for output in driven[name]:
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        return sorted(seen, key=position.get)

    def simulate(values, substitution, mask):
        overlay = {}
        for net in fanout(next(iter(substitution))):
            if net in substitution:
                target, opposite = substitution[net]
                overlay[net] = ~new.values[target] & mask if opposite else new.values[target]
                continue
            name, pin = routed.driver[net]
            inst = routed.instances[name]
            inputs = {p: overlay.get(n, values.get(n)) for p, n in routed.inputs_of(name)}
            overlay[net] = evaluate(routed.cells[inst.master]["outputs"][pin], inputs, mask)
        return overlay

    points = [point for point in new_points if point in routed_points]

    def wrong(values):
        """Endpoint bits that differ, by endpoint."""
        result = {}
        for point in points:
            difference = values.get(routed_points[point]) ^ new.values[new_points[point]]
            if difference:
                result[point] = bin(difference).count("1")
        return result

    def better(trial, current):
        return sum(trial.values()) < sum(current.values()) and all(
            count <= current.get(point, 0) for point, count in trial.items())

    # new nets that no routed net equals, behind the changed endpoints, from the fixed points on
    unmatched, stack = set(), [new_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in unmatched or net in solver.aliases or new.kind(net) != "gate":
            continue
        unmatched.add(net)
        stack.extend(source for _, source in new.inputs_of(new.driver[net][0]))
    by_support = collections.defaultdict(list)
    for net in order:
        if routed.kind(net) == "gate":
            by_support[routed.supports[net]].append(net)

    for round in range(ROUNDS):
        mask, width = extend([])
        values = dict(routed.values)
        current = wrong(values)
        print(f"round {round}: {len(current)} endpoints differ in simulation, {len(unmatched)} new nets to place",
              file=sys.stderr)
        substitutions = {}
        for net in new.order(list(unmatched)):
            if net not in unmatched or not current:
                continue
            value = new.values[net]
            ranked = []
            for candidate in by_support.get(new.supports[net], []):
                if candidate in substitutions:
                    continue
                distance = bin(routed.values[candidate] ^ value).count("1")
                ranked.append((distance, candidate, False))
                ranked.append((width - distance, candidate, True))
            for distance, candidate, opposite in sorted(ranked)[:3]:
                if distance > width // 8:
                    break
                overlay = simulate(values, {candidate: (net, opposite)}, mask)
                trial = wrong({**values, **overlay})
                if better(trial, current):
                    substitutions[candidate] = (net, opposite)
                    values.update(overlay)
                    current = trial
                    break
        if not substitutions:
            return {}, changed

        # every endpoint behind the fed nets is proved against the new netlist; one that breaks gives
        # counterexamples for the next round
        patched = set()
        for net in substitutions:
            patched.update(fanout(net))

        def symbol(net):
            if net in substitutions:
                target, opposite = substitutions[net]
                solver.define(new, target)
                text = solver.symbol(new, target)
                return f"(not {text})" if opposite else text
            if net not in patched:
                solver.define(routed, net)
                return solver.symbol(routed, net)
            return f"|p{round}:" + net.replace("|", "_").replace("\\", "_") + "|"

        for net in sorted(patched - set(substitutions), key=position.get):
            name, pin = routed.driver[net]
            inst = routed.instances[name]
            names = {p: symbol(n) for p, n in routed.inputs_of(name)}
            solver.send(f"(define-fun {symbol(net)} () Bool "
                        f"{formula(routed.cells[inst.master]['outputs'][pin], names)})")
        left, broken = [], None
        for point in points:
            routed_net = routed_points[point]
            if routed_net not in patched and point not in changed:
                continue
            solver.define(new, new_points[point])
            if solver.check(solver.symbol(new, new_points[point]), symbol(routed_net), False, EXAMPLE_MS):
                continue
            if point not in changed:
                broken = point
                break
            left.append(point)
        if broken is None:
            return substitutions, sorted(left)
        print(f"feeding {len(substitutions)} nets breaks {'/'.join(broken)}", file=sys.stderr)
        extend(solver.counterexamples(solver.symbol(new, new_points[broken]), symbol(routed_points[broken]), 16,
                                      generator))
    return {}, changed


def quote(item):
    return "{" + item + "}"


def main():
    routed_path, new_path, patch_path = sys.argv[1:4]
    cells = read_functions()
    routed = Netlist(routed_path, cells, "r")
    new = Netlist(new_path, cells, "n")
    mask = (1 << WIDTH) - 1
    generator = random.Random(1)
    leaf_words = {}

    # words of even bits, and sparse and dense ones, under which wide compares of two words come true too
    segment = WIDTH // 8

    def biased(count, dense):
        word = generator.getrandbits(segment)
        for _ in range(count - 1):
            other = generator.getrandbits(segment)
            word = word | other if dense else word & other
        return word

    def leaf_values(key):
        if key not in leaf_words:
            word = 0
            for count, dense in ((1, False), (1, False), (3, False), (3, True), (5, False), (5, True), (7, False),
                                 (7, True)):
                word = (word << segment) | biased(count, dense)
            leaf_words[key] = word
        return leaf_words[key]

    leaf_indexes = {}

    def leaf_bits(key):
        return 1 << leaf_indexes.setdefault(key, len(leaf_indexes))

    routed_points = routed.endpoints()
    new_points = new.endpoints()
    missing = sorted(point for point in new_points if point not in routed_points and point[0] in routed.instances)
    new_fixed = sorted(name for name in new.instances if new.fixed(name) and name not in routed.instances)
    # the layout splits clock gates, whose copies the new netlist lacks
    dropped = sorted(name for name in routed.instances if routed.fixed(name) and name not in new.instances
                     and not routed.instances[name].master.startswith("ICG"))
    if missing or dropped:
        raise SystemExit(f"fixed cells differ: {missing[:3]} {dropped[:3]}")
    width = [WIDTH]

    def extend(examples):
        """Adds counterexamples to the words of the fixed points and simulates again."""
        if examples:
            for key in leaf_words:
                for example in examples:
                    leaf_words[key] = (leaf_words[key] << 1) | int(example.get(key, generator.random() < 0.5))
            width[0] += len(examples)
            for netlist in (routed, new):
                netlist.values.clear()
                netlist.compute(list(set(netlist.driver) | netlist.input_set), leaf_values, leaf_bits,
                                (1 << width[0]) - 1)
        return (1 << width[0]) - 1, width[0]

    routed.compute(list(set(routed.driver) | routed.input_set), leaf_values, leaf_bits, mask)
    new.compute(list(set(new.driver) | new.input_set), leaf_values, leaf_bits, mask)
    solver = Solver(routed, new, BUDGET_S)

    # routed nets by simulated word and fixed points, for the proposals
    by_value = collections.defaultdict(list)
    by_key = {}
    for net in list(routed.driver) + routed.inputs:
        if routed.kind(net) == "open":
            continue
        by_value[(routed.values[net], routed.supports[net])].append(net)
        by_key.setdefault(routed.keys[net], net)

    # new nets behind endpoints that differ in form, from the fixed points on
    differing = [point for point, net in new_points.items()
                 if point[0] in new_fixed or routed.keys[routed_points[point]] != new.keys[net]]
    order = new.order([new_points[point] for point in differing])
    started = time.time()
    for count, net in enumerate(order):
        if count % 1000 == 0:
            print(f"{count} of {len(order)} nets, {len(solver.aliases)} proved, {solver.queries} proofs "
                  f"({solver.timeouts} out of time), "
                  f"{time.time() - started:.0f} s", file=sys.stderr, flush=True)
        if new.kind(net) in ("port", "fixed"):
            if not (new.kind(net) == "fixed" and new.driver[net][0] in new_fixed):
                solver.aliases[net] = (by_key[new.keys[net]], False)
            continue
        if new.keys[net] in by_key:
            solver.aliases[net] = (by_key[new.keys[net]], False)
            continue
        value, support = new.values[net], new.supports[net]
        for opposite, candidates in ((False, by_value.get((value, support), [])),
                                     (True, by_value.get((~value & mask, support), []))):
            for candidate in candidates[:CANDIDATES]:
                answer = solver.equal(net, candidate, opposite)
                if answer:
                    solver.aliases[net] = (candidate, opposite)
                if answer is not False:
                    break
            if net in solver.aliases:
                break

    # endpoints whose function changed
    changed = []
    for point in sorted(differing):
        net = new_points[point]
        if point[0] in new_fixed:
            changed.append(point)
            continue
        routed_net = routed_points[point]
        if solver.aliases.get(net) == (routed_net, False):
            continue
        # an endpoint that the solver can't settle counts as changed
        if routed.values[routed_net] != new.values[net] or not solver.equal(net, routed_net, False, EXAMPLE_MS):
            changed.append(point)

    # the change often sits in a few nets that both netlists have (a decoded class, say), while synthesis rebuilt
    # the logic behind them; feeding such a routed net from its new counterpart then mends every endpoint behind it
    substitutions = {}
    all_changed = changed
    if changed:
        # random words seldom show a change that needs, say, equal tags; the solver's counterexamples do, and
        # they are added to every fixed point's word
        examples = []
        for point in changed:
            if point[0] in new_fixed:
                continue
            solver.define(new, new_points[point])
            solver.define(routed, routed_points[point])
            examples += solver.counterexamples(solver.symbol(new, new_points[point]),
                                               solver.symbol(routed, routed_points[point]), 32, generator)
        extend(examples)
        substitutions, changed = substitute(routed, new, solver, routed_points, new_points, changed, extend,
                                            generator)
    mask, _ = extend([])

    def routed_reference(net):
        if routed.kind(net) == "port":
            return ["port", net]
        return ["base"] + list(routed.driver[net])

    def new_name(net):
        return "eco_" + re.sub(r"\W", "_", net).strip("_")

    # copies of new gates behind the changed endpoints, back to proved routed nets
    def copy(points, fed):
        references = {}
        gates, inverters = [], {}
        stack = [new_points[point] for point in points] + [target for target, _ in fed.values()]
        for name in new_fixed:
            stack.extend(source for pin, source in new.inputs_of(name) if pin not in SKIPPED_PINS)
        while stack:
            net = stack.pop()
            if net in references:
                continue
            if net in solver.aliases:
                target, opposite = solver.aliases[net]
                if not opposite:
                    references[net] = routed_reference(target)
                    continue
                reference = routed_reference(target)
                inverters.setdefault(tuple(reference), (new_name(net), reference))
                references[net] = ["net", inverters[tuple(reference)][0]]
                continue
            if new.kind(net) == "fixed":
                references[net] = ["new"] + list(new.driver[net])
                continue
            if new.kind(net) != "gate":
                raise SystemExit(f"no routed net for {net}")
            value = new.values[net]
            if value in (0, mask):
                solver.define(new, net)
                if solver.check(solver.symbol(new, net), "true" if value else "false"):
                    references[net] = ["const", "1" if value else "0"]
                    continue
            references[net] = ["net", new_name(net)]
            name, _ = new.driver[net]
            gates.append(name)
            stack.extend(source for _, source in new.inputs_of(name))
        for target, opposite in fed.values():
            if opposite:
                reference = references[target]
                inverters.setdefault(tuple(reference), (new_name(target) + "_not", reference))
        return references, gates, inverters

    # the fed nets stand only where they save cells
    references, gates, inverters = copy(all_changed, {})
    if substitutions:
        fed = copy(changed, substitutions)
        if len(fed[1]) + len(fed[2]) < len(gates) + len(inverters):
            references, gates, inverters = fed
        else:
            substitutions, changed = {}, all_changed

    moves = []
    for routed_net, (target, opposite) in substitutions.items():
        reference = references[target]
        if opposite:
            reference = ["net", inverters[tuple(reference)][0]]
        moves.append((routed_reference(routed_net), reference))
    solver.close()

    clock_loads = collections.defaultdict(list)
    for name, inst in new.instances.items():
        if new.fixed(name) and "CLK" in inst.pins:
            clock_loads[inst.pins["CLK"]].append((name, inst))

    def reference_text(reference):
        return "{" + " ".join(quote(part) for part in reference) + "}"

    with open(patch_path, "w") as patch:
        patch.write(f"# {len(changed)} changed endpoints, {len(moves)} routed nets with new drivers, {len(gates)} gates "
                    f"and {len(inverters)} inverters to add, {solver.queries} proofs\n")
        patch.write("set eco_gates {\n")
        for name in gates:
            inst = new.instances[name]
            pins = []
            for pin, net in sorted(inst.pins.items()):
                if pin in new.output_pins(inst):
                    # an output that only unchanged logic reads stays open
                    reference = references[net] if references.get(net, ["open"])[0] == "net" else ["open"]
                else:
                    reference = references[net]
                pins.append(f"{pin} {reference_text(reference)}")
            patch.write(f"  {{{quote(new_name(name))} {inst.master} {{{' '.join(pins)}}}}}\n")
        for name, reference in inverters.values():
            output = reference_text(["net", name])
            patch.write(f"  {{{quote(name + '_inv')} INVx1_ASAP7_75t_R {{A {reference_text(reference)} Y {output}}}}}\n")
        patch.write("}\nset eco_moves {\n")
        for source, target in moves:
            patch.write(f"  {{{reference_text(source)} {reference_text(target)}}}\n")
        patch.write("}\nset eco_endpoints {\n")
        for point in changed:
            if point[0] in new_fixed:
                continue
            patch.write(f"  {{{quote(point[0])} {quote(point[1])} {reference_text(references[new_points[point]])}}}\n")
        patch.write("}\nset eco_registers {\n")
        for name in new_fixed:
            inst = new.instances[name]
            pins = " ".join(f"{pin} {reference_text(references[net])}" for pin, net in new.inputs_of(name)
                            if pin not in SKIPPED_PINS)
            # registers on the same clock net, whose leaf and chain the new one may join
            siblings = " ".join(quote(other) for other, _ in clock_loads.get(inst.pins.get("CLK"), [])
                                if other != name and other in routed.instances)
            patch.write(f"  {{{quote(name)} {inst.master} {{{pins}}} {{{siblings}}}}}\n")
        patch.write("}\n")
    print(f"endpoints differing in form {len(differing)}, changed {len(changed)} after {len(moves)} routed nets "
          f"take new drivers; gates {len(gates)}, "
          f"inverters {len(inverters)}, new registers {len(new_fixed)}; proofs {solver.queries}")
    for point in changed[:10]:
        print("changed", "/".join(point))


if __name__ == "__main__":
    main()
