import hashlib
import re
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}


class LogicError(Exception):
    pass


# LIBERTY FUNCTIONS
def read_functions(path):
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = FUNCTION.match(line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    if not functions:
        raise LogicError(f"no cell function in {path}")
    return functions


# A Liberty function becomes a Python expression on integers of WIDTH bits, one bit a pattern.
# Precedence from loose to tight: + and |, then * & and juxtaposition, then ^, then ! and '.
def compile_function(text):
    tokens = []
    for word, mark in TOKEN.findall(text):
        if word or mark.strip():
            tokens.append(word or mark)
    position = 0
    inputs = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise LogicError(f"unbalanced function '{text}'")
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in inputs:
                inputs.append(token)
            value = f"v{inputs.index(token)}"
        else:
            raise LogicError(f"cannot read function '{text}' at '{token}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    body = either()
    if position != len(tokens):
        raise LogicError(f"cannot read function '{text}'")
    arguments = ", ".join(f"v{index}" for index in range(len(inputs)))
    return inputs, eval(f"lambda {arguments}: ({body}) & MASK", {"MASK": MASK})


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# Patterns come in blocks with a leaf at 1 with probability 1/2, 1/4, 3/4, 1/16, 15/16, 1/128 and
# 127/128, so that wide comparisons and counters at zero or full are also exercised.
BLOCKS = ((1, False), (1, False), (2, False), (2, True), (4, False), (4, True), (7, False), (7, True))
BLOCK = WIDTH // len(BLOCKS)


def leaf_value(name):
    words = hashlib.shake_128(name.encode()).digest(BLOCK // 8 * sum(terms for terms, _ in BLOCKS))
    value = 0
    offset = 0
    for index, (terms, either) in enumerate(BLOCKS):
        block = (1 << BLOCK) - 1 if not either else 0
        for _ in range(terms):
            word = int.from_bytes(words[offset:offset + BLOCK // 8], "little")
            offset += BLOCK // 8
            block = (block | word) if either else (block & word)
        value |= block << (index * BLOCK)
    return value


def looks_constant(value):
    return value == 0 or value == MASK


# NETLIST
# A netlist read from a database block: every signal net with its driver and loads, every cell
# by kind. Leaves are named so that the same register, port, macro pin or clock gate gets the
# same name in every netlist: registers by their name without Yosys's cell-type suffix.
class Netlist:
    def __init__(self, block, functions):
        self.block = block
        self.master = {}
        self.kind = {}
        self.pins = {}
        self.outputs = {}
        self.location = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.register_of = {}
        self.compiled = {}
        self.signature_of = {}
        self.support_of = {}
        masters = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            master_name = master.getName()
            if master_name not in masters:
                masters[master_name] = self.classify(master, functions.get(master_name, {}))
            kind, outputs = masters[master_name]
            if kind is None:
                continue
            name = inst.getName()
            self.master[name] = master_name
            self.kind[name] = kind
            self.location[name] = inst.getLocation()
            pins = {}
            outputs = set()
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = mterm.getName()
                if mterm.getIoType() == "OUTPUT":
                    outputs.add(pin)
                if net is None:
                    pins[pin] = None
                    continue
                net_name = net.getName()
                pins[pin] = net_name
                if mterm.getIoType() == "OUTPUT":
                    if net_name in self.driver:
                        raise LogicError(f"net {net_name} has two drivers")
                    self.driver[net_name] = (name, pin)
                else:
                    self.loads[net_name].append((name, pin))
            self.pins[name] = pins
            self.outputs[name] = outputs
            if kind == "register":
                self.register_of[register_key(name)] = name
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            self.ports[bterm.getName()] = (bterm.getIoType(), net.getName())
            if bterm.getIoType() == "INPUT":
                self.driver[net.getName()] = ("<port>", bterm.getName())
        for master_name, (kind, outputs) in masters.items():
            if kind == "gate":
                for pin, text in outputs.items():
                    self.compiled[master_name, pin] = compile_function(text)

    @staticmethod
    def classify(master, functions):
        signal = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        if master.isBlock():
            return "macro", {}
        if not signal:
            return None, {}
        name = master.getName()
        if re.match(r"^sg13g2_s?lgcp_", name):
            return "clock_gate", {}
        if master.isSequential():
            return "register", {}
        outputs = {mterm.getName(): functions.get(mterm.getName()) for mterm in signal if mterm.getIoType() == "OUTPUT"}
        if not outputs:
            return None, {}
        missing = [pin for pin, text in outputs.items() if text is None]
        if missing:
            raise LogicError(f"{name} has no Liberty function for {', '.join(missing)}")
        return "gate", outputs

    # The leaf that drives a net, or None where a gate drives it.
    def leaf(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("open:" + net, False)
        inst, pin = driver
        if inst == "<port>":
            return ("port:" + pin, False)
        kind = self.kind[inst]
        if kind == "register":
            return ("reg:" + register_key(inst), pin.endswith("_N"))
        if kind == "macro":
            return (f"macro:{inst}/{pin}", False)
        if kind == "clock_gate":
            return ("gate:" + inst, False)
        return None

    def gate_inputs(self, net):
        inst, pin = self.driver[net]
        inputs, function = self.compiled[self.master[inst], pin]
        nets = []
        for name in inputs:
            if name not in self.pins[inst]:
                raise LogicError(f"{inst} has no pin {name}")
            nets.append(self.pins[inst][name])
        return nets, function

    # SIGNATURES
    # Every net's value over WIDTH random patterns of the leaves, computed in one pass from the
    # nets that a net needs.
    def signature(self, net):
        if net is None:
            raise LogicError("an input pin of a gate in the cone is unconnected")
        values = self.signature_of
        if net in values:
            return values[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                name, inverted = leaf
                value = leaf_value(name)
                values[current] = (~value & MASK) if inverted else value
                stack.pop()
                continue
            inputs, function = self.gate_inputs(current)
            waiting = [input_net for input_net in inputs if input_net not in values]
            if waiting:
                if current in active:
                    raise LogicError(f"combinational loop through net {current}")
                active.add(current)
                for input_net in waiting:
                    if input_net is None:
                        raise LogicError(f"gate {self.driver[current][0]} has an unconnected input")
                    stack.append(input_net)
                continue
            values[current] = function(*[values[input_net] for input_net in inputs])
            active.discard(current)
            stack.pop()
        return values[net]

    def support(self, net):
        values = self.support_of
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = frozenset([leaf[0]])
                stack.pop()
                continue
            inputs, function = self.gate_inputs(current)
            waiting = [input_net for input_net in inputs if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[current] = frozenset().union(*[values[input_net] for input_net in inputs])
            stack.pop()
        return values[net]

    # The same structure gives the same hash whatever the names of gates and nets.
    def structure(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = hashlib.sha1(f"{leaf[0]}:{leaf[1]}".encode()).hexdigest()
                stack.pop()
                continue
            inst, pin = self.driver[current]
            inputs = [self.pins[inst][name] for name in self.compiled[self.master[inst], pin][0]]
            waiting = [input_net for input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = self.master[inst] + ":" + pin + ":" + ",".join(memo[input_net] for input_net in inputs)
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    # ENDPOINTS
    # Register data and reset pins, clock gate enables, macro inputs and output ports, each under a
    # name shared by every netlist, with the net that feeds it. Scan pins exist only in the layout,
    # and the scan outputs are stitched after synthesis.
    def endpoints(self):
        found = {}
        for inst, kind in self.kind.items():
            if kind == "register":
                key = "reg:" + register_key(inst)
            elif kind == "clock_gate":
                key = "gate:" + inst
            elif kind == "macro":
                key = "macro:" + inst
            else:
                continue
            for pin, net in self.pins[inst].items():
                if pin in CLOCK_PINS or pin in self.outputs[inst] or (kind == "register" and pin in SCAN_PINS):
                    continue
                found[f"{key}/{pin}"] = (inst, pin, net)
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not port.startswith("scan_out"):
                found["port:" + port] = ("<port>", port, net)
        return found

    # The clock source of a clock pin: a port or a clock gate, through buffers and inverters.
    def clock_source(self, net):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "<port>":
                return ("port:" + pin, inverted)
            kind = self.kind[inst]
            if kind == "clock_gate":
                return ("gate:" + inst, inverted)
            if kind != "gate":
                return None
            inputs, function = self.compiled[self.master[inst], pin]
            if len(inputs) != 1:
                return None
            if function(MASK) == 0:
                inverted = not inverted
            net = self.pins[inst][inputs[0]]
        return None

    def pin_value(self, endpoint):
        inst, pin, net = endpoint
        return 0 if net is None else self.signature(net)


# PROOFS
# Signatures cannot tell apart functions that random patterns leave at one value (a wide
# comparison behind a valid bit). Such pairs of nets are proved equal or not by Yosys's SAT solver,
# from a miter of both cones with the cells' Liberty functions.
def prove_equal(pairs, liberty, work, timeout=900):
    import subprocess
    from pathlib import Path

    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    leaves = {}
    wires = {}
    body = []

    def wire(netlist, net):
        key = (id(netlist), net)
        if key in wires:
            return wires[key]
        stack = [net]
        while stack:
            current = stack[-1]
            ckey = (id(netlist), current)
            if ckey in wires:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                name, inverted = leaf
                if name not in leaves:
                    leaves[name] = f"leaf_{len(leaves)}"
                wires[ckey] = f"(~{leaves[name]})" if inverted else leaves[name]
                stack.pop()
                continue
            inputs, function = netlist.gate_inputs(current)
            waiting = [item for item in inputs if (id(netlist), item) not in wires]
            if waiting:
                stack.extend(waiting)
                continue
            inst, pin = netlist.driver[current]
            names = netlist.compiled[netlist.master[inst], pin][0]
            output = f"net_{len(wires)}"
            wires[ckey] = output
            body.append(f"  wire {output};")
            if not names:
                body.append(f"  assign {output} = 1'b{1 if function() else 0};")
            else:
                connections = ", ".join(f".{name}({wires[(id(netlist), item)]})" for name, item in zip(names, inputs))
                body.append(f"  {netlist.master[inst]} cell_{len(wires)} ({connections}, .{pin}({output}));")
            stack.pop()
        return wires[key]

    outputs = []
    for index, (first, first_net, second, second_net) in enumerate(pairs):
        a = wire(first, first_net)
        b = wire(second, second_net)
        outputs.append(f"differ_{index}")
        body.append(f"  assign differ_{index} = {a} ^ {b};")
    ports = list(leaves.values()) + outputs
    text = [f"module miter({', '.join(ports)});"]
    text += [f"  input {name};" for name in leaves.values()]
    text += [f"  output {name};" for name in outputs]
    text += body + ["endmodule"]
    (work / "miter.v").write_text("\n".join(text) + "\n")
    script = [f"read_liberty -ignore_miss_func {liberty}", f"read_verilog {work / 'miter.v'}",
              "hierarchy -top miter", "flatten", "opt_clean"]
    for name in outputs:
        script += [f"log PROOF {name}", f"sat -prove {name} 0"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    log = work / "miter.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "miter.ys")], stdout=subprocess.DEVNULL,
                                stderr=handle, timeout=timeout)
    if result.returncode != 0:
        raise LogicError(f"the SAT proof did not run, see {log}")
    verdicts = {}
    current = None
    for line in log.read_text().splitlines():
        match = re.match(r"^PROOF (\S+)$", line.strip())
        if match:
            current = match.group(1)
        elif current and "SAT proof finished - no model found: SUCCESS" in line:
            verdicts[current] = True
            current = None
        elif current and "SAT proof finished - model found: FAIL" in line:
            verdicts[current] = False
            current = None
    missing = [name for name in outputs if name not in verdicts]
    if missing:
        raise LogicError(f"the SAT proof gave no verdict for {len(missing)} pairs, see {log}")
    return [verdicts[name] for name in outputs]
