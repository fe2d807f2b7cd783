import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="connections of the 1.0 synthesized netlist")
parser.add_argument("--new", required=True, help="connections of the patched synthesized netlist")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--patterns", type=int, default=1024)
parser.add_argument("--solver", default="z3")
parser.add_argument("--proof-limit", type=int, default=400, help="largest cone, in gates, that is proved and not only simulated")
parser.add_argument("--query-ms", type=int, default=2000)
parser.add_argument("--jobs", type=int, default=8)
args = parser.parse_args()

WIDTH = args.patterns
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco_cones: FAIL: {message}")


# CELL FUNCTIONS
# Combinational cells get the function of each output pin from Liberty. A
# cell with any output that depends on inner state, or with no function at
# all (flops, clock gates, SRAMs), is a leaf of the cones.
def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced Liberty group")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        position = 0
        cell_pattern = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
        while True:
            match = cell_pattern.search(text, position)
            if not match:
                break
            end = group_end(text, match.end() - 1)
            body = text[match.end():end]
            position = end
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():group_end(body, pin.end() - 1)]
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                while re.search(r"\{[^{}]*\}", top):
                    top = re.sub(r"\{[^{}]*\}", "", top)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[match.group(1)] = pins
    return functions


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*+^&|'])")


def parse(expression):
    tokens = TOKEN.findall(expression)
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
            node = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "pin":
                    _, inst, master, pin, direction, net = fields
                    self.masters[inst] = master
                    self.pins[inst][pin] = (direction, net)
                    if direction == "out":
                        self.driver[net] = ("cell", inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "in":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("", name))
                else:
                    fail(f"{path}: unparsed line {line.strip()}")


functions = read_functions(args.liberty)
trees = {}


def cell_kind(master):
    if master not in functions:
        return "leaf"
    outputs = [(pin, function) for pin, (direction, function) in functions[master].items() if direction == "output"]
    if not outputs:
        return "leaf"
    inputs = {pin for pin, (direction, _) in functions[master].items() if direction == "input"}
    for pin, function in outputs:
        if function is None:
            return "leaf"
        tree = parse(function)
        trees[(master, pin)] = tree
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        if not names <= inputs:
            return "leaf"
    return "gate"


kinds = {}


def kind_of(master):
    if master not in kinds:
        kinds[master] = cell_kind(master)
    return kinds[master]


old = Netlist(args.old)
new = Netlist(args.new)

# RANDOM SIMULATION
# Every leaf output gets one random word, shared by both netlists through its
# instance and pin name, and every input port likewise. Registers keep their
# names and polarity in both netlists, so an unchanged register computes the
# same next state from the same words.
seed = random.Random(1)
leaf_words = {}


def leaf_word(key):
    if key not in leaf_words:
        leaf_words[key] = seed.getrandbits(WIDTH)
    return leaf_words[key]


def simulate(netlist):
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                values[current] = leaf_word(("port", source[1]))
                stack.pop()
                continue
            _, inst, pin = source
            master = netlist.masters[inst]
            if kind_of(master) == "leaf":
                values[current] = leaf_word((inst, pin))
                stack.pop()
                continue
            inputs = {name: net_name for name, (direction, net_name) in netlist.pins[inst].items() if direction == "in"}
            missing = [net_name for net_name in inputs.values() if net_name not in values]
            if missing:
                stack.extend(missing)
                continue
            tree = trees[(master, pin)]
            pin_values = {name: values[net_name] for name, net_name in inputs.items()}
            for name, (direction, _) in functions[master].items():
                if direction == "input" and name not in pin_values:
                    pin_values[name] = 0
            values[current] = evaluate(tree, pin_values)
            stack.pop()
        return values[net]

    return value


old_value = simulate(old)
new_value = simulate(new)

# CLOCK ROOTS
# A clock pin is compared by the clock gate or port that it comes from,
# through buffers and inverters.
def clock_root(netlist, net):
    seen = 0
    while seen < 64:
        source = netlist.driver.get(net)
        if source is None:
            return ("none", net)
        if source[0] == "port":
            return ("port", source[1])
        _, inst, pin = source
        master = netlist.masters[inst]
        inputs = [net_name for direction, net_name in netlist.pins[inst].values() if direction == "in"]
        if kind_of(master) == "leaf" or len(inputs) != 1:
            return ("cell", inst, pin)
        net = inputs[0]
        seen += 1
    return ("loop", net)


# CHANGED REGISTERS
# A leaf of the patched netlist is changed when it is new, or when one of its
# inputs computes another function or clock than in 1.0.
CLOCK_PINS = {"CLK"}
changed = []
report = []
for inst in sorted(new.masters):
    master = new.masters[inst]
    if kind_of(master) != "leaf":
        continue
    if inst not in old.masters:
        changed.append((inst, "new", sorted(p for p, (d, _) in new.pins[inst].items() if d == "in")))
        continue
    if re.sub(r"x\d+\w*$", "", old.masters[inst]) != re.sub(r"x\d+\w*$", "", master):
        fail(f"{inst} is {old.masters[inst]} in 1.0 and {master} in the patched netlist")
    pins = []
    for pin, (direction, net) in new.pins[inst].items():
        if direction != "in":
            continue
        old_pin = old.pins[inst].get(pin)
        if old_pin is None:
            fail(f"{inst}/{pin} is connected only in the patched netlist")
        if pin in CLOCK_PINS:
            if clock_root(new, net) != clock_root(old, old_pin[1]):
                fail(f"{inst}/{pin}: the clock changed, which this ECO does not handle")
            continue
        if new_value(net) != old_value(old_pin[1]):
            pins.append(pin)
    if pins:
        changed.append((inst, "changed", sorted(pins)))

