#!/usr/bin/env python3
"""Derives a metal-only logic patch from the routed netlist and a new synthesis.

    eco_patch.py ROUTED.v NEW.v LIBERTY SPARE_TYPES OUT.tsv

Both netlists are simulated on the same random values of their leaves
(ports, register outputs, macro outputs), with scan_en and test_mode at 0.
A register whose next state differs, or that only the new netlist has, is
changed. For each changed register the patch is looked for among small
forms built from the spare cell types (SPARE_TYPES, comma separated), whose
inputs are the register's old next-state net, the outputs of new registers
and any net of the routed netlist with the needed values. The smallest form
that matches on every random value is written, with every net of the routed
netlist that can serve each free input. A form found this way rests on the
random values, so every candidate net is then proved with an SMT solver
(z3) on the cones of both netlists down to their leaves, and a
counterexample joins the random values for the next round.
"""

import ast
import random
import re
import subprocess
import sys

WORD_BITS = 8192
MASK = (1 << WORD_BITS) - 1
CANDIDATES_KEPT = 8
TRIES = 12
ROUNDS = 8
ATTEMPTS = 40
FANOUT_LIMIT = 8
LOCAL_PAIRS = 60


def fail(message):
    print(f"eco_patch: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(path, wanted):
    """cell -> {output pin: python expression or None for sequential}"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            brace = text.find("{", index + 1)
            close = text.find("}", index + 1)
            if close < 0:
                fail(f"cell {name} is not closed in {path}")
            if 0 <= brace < close:
                depth += 1
                index = brace
            else:
                if depth == 0:
                    break
                depth -= 1
                index = close
        body = text[match.end():close]
        sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            if not direction or direction.group(1) != "output":
                continue
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
            if function is None or sequential or re.search(r"\bI?Q\b|int_|IQ", function.group(1)):
                outputs[pin.group(1)] = None
                continue
            expression = function.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            expression = re.sub(r"\b1\b", "MASK", expression)
            expression = re.sub(r"\b0\b", "0", expression)
            if re.search(r"[^A-Za-z0-9_&|^~() ]", expression):
                fail(f"function {function.group(1)} of {name}/{pin.group(1)} is not understood")
            outputs[pin.group(1)] = expression
        cells[name] = outputs
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if not width:
                ports[name] = direction
                continue
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);")
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return ports, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


class Netlist:
    def __init__(self, path, liberty, tag):
        self.tag = tag
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if master not in liberty:
                if not master.startswith("RM_"):
                    fail(f"{master} of {name} is not in the library")
                outputs = {pin: None for pin in pins if "DOUT" in pin}
            else:
                outputs = liberty[master]
            for pin, net in pins.items():
                if pin not in outputs:
                    continue
                bits = [clean(bit) for bit in net.strip("{}").split(",")] if net.startswith("{") else [net]
                for index, bit in enumerate(bits):
                    if bit in self.driver:
                        fail(f"net {bit} of {path} has two drivers")
                    self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}.{index}")
            if master in liberty and "Q" in liberty[master] and liberty[master]["Q"] is None and "D" in pins:
                self.registers[register_name(name)] = name
        self.liberty = liberty
        self.values = {}

    def leaf_key(self, net):
        if re.fullmatch(r"1'[bh]([01])", net):
            return None
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", self.tag, net)
        instance, pin = self.driver[net]
        master, _ = self.instances[instance]
        outputs = self.liberty.get(master)
        if outputs is None:
            return ("macro", instance, pin)
        if outputs.get(pin) is None:
            if register_name(instance) in self.registers and pin == "Q":
                return ("register", register_name(instance))
            return ("sequential", self.tag, instance, pin)
        return False

    def value(self, net, leaves):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'[bh]([01])", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key:
                self.values[current] = leaves(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            expression = self.liberty[master][pin]
            inputs = {}
            pending = []
            for name in set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}:
                if name not in pins:
                    fail(f"{instance} ({master}) has no connection on {name}")
                input_net = pins[name]
                if input_net in self.values:
                    inputs[name] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                if len(stack) > 1000000:
                    fail(f"a loop through {current}")
                continue
            inputs["MASK"] = MASK
            self.values[current] = eval(expression, {}, inputs) & MASK
            stack.pop()
        return self.values[net]


def next_state_net(netlist, instance):
    master, pins = netlist.instances[instance]
    if "D" not in pins:
        fail(f"register {instance} has no D connection")
    return pins["D"]


# cones as SMT terms over the leaves, for the solver
class Proof:
    def __init__(self):
        self.leaves = {}
        self.lines = []
        self.defined = {}

    def leaf(self, key):
        if key not in self.leaves:
            symbol = f"l{len(self.leaves)}"
            self.leaves[key] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.leaves[key]

    def term(self, node, symbols):
        if isinstance(node, ast.Expression):
            return self.term(node.body, symbols)
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {self.term(node.left, symbols)} {self.term(node.right, symbols)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {self.term(node.operand, symbols)})"
        if isinstance(node, ast.Name):
            return "true" if node.id == "MASK" else symbols[node.id]
        if isinstance(node, ast.Constant) and node.value == 0:
            return "false"
        fail(f"expression node {ast.dump(node)} is not handled")

    def net(self, netlist, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (netlist.tag, current) in self.defined:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'[bh]([01])", current)
            if constant:
                self.defined[(netlist.tag, current)] = "true" if constant.group(1) == "1" else "false"
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key:
                if key in (("port", "scan_en"), ("port", "test_mode")):
                    self.defined[(netlist.tag, current)] = "false"
                else:
                    self.defined[(netlist.tag, current)] = self.leaf(key)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            expression = netlist.liberty[master][pin]
            names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
            pending = [pins[name] for name in names if (netlist.tag, pins[name]) not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            symbols = {name: self.defined[(netlist.tag, pins[name])] for name in names}
            symbol = f"n{len(self.defined)}"
            body = self.term(ast.parse(expression.strip(), mode="eval"), symbols)
            self.lines.append(f"(define-fun {symbol} () Bool {body})")
            self.defined[(netlist.tag, current)] = symbol
            stack.pop()
        return self.defined[(netlist.tag, net)]


TWO_INPUT = ("sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nand2_1", "sg13g2_nor2_1")


def two_input(cell, first, second):
    if cell == "sg13g2_and2_1":
        return first & second
    if cell == "sg13g2_or2_1":
        return first | second
    if cell == "sg13g2_nand2_1":
        return ~(first & second) & MASK
    return ~(first | second) & MASK


GATE_TERMS = {
    "sg13g2_inv_1": "(not {A})",
    "sg13g2_buf_4": "{A}",
    "sg13g2_and2_1": "(and {A} {B})",
    "sg13g2_or2_1": "(or {A} {B})",
    "sg13g2_nand2_1": "(not (and {A} {B}))",
    "sg13g2_nor2_1": "(not (or {A} {B}))",
    "sg13g2_xor2_1": "(xor {A} {B})",
    "sg13g2_a21o_1": "(or (and {A1} {A2}) {B1})",
    "sg13g2_mux2_1": "(ite {S} {A1} {A0})",
}


def prove(routed, new, target_net, gates, result):
    """gates: [(cell, {pin: source})], sources are routed nets, '@register',
    '%index' of an earlier gate, or '0'; result is the source of the D pin"""
    proof = Proof()
    target = proof.net(new, target_net)
    outputs = []

    def source(item):
        if item == "0":
            return "false"
        if item.startswith("@"):
            return proof.leaf(("register", item[1:]))
        if item.startswith("%"):
            return outputs[int(item[1:])]
        return proof.net(routed, item)

    for cell, pins in gates:
        outputs.append(GATE_TERMS[cell].format(**{pin: source(item) for pin, item in pins.items()}))
    patch = source(result)
    symbols = " ".join(proof.leaves.values())
    text = "\n".join(proof.lines + [f"(assert (not (= {target} {patch})))", "(check-sat)",
                                    f"(get-value ({symbols}))" if symbols else ""])
    try:
        run = subprocess.run(["z3", "-in", "-T:120"], input=text, capture_output=True, text=True, timeout=180)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the solver did not run: {error}")
    answer = run.stdout.split("\n", 1)
    if answer[0].strip() == "unsat":
        return True, None
    if answer[0].strip() != "sat":
        fail(f"the solver gave no answer: {run.stdout.strip()[:200]} {run.stderr.strip()[:200]}")
    values = dict(re.findall(r"\((l\d+) (true|false)\)", answer[1]))
    example = {key: 1 if values.get(symbol) == "true" else 0 for key, symbol in proof.leaves.items()}
    return False, example


def main():
    global MASK
    if len(sys.argv) != 6:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    routed_path, new_path, liberty_path, spare_types, out_path = sys.argv[1:]
    spare_types = spare_types.split(",")
    for cell in spare_types:
        if cell not in GATE_TERMS and cell != "sg13g2_sdfrbpq_1":
            fail(f"spare type {cell} has no form")

    masters = set()
    for path in (routed_path, new_path):
        masters |= set(re.findall(r"\n\s*(sg13g2_\w+)\s+\S+\s*\(", open(path).read()))
    masters |= set(spare_types)
    liberty, missing = read_liberty(liberty_path, masters)
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    routed = Netlist(routed_path, liberty, "routed")
    new = Netlist(new_path, liberty, "new")
    generator = random.Random(20261224)
    examples = []

    # Five slices of the word give each leaf a 1 with a chance of 1/2, 1/8,
    # 7/8, 1/32 and 31/32, and counterexamples of the solver follow them.
    def simulate():
        global MASK
        bits = WORD_BITS + len(examples)
        MASK = (1 << bits) - 1
        slice_bits = WORD_BITS // 5
        slice_masks = [((1 << slice_bits) - 1) << (slice_bits * index) for index in range(5)]
        slice_masks[-1] |= ((1 << WORD_BITS) - 1) & ~sum(slice_masks)
        leaf_values = {("port", "scan_en"): 0, ("port", "test_mode"): 0}

        def biased(ands, ors):
            value = generator.getrandbits(WORD_BITS)
            for _ in range(ands):
                value &= generator.getrandbits(WORD_BITS)
            for _ in range(ors):
                value |= generator.getrandbits(WORD_BITS)
            return value

        def leaves(key):
            if key not in leaf_values:
                parts = (biased(0, 0), biased(2, 0), biased(0, 2), biased(4, 0), biased(0, 4))
                value = sum(part & mask for part, mask in zip(parts, slice_masks))
                for index, example in enumerate(examples):
                    bit = example.get(key, generator.getrandbits(1))
                    value |= bit << (WORD_BITS + index)
                leaf_values[key] = value
            return leaf_values[key]

        routed.values = {}
        new.values = {}
        return leaves

    leaves = simulate()

    # changed registers
    changed = []
    same = 0
    for name, instance in sorted(new.registers.items()):
        new_net = next_state_net(new, instance)
        if name not in routed.registers:
            changed.append((name, "new", None, new_net))
            continue
        old_net = next_state_net(routed, routed.registers[name])
        if routed.value(old_net, leaves) != new.value(new_net, leaves):
            changed.append((name, "changed", old_net, new_net))
        else:
            same += 1
    lost = [name for name in routed.registers if name not in new.registers and not name.startswith("spare_")]
    if lost:
        fail(f"registers of the routed netlist missing from the new one: {' '.join(sorted(lost)[:10])}")
    if not changed:
        fail("no register changed")
    print(f"eco_patch: {same} registers keep their next state on the random values, {len(changed)} changed")
    for name, kind, old_net, new_net in changed:
        print(f"eco_patch: register {name} {kind}")
    new_registers = [name for name, kind, _, _ in changed if kind == "new"]

    # nets that a patch may tap: not a clock, a spare or a tie, and below
    # the fanout limit
    loads = {}
    for instance, (master, pins) in routed.instances.items():
        outputs = routed.liberty.get(master, {})
        for pin, net in pins.items():
            if pin not in outputs and not net.startswith("{"):
                loads[net] = loads.get(net, 0) + 1
    tappable = []
    for net, (instance, pin) in routed.driver.items():
        master, _ = routed.instances[instance]
        if instance.startswith("spare_") or "clknet" in net or master.startswith(("sg13g2_tie", "sg13g2_slgcp")):
            continue
        if master.startswith(("sg13g2_sdfrbpq", "sg13g2_dfrbpq")) and register_name(instance) not in routed.registers:
            continue
        if loads.get(net, 0) >= FANOUT_LIMIT:
            continue
        tappable.append(net)
    for port, direction in routed.ports.items():
        if direction == "input" and port not in ("scan_en", "test_mode") and "clk" not in port:
            tappable.append(port)

    # nets of the routed netlist that carry the value of a net in the new
    # netlist's cone of the register
    def cone_nets(new_net, pool):
        index = {}
        for net, value in pool.items():
            if not net.startswith("@") and net != "0":
                index.setdefault(value, []).append(net)
        found = []
        seen = set()
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new.value(net, leaves)
            for match in index.get(value, [])[:2]:
                if match not in found:
                    found.append(match)
            if new.leaf_key(net) is not False or net not in new.driver:
                continue
            instance, pin = new.driver[net]
            master, pins = new.instances[instance]
            expression = new.liberty[master][pin]
            for input_name in set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}:
                stack.append(pins[input_name])
            if len(seen) > 5000:
                break
        distinct = {}
        for net in found:
            distinct.setdefault(pool[net], net)
        return list(distinct.values())[:LOCAL_PAIRS] + [net for net in pool if net.startswith("@")]

    current_pool = [{}]
    new_net_of = [None]

    # nets with the same values as those found, buffered copies among them
    def expand(found, pool):
        values = {pool[net] for net in found}
        more = [net for net, value in pool.items() if value in values and net not in found]
        return list(found) + more[:CANDIDATES_KEPT * 4]

    def pool_of(net):
        return current_pool[0][net]

    def forms_for(name, kind, old_net, new_net, pool, level):
        target = new.value(new_net, leaves)
        fixed = {f"@{other}": leaves(("register", other)) for other in new_registers}
        if old_net is not None:
            fixed[old_net] = routed.value(old_net, leaves)

        def scan(required, care):
            return [net for net, value in pool.items() if not (value ^ required) & care]

        forms = []
        if level == 0:
            wire = scan(target, MASK)
            if wire:
                forms.append((0, [], wire))
            return forms
        if level == 1:
            new_net_of[0] = new_net
            return forms_one(target, fixed, scan)
        if "sg13g2_mux2_1" in spare_types:
            forms_select(new_net, target, fixed, scan, pool, level, forms)
        if level == 2 and "sg13g2_inv_1" in spare_types:
            forms_inverted(target, fixed, scan, forms)
        return forms

    def forms_one(target, fixed, scan):
        forms = []
        for fixed_net, fixed_value in fixed.items():
            for cell, invert, combine in (("sg13g2_and2_1", False, "and"), ("sg13g2_or2_1", False, "or"),
                                          ("sg13g2_nand2_1", True, "and"), ("sg13g2_nor2_1", True, "or"),
                                          ("sg13g2_xor2_1", False, "xor")):
                if cell not in spare_types:
                    continue
                wanted = (~target & MASK) if invert else target
                if combine == "and":
                    found = [] if wanted & ~fixed_value & MASK else scan(wanted, fixed_value)
                elif combine == "or":
                    found = [] if fixed_value & ~wanted & MASK else scan(wanted, ~fixed_value & MASK)
                else:
                    found = scan(wanted ^ fixed_value, MASK)
                if found:
                    forms.append((1, [(cell, {"A": fixed_net, "B": "?"})], found))
        for first, first_value in fixed.items():
            for second, second_value in fixed.items():
                if first == second:
                    continue
                if "sg13g2_a21o_1" in spare_types and not first_value & ~target & MASK \
                        and not (~first_value & ~second_value & target) & MASK:
                    found = scan(target, ~first_value & second_value & MASK)
                    if found:
                        forms.append((1, [("sg13g2_a21o_1", {"A1": "?", "A2": second, "B1": first})], found))
                if "sg13g2_mux2_1" in spare_types:
                    if not (~second_value & (first_value ^ target)) & MASK:
                        found = scan(target, second_value)
                        if found:
                            forms.append((1, [("sg13g2_mux2_1", {"A0": first, "A1": "?", "S": second})], found))
                    if not (second_value & (first_value ^ target)) & MASK:
                        found = scan(target, ~second_value & MASK)
                        if found:
                            forms.append((1, [("sg13g2_mux2_1", {"A0": "?", "A1": first, "S": second})], found))
        if "sg13g2_mux2_1" in spare_types:
            near = cone_nets(new_net_of[0], current_pool[0])
            for held, held_value in fixed.items():
                differs = (held_value ^ target) & MASK
                if not differs:
                    continue
                data = [net for net in near if not (pool_of(net) ^ target) & differs]
                selects = [net for net in near if not differs & ~pool_of(net)]
                for select in (selects if data else []):
                    found = [net for net in data if not (pool_of(net) ^ target) & pool_of(select)]
                    if found:
                        forms.append((1, [("sg13g2_mux2_1", {"A0": held, "A1": "?", "S": select})], found))
        return forms

    # a mux2 that keeps a fixed value unless its select, built by one or two
    # gates from nets of the new cone, is high
    def forms_select(new_net, target, fixed, scan, pool, level, forms):
        if True:
            near = cone_nets(new_net, pool)
            for held, held_value in fixed.items():
                differs = (held_value ^ target) & MASK
                if not differs:
                    continue
                data = [net for net in near if not (pool[net] ^ target) & differs]
                if not data:
                    continue
                pairs = []
                for index, one in enumerate(near):
                    for other in near[index + 1:]:
                        for cell in TWO_INPUT:
                            if cell in spare_types:
                                pairs.append(((cell, {"A": one, "B": other}), two_input(cell, pool[one], pool[other])))
                seen_selects = set()
                if level == 2:
                    for gate, select_value in pairs:
                        if differs & ~select_value or select_value in seen_selects:
                            continue
                        seen_selects.add(select_value)
                        found = [net for net in data if not (pool[net] ^ target) & select_value]
                        if found:
                            forms.append((2, [gate, ("sg13g2_mux2_1", {"A0": held, "A1": "?", "S": "%0"})], found))
                    continue
                for gate, first_value in pairs:
                    for third in near:
                        if third in gate[1].values():
                            continue
                        for cell in TWO_INPUT:
                            if cell not in spare_types:
                                continue
                            select_value = two_input(cell, first_value, pool[third])
                            if differs & ~select_value or select_value in seen_selects:
                                continue
                            seen_selects.add(select_value)
                            found = [net for net in data if not (pool[net] ^ target) & select_value]
                            if found:
                                forms.append((3, [gate, (cell, {"A": "%0", "B": third}),
                                                  ("sg13g2_mux2_1", {"A0": held, "A1": "?", "S": "%1"})], found))
    def forms_inverted(target, fixed, scan, forms):
        if True:
            for fixed_net, fixed_value in fixed.items():
                inverted = ~fixed_value & MASK
                for cell, combine in (("sg13g2_and2_1", "and"), ("sg13g2_or2_1", "or")):
                    if combine == "and" and target & ~inverted & MASK:
                        continue
                    if combine == "or" and inverted & ~target & MASK:
                        continue
                    found = scan(target, inverted if combine == "and" else ~inverted & MASK)
                    if found:
                        forms.append((2, [("sg13g2_inv_1", {"A": fixed_net}), (cell, {"A": "%0", "B": "?"})], found))

    lines = []
    gate_count = 0
    for name, kind, old_net, new_net in changed:
        chosen = None
        tried = set()
        for level, round_index in [(level, index) for level in range(4) for index in range(ROUNDS)]:
            if chosen:
                break
            if round_index == 0 or len(examples) > known:
                leaves = simulate()
            elif round_index > 0:
                continue
            pool = {net: routed.value(net, leaves) for net in tappable}
            pool = {net: value for net, value in pool.items() if value not in (0, MASK)}
            pool["0"] = 0
            for other in new_registers:
                pool[f"@{other}"] = leaves(("register", other))
            current_pool[0] = pool
            known = len(examples)
            forms = forms_for(name, kind, old_net, new_net, pool, level)
            attempts = 0
            for cost, gates, found in forms:
                if attempts >= ATTEMPTS:
                    break
                found = sorted(expand(found, pool), key=lambda net: (net != "0", net))
                proved = []
                for net in found[:TRIES]:
                    attempts += 1
                    filled = [(cell, {pin: net if item == "?" else item for pin, item in pins.items()})
                              for cell, pins in gates]
                    key = (cost, repr(filled))
                    if key in tried:
                        continue
                    tried.add(key)
                    result = f"%{len(filled) - 1}" if filled else net
                    holds, example = prove(routed, new, new_net, filled, result)
                    if holds:
                        proved.append(net)
                        if len(proved) == CANDIDATES_KEPT:
                            break
                    else:
                        examples.append(example)
                if proved:
                    chosen = (cost, gates, proved)
                    break
            if not chosen:
                print(f"eco_patch: {name}: {level} gates, round {round_index + 1}: {len(forms)} forms, none proved, "
                      f"{len(examples)} counterexamples", flush=True)
        if not chosen:
            fail(f"no patch of one or two spare gates was proved for {name}")
        cost, gates, proved = chosen
        print(f"eco_patch: register {name}: {cost} gates {' '.join(cell for cell, _ in gates) or 'none'}, "
              f"proved with {len(proved)} tapped nets")

        lines.append(f"register\t{name}\t{kind}\t{routed.registers.get(name, '-')}\t{old_net or '-'}")
        names = []
        for cell, pins in gates:
            gate_count += 1
            names.append(f"g{gate_count}")
            connections = []
            for pin, item in pins.items():
                if item == "?":
                    item = "{" + "|".join(proved) + "}"
                elif item.startswith("%"):
                    item = "%" + names[int(item[1:])]
                connections.append(f"{pin}={item}")
            lines.append(f"gate\t{names[-1]}\t{cell}\t{' '.join(connections)}\t{name}")
        source = "%" + names[-1] if names else "{" + "|".join(proved) + "}"
        lines.append(f"connect\t{name}\tD\t{source}\t-")
        if kind == "new":
            master, pins = new.instances[new.registers[name]]
            reset = pins.get("RESET_B")
            resets = [net for net in tappable if routed.value(net, leaves) == new.value(reset, leaves)]
            proved_resets = []
            for net in resets[:TRIES]:
                holds, _ = prove(routed, new, reset, [], net)
                if holds:
                    proved_resets.append(net)
            if not proved_resets:
                fail(f"no net of the routed netlist carries the reset of {name}")
            lines.append(f"flop\t{name}\t{master}\tclock={pins.get('CLK', '-')}\treset={{{'|'.join(proved_resets)}}}")

    print(f"eco_patch: {len(examples)} counterexamples of the solver joined the random values")
    with open(out_path, "w") as channel:
        channel.write("# written by scripts/eco_patch.py\n")
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