for inst in old.masters:
    if kind_of(old.masters[inst]) == "leaf" and inst not in new.masters:
        fail(f"{inst} of 1.0 is gone from the patched netlist, which this ECO does not handle")
for name, (direction, net) in new.ports.items():
    if name not in old.ports:
        fail(f"port {name} is new")
    if direction == "out" and new_value(net) != old_value(old.ports[name][1]):
        fail(f"output {name} computes another function, which this ECO does not handle")

# PROOF OF THE EQUAL ONES
# Random words rarely hit a sparse function, such as an address decode, so
# every pin that simulated equal and whose cones are small is proved equal by
# the solver. Larger cones are datapaths, which random words do exercise.
# The sign-off equivalence check proves the whole result in the end.
import subprocess


def cone_gates(netlist, net, limit):
    """Gate outputs of the cone of net, inputs before outputs, or None above limit."""
    order = []
    state = {}
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            state[current] = 2
            order.append(current)
            if len(order) > limit:
                return None
            continue
        if current in state:
            continue
        source = netlist.driver.get(current)
        if source is None or source[0] == "port":
            continue
        _, inst, pin = source
        if kind_of(netlist.masters[inst]) == "leaf":
            continue
        state[current] = 1
        stack.append((current, True))
        for direction, net_name in netlist.pins[inst].values():
            if direction == "in" and net_name not in state:
                stack.append((net_name, False))
    return order


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt(tree[1], names)} {smt(tree[2], names)})"


leaf_symbols = {}


def leaf_symbol(key):
    if key not in leaf_symbols:
        leaf_symbols[key] = f"leaf_{len(leaf_symbols)}"
    return leaf_symbols[key]


def net_term(netlist, prefix, net):
    source = netlist.driver.get(net)
    if source is None:
        return "false"
    if source[0] == "port":
        return leaf_symbol(("port", source[1]))
    _, inst, pin = source
    if kind_of(netlist.masters[inst]) == "leaf":
        return leaf_symbol((inst, pin))
    return f"{prefix}_{abs(hash(net))}"


def cone_definitions(netlist, prefix, gates):
    lines = []
    for net in gates:
        _, inst, pin = netlist.driver[net]
        master = netlist.masters[inst]
        names = {name: net_term(netlist, prefix, net_name)
                 for name, (direction, net_name) in netlist.pins[inst].items() if direction == "in"}
        for name, (direction, _) in functions[master].items():
            if direction == "input" and name not in names:
                names[name] = "false"
        lines.append(f"(define-fun {prefix}_{abs(hash(net))} () Bool {smt(trees[(master, pin)], names)})")
    return lines


# Cones built alike from the same leaves are equal without the solver.
import hashlib


def structure(netlist):
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                memo[current] = "none"
                stack.pop()
                continue
            if source[0] == "port":
                memo[current] = "port:" + source[1]
                stack.pop()
                continue
            _, inst, pin = source
            master = netlist.masters[inst]
            if kind_of(master) == "leaf":
                memo[current] = f"leaf:{inst}:{pin}"
                stack.pop()
                continue
            inputs = sorted((name, net_name) for name, (direction, net_name) in netlist.pins[inst].items() if direction == "in")
            missing = [net_name for _, net_name in inputs if net_name not in memo]
            if missing:
                stack.extend(missing)
                continue
            family = re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", master)
            if family.startswith("BUF") and len(inputs) == 1:
                memo[current] = memo[inputs[0][1]]
            else:
                text = family + ":" + pin + "(" + ",".join(f"{name}={memo[net_name]}" for name, net_name in inputs) + ")"
                memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return signature


old_structure = structure(old)
new_structure = structure(new)
structural = 0

queries = []
unproved = []
for inst in sorted(new.masters):
    if kind_of(new.masters[inst]) != "leaf" or inst not in old.masters:
        continue
    if any(inst == name for name, reason, _ in changed):
        continue
    for pin, (direction, net) in new.pins[inst].items():
        if direction != "in" or pin in CLOCK_PINS:
            continue
        old_net = old.pins[inst][pin][1]
        if old_structure(old_net) == new_structure(net):
            structural += 1
            continue
        new_gates = cone_gates(new, net, args.proof_limit)
        old_gates = cone_gates(old, old_net, args.proof_limit)
        if new_gates is None or old_gates is None:
            unproved.append(f"{inst}/{pin}")
            continue
        body = cone_definitions(old, "o", old_gates) + cone_definitions(new, "n", new_gates)
        queries.append((inst, pin, body, net_term(old, "o", old_net), net_term(new, "n", net)))

# The queries go to several solver processes, each with a time limit per
# query. A query that times out stays unproved and is reported.
def run_solver(chunk, path):
    lines = ["(set-option :timeout %d)" % args.query_ms]
    lines += [f"(declare-const {symbol} Bool)" for symbol in leaf_symbols.values()]
    for inst, pin, body, old_term, new_term in chunk:
        lines.append("(push 1)")
        lines.extend(body)
        lines.append(f"(assert (xor {old_term} {new_term}))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return subprocess.Popen([args.solver, "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)


chunks = [queries[index::args.jobs] for index in range(args.jobs)]
processes = [run_solver(chunk, f"{args.plan}.{index}.smt2") for index, chunk in enumerate(chunks)]
answers = [None] * len(queries)
for index, process in enumerate(processes):
    output, errors = process.communicate()
    words = output.split()
    if len(words) != len(chunks[index]) or any(word not in ("sat", "unsat", "unknown") for word in words):
        fail(f"solver {index} gave {len(words)} answers to {len(chunks[index])} queries: {errors.strip()[:300]} {output[:300]}")
    for position, word in enumerate(words):
        answers[index + position * args.jobs] = word
proved_changed = defaultdict(list)
for (inst, pin, _, _, _), answer in zip(queries, answers):
    if answer == "sat":
        proved_changed[inst].append(pin)
for inst, pins in proved_changed.items():
    changed.append((inst, "changed", sorted(pins)))
changed.sort(key=lambda item: (item[1] != "new", item[0]))
report.append(f"pins equal by structure: {structural}")
report.append(f"pins proved equal by the solver: {answers.count('unsat')}")
report.append(f"pins found changed by the solver after equal simulation: {answers.count('sat')}")
report.append(f"pins left unproved by the solver within {args.query_ms} ms: {answers.count('unknown')}")
report.append(f"pins with cones over {args.proof_limit} gates, compared by simulation only: {len(unproved)}")

# NEW CONES
# The fan-in cone of every changed pin is copied from the patched netlist back
# to its leaves: register outputs, ports and tie cells. Gates keep their
# master and get new names, because gate names of two syntheses don't match.
plan = []
net_keys = {}
gate_names = {}


def module_of(inst):
    return inst.rsplit("/", 1)[0] + "/" if "/" in inst else ""


def net_key(net):
    if net in net_keys:
        return net_keys[net]
    source = new.driver.get(net)
    if source is None:
        fail(f"net {net} of the patched netlist has no driver")
    if source[0] == "port":
        key = f"port:{source[1]}"
    else:
        _, inst, pin = source
        if kind_of(new.masters[inst]) == "leaf" and inst in old.masters:
            key = f"pin:{inst}:{pin}"
        else:
            key = f"new:eco_net_{len(net_keys)}"
            plan.append(("net", key[4:]))
    net_keys[net] = key
    return key


def copy_cone(net):
    stack = [net]
    while stack:
        current = stack.pop()
        key = net_key(current)
        if not key.startswith("new:"):
            continue
        _, inst, pin = new.driver[current]
        if inst in gate_names or kind_of(new.masters[inst]) == "leaf":
            continue
        name = f"{module_of(inst)}eco_cell_{len(gate_names)}"
        gate_names[inst] = name
        plan.append(("gate", name, new.masters[inst]))
        for pin_name, (direction, net_name) in sorted(new.pins[inst].items()):
            plan.append(("connect", name, pin_name, net_key(net_name)))
            if direction == "in":
                stack.append(net_name)


for inst, reason, pins in changed:
    if reason == "new":
        plan.append(("flop", inst, new.masters[inst]))
for inst, reason, pins in changed:
    for pin in pins:
        direction, net = new.pins[inst][pin]
        if reason == "new" and pin in CLOCK_PINS:
            root = clock_root(new, net)
            if root[0] != "port":
                fail(f"{inst}/{pin} is clocked from {root}, and new flops must hang on a clock port's tree")
            plan.append(("clock", inst, pin, root[1]))
            continue
        copy_cone(net)
        plan.append(("rewire" if reason == "changed" else "connect", inst, pin, net_key(net)))
    if reason == "new":
        for pin, (direction, net) in new.pins[inst].items():
            if direction == "out":
                plan.append(("connect", inst, pin, net_key(net)))

# OUTPUT
with open(args.plan, "w") as handle:
    handle.write("# generated by flow/eco_cones.py from the two synthesized netlists\n")
    for row in plan:
        handle.write("\t".join(row) + "\n")

new_flops = [inst for inst, reason, _ in changed if reason == "new"]
changed_flops = [inst for inst, reason, _ in changed if reason == "changed"]
report.append(f"patterns simulated: {WIDTH}")
report.append(f"new registers: {len(new_flops)}")
report.append(f"changed registers: {len(changed_flops)}")
report.append(f"gates copied from the patched netlist: {len(gate_names)}")
report.append("")
for inst, reason, pins in changed:
    report.append(f"{reason:8} {inst} {' '.join(pins)}")
with open(args.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report[:5]))
