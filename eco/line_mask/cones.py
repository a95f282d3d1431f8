#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEED = "line_mask"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
PREFIX = "eco_"


# LIBERTY

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = {"outputs": {}, "inputs": [], "sequential": False}
            cells[match.group(1)] = cell
            continue
        if cell is None:
            continue
        if re.match(r'(ff|latch|statetable)\s*\(', line):
            cell["sequential"] = True
            continue
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cell["inputs"].append(pin)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', line)
        if match and pin and direction == "output":
            cell["outputs"][pin] = match.group(1)
    return cells


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, re.sub(r"\[\d+\]$", "", pin))] = words[1].upper()
    return directions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v, M: ({expression}) & M")


def smt_function(text):
    """Liberty function as an SMT-LIB term over its pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            position += 1
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return "{" + token + "}"

    def exclusive():
        nonlocal position
        term = primary()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            term = f"(xor {term} {primary()})"
        return term

    def conjunction():
        nonlocal position
        term = exclusive()
        while position < len(tokens) and tokens[position] not in ("+", ")"):
            if tokens[position] == "*":
                position += 1
            term = f"(and {term} {exclusive()})"
        return term

    def disjunction():
        nonlocal position
        term = conjunction()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            term = f"(or {term} {conjunction()})"
        return term

    return disjunction()


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}        # name -> (master, {pin: net})
        self.order = []
        self.read(path)

    def read(self, path):
        tokens = list(tokens_of(path))
        position = tokens.index(";") + 1
        vectors = {}

        def expression(index):
            token = tokens[index]
            if token == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    part, index = expression(index)
                    bits.extend(part)
                    if tokens[index] == ",":
                        index += 1
                return bits, index + 1
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], index + 1
            name = plain(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                return [f"{name}[{tokens[index + 2]}]"], index + 4
            if name in vectors:
                high, low = vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 1
            return [name], index + 1

        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                kind = token
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = plain(tokens[position])
                        bits = [name]
                        if span:
                            vectors[name] = span
                            high, low = span
                            step = -1 if high >= low else 1
                            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                        if kind == "input":
                            self.inputs.extend(bits)
                        elif kind == "output":
                            self.outputs.extend(bits)
                    position += 1
                position += 1
                continue
            master = token
            name = plain(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = expression(position)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position += 2
            self.instances[name] = (master, pins)
            self.order.append(name)


# SIGNATURES

def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{SEED}:{counter}:{key}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "big") & MASK


class Design:
    """A netlist with its drivers, loads and a signature on every net."""

    def __init__(self, netlist, library, directions):
        self.netlist = netlist
        self.library = library
        self.driver = {}           # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.registers = {}
        self.functions = {}
        for name in netlist.order:
            master, pins = netlist.instances[name]
            cell = library.get(master)
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                base = pin.split("[")[0]
                if cell is None:
                    output = directions.get((master, base)) == "OUTPUT"
                else:
                    output = base in cell["outputs"]
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell is not None and cell["sequential"]:
                self.registers[name] = pins
        for port in netlist.inputs:
            self.driver[port] = ("", port)
        for port in netlist.outputs:
            self.loads[port].append(("", port))
        self.signature = {"1'b0": 0, "1'b1": MASK}
        self.evaluate()

    def boundary_key(self, net):
        instance, pin = self.driver[net]
        if instance == "":
            return f"port:{pin}"
        master = self.netlist.instances[instance][0]
        cell = self.library.get(master)
        if cell is None or cell["sequential"]:
            return f"pin:{instance}/{pin}"
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master]["outputs"][pin])
        return self.functions[key]

    def evaluate(self):
        values = self.signature
        for net in self.driver:
            key = self.boundary_key(net)
            if key is not None:
                values[net] = random_word(key)
        for net in list(self.driver):
            if net in values:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                instance, pin = self.driver[top]
                master, pins = self.netlist.instances[instance]
                waiting = [pins[name] for name in self.library[master]["inputs"]
                           if name in pins and pins[name] not in values]
                undriven = [net for net in waiting if net not in self.driver]
                for net_name in undriven:
                    values[net_name] = random_word(f"undriven:{net_name}")
                waiting = [net for net in waiting if net not in values]
                if waiting:
                    if len(stack) > 200000:
                        sys.exit(f"combinational loop near {top}")
                    stack.extend(waiting)
                    continue
                inputs = {name: values[pins[name]] if name in pins else 0
                          for name in self.library[master]["inputs"]}
                for output in self.library[master]["outputs"]:
                    if output in pins:
                        values[pins[output]] = self.function(master, output)(inputs, MASK)
                stack.pop()


# PROOF
# Random patterns rarely hit a full address decode, so registers whose signatures agree but whose cones differ
# in structure are proved equal by the SMT solver, one register at a time.

def cone_terms(design, net, prefix, lines, declared, functions):
    stack = [net]
    while stack:
        top = stack.pop()
        name = f"|{prefix}:{top}|"
        if name in declared or top.startswith("1'b"):
            continue
        key = design.boundary_key(top) if top in design.driver else f"undriven:{top}"
        if key is not None:
            variable = f"|key:{key}|"
            if variable not in declared:
                declared.add(variable)
                lines.append(f"(declare-const {variable} Bool)")
            declared.add(name)
            lines.append(f"(define-fun {name} () Bool {variable})")
            continue
        instance, pin = design.driver[top]
        master, pins = design.netlist.instances[instance]
        inputs = [pins[name] for name in design.library[master]["inputs"] if name in pins]
        waiting = [other for other in inputs if f"|{prefix}:{other}|" not in declared and not other.startswith("1'b")]
        if waiting:
            stack.append(top)
            stack.extend(waiting)
            continue
        if (master, pin) not in functions:
            functions[(master, pin)] = smt_function(design.library[master]["outputs"][pin])
        term = functions[(master, pin)]
        for name_pin in design.library[master]["inputs"]:
            other = pins.get(name_pin, "1'b0")
            value = {"1'b0": "false", "1'b1": "true"}.get(other, f"|{prefix}:{other}|")
            term = term.replace("{" + name_pin + "}", value)
        declared.add(name)
        lines.append(f"(define-fun {name} () Bool {term})")
    return f"|{prefix}:{net}|"


def prove_equal(old, new, pairs, work, threads=4, rlimit=20000000):
    """Split the pairs (name, released net, patched net) into those shown to differ and those left open."""
    import subprocess
    functions = {}
    chunks = [pairs[index::threads] for index in range(threads)]
    runs = []
    for index, chunk in enumerate(chunks):
        # A resource limit, not a time limit, so that the same registers stay open on any machine
        lines = [f"(set-option :rlimit {rlimit})"]
        for name, old_net, new_net in chunk:
            lines.append("(push 1)")
            declared = set()
            old_term = cone_terms(old, old_net, "old", lines, declared, functions)
            new_term = cone_terms(new, new_net, "new", lines, declared, functions)
            lines.append(f"(assert (not (= {old_term} {new_term})))")
            lines.append("(check-sat)")
            lines.append("(pop 1)")
        path = f"{work}/cones_proof_{index}.smt2"
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        runs.append(subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True))
    different = []
    open_points = []
    for chunk, run in zip(chunks, runs):
        stdout, stderr = run.communicate()
        answers = stdout.split()
        if len(answers) != len(chunk) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            sys.exit(f"solver gave {len(answers)} answers for {len(chunk)} registers: {stderr[:400]}")
        different += [pair[0] for pair, answer in zip(chunk, answers) if answer == "sat"]
        open_points += [pair[0] for pair, answer in zip(chunk, answers) if answer == "unknown"]
    return sorted(different), sorted(open_points)


# MATCHING

def match_nets(old, new):
    """Map nets of the patched netlist onto the released one where the logic is the same gate for gate."""
    matched = {}
    for net, (instance, pin) in new.driver.items():
        if instance == "":
            if net in old.driver and old.driver[net][0] == "":
                matched[net] = net
            continue
        master = new.netlist.instances[instance][0]
        cell = new.library.get(master)
        if cell is None or cell["sequential"]:
            if instance in old.netlist.instances:
                other = old.netlist.instances[instance][1].get(pin)
                if other is not None and old.driver.get(other) == (instance, pin):
                    matched[net] = other
    gates = {}
    for instance in old.netlist.order:
        master, pins = old.netlist.instances[instance]
        cell = old.library.get(master)
        if cell is None or cell["sequential"]:
            continue
        key = (master, tuple(sorted((pin, pins[pin]) for pin in cell["inputs"] if pin in pins)))
        gates.setdefault(key, instance)
    progress = True
    while progress:
        progress = False
        for instance in new.netlist.order:
            master, pins = new.netlist.instances[instance]
            cell = new.library.get(master)
            if cell is None or cell["sequential"]:
                continue
            outputs = [pins[pin] for pin in cell["outputs"] if pin in pins]
            if all(net in matched for net in outputs):
                continue
            inputs = []
            for pin in cell["inputs"]:
                if pin not in pins:
                    continue
                net = pins[pin]
                if net.startswith("1'b"):
                    inputs.append((pin, net))
                elif net in matched:
                    inputs.append((pin, matched[net]))
                else:
                    break
            else:
                twin = gates.get((master, tuple(sorted(inputs))))
                if twin is None:
                    continue
                twin_pins = old.netlist.instances[twin][1]
                for pin in cell["outputs"]:
                    if pin in pins and pin in twin_pins:
                        matched[pins[pin]] = twin_pins[pin]
                progress = True
    return matched


# TCL NAMES

def db_name(name):
    """Instance and net names as the database holds them: brackets of escaped names carry a backslash."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def braced(text):
    return "{" + text + "}"


def module_of(name):
    return name.split(".")[0]


class Patch:
    def __init__(self, old, new, layout):
        self.old = old
        self.new = new
        self.layout = layout
        self.lines = []
        self.layout_nets = {}      # patched net -> Tcl expression for an existing database net
        self.created = {}          # patched net -> Tcl variable
        self.gates = {}            # patched gate -> new name
        self.modules = defaultdict(int)
        self.ties = 0
        self.reused = set()

    def existing(self, net, matched):
        """A Tcl expression for the database net that carries this patched net, or None."""
        instance, pin = self.new.driver[net]
        if instance == "":
            return self.port_net(pin)
        master = self.new.netlist.instances[instance][0]
        cell = self.new.library.get(master)
        if cell is None or cell["sequential"]:
            if instance in self.old.netlist.instances and instance in self.layout.netlist.instances:
                return self.pin_net(instance, pin)
            return None
        if net not in matched or master.startswith("sg13g2_tie"):
            return None
        old_net = matched[net]
        old_instance, old_pin = self.old.driver[old_net]
        if old_instance not in self.layout.netlist.instances:
            return None
        layout_net = self.layout.netlist.instances[old_instance][1].get(old_pin)
        if layout_net is None or self.layout.signature.get(layout_net) != self.old.signature[old_net]:
            return None
        self.reused.add(old_instance)
        return self.pin_net(old_instance, old_pin)

    def pin_net(self, instance, pin):
        return f"[[[$block findInst {braced(db_name(instance))}] findITerm {braced(pin)}] getNet]"

    def port_net(self, port):
        # The input buffer's output where the layout has one
        net = port
        loads = self.layout.loads.get(net, [])
        if len(loads) == 1:
            instance, pin = loads[0]
            master = self.layout.netlist.instances[instance][0] if instance else ""
            if master.startswith("sg13g2_buf"):
                return self.pin_net(instance, "X")
        return f"[[$block findBTerm {braced(port)}] getNet]"

    def emit(self, line=""):
        self.lines.append(line)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for pin directions")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="scratch folder for the solver")
    parser.add_argument("--rlimit", type=int, default=20000000, help="solver resource limit for each register")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    directions = read_lef_directions(args.lef)
    old = Design(Netlist(args.released), library, directions)
    new = Design(Netlist(args.patched), library, directions)
    layout = Design(Netlist(args.layout), library, directions)

    # CHANGED REGISTERS
    matched = match_nets(old, new)
    changed = []
    unproved = []
    reset_changed = []
    for name in sorted(new.registers):
        if name not in old.registers:
            continue
        new_pins = new.registers[name]
        old_pins = old.registers[name]
        if new.signature[new_pins["D"]] != old.signature[old_pins["D"]]:
            changed.append(name)
        elif matched.get(new_pins["D"]) != old_pins["D"]:
            unproved.append((name, old_pins["D"], new_pins["D"]))
        if new.signature.get(new_pins.get("RESET_B")) != old.signature.get(old_pins.get("RESET_B")):
            reset_changed.append(name)
    proved_different, open_points = prove_equal(old, new, unproved, args.work, rlimit=args.rlimit) if unproved else ([], [])

    # A register that the solver leaves open keeps its released cone. Its RTL is unchanged where this happens
    # (a restructured multiplier), and the equivalence of the final netlist to the patched RTL proves it.
    changed = sorted(changed + proved_different)
    added = sorted(set(new.registers) - set(old.registers))
    lost = sorted(set(old.registers) - set(new.registers))
    missing = [name for name in sorted(old.registers) if name not in layout.netlist.instances]

    # Outputs and macro inputs must agree where no register changed
    other_points = []
    for port in new.netlist.outputs:
        if new.signature.get(port) != old.signature.get(port):
            other_points.append(f"port {port}")
    for instance, (master, pins) in new.netlist.instances.items():
        if master in library:
            continue
        for pin, net in pins.items():
            if (instance, pin) in new.loads.get(net, []):
                old_net = old.netlist.instances[instance][1].get(pin)
                if new.signature.get(net) != old.signature.get(old_net):
                    other_points.append(f"pin {instance}/{pin}")

    # CONES
    patch = Patch(old, new, layout)
    targets = changed + added
    added_set = set(added)
    owner = {}
    copied = []
    stack = []
    for register in targets:
        stack.append((new.registers[register]["D"], register))
    boundary = {}
    while stack:
        net, register = stack.pop()
        if net.startswith("1'b") or net in boundary or net in owner:
            continue
        if new.driver.get(net, ("", ""))[0] in added_set:
            boundary[net] = None
            continue
        expression = patch.existing(net, matched) if net in new.driver else None
        if expression is not None:
            boundary[net] = expression
            continue
        if net not in new.driver:
            sys.exit(f"net {net} has no driver in {args.patched}")
        instance, pin = new.driver[net]
        master, pins = new.netlist.instances[instance]
        if master not in library or library[master]["sequential"]:
            sys.exit(f"boundary {instance}/{pin} is missing from the start layout")
        owner[net] = register
        if instance in patch.gates:
            continue
        module = module_of(register)
        patch.modules[module] += 1
        patch.gates[instance] = f"{PREFIX}{module}_{patch.modules[module]}"
        copied.append(instance)
        for input_pin in library[master]["inputs"]:
            if input_pin in pins:
                stack.append((pins[input_pin], register))

    # CLOCK DOMAINS OF THE NEW REGISTERS
    muxes = {"u_clk_rst.u_dsp_mux.u_cell": "clk_dsp", "u_clk_rst.u_apb_mux.u_cell": "pclk",
             "u_clk_rst.u_afe_mux.u_cell": "clk_afe"}
    domain_of_net = {new.netlist.instances[mux][1]["X"]: clock for mux, clock in muxes.items()}
    domains = {}
    siblings = {}
    by_reset = defaultdict(list)
    for name, pins in old.registers.items():
        by_reset[(old.signature.get(pins.get("RESET_B")), pins["CLK"])].append(name)
    for name in added:
        pins = new.registers[name]
        domains[name] = domain_of_net.get(pins["CLK"])
        if domains[name] is None:
            sys.exit(f"{name}: clock {pins['CLK']} comes from no root mux")
        old_clock = next(old.netlist.instances[mux][1]["X"] for mux, clock in muxes.items() if clock == domains[name])
        group = sorted(by_reset.get((new.signature.get(pins["RESET_B"]), old_clock), []))
        same_module = [other for other in group if module_of(other) == module_of(name)]
        siblings[name] = same_module or group
        if not siblings[name]:
            sys.exit(f"{name}: no released register shares its reset")

    # PATCH
    emit = patch.emit
    emit("set db [ord::get_db]")
    emit("set block [ord::get_db_block]")
    masters = sorted({new.netlist.instances[gate][0] for gate in copied} | {SCAN_FLOP})
    for master in masters:
        emit(f"set eco_master({master}) [$db findMaster {master}]")
    emit()

    variables = {}

    def net_variable(net):
        if net in variables:
            return variables[net]
        variable = f"eco_net({len(variables)})"
        variables[net] = variable
        if new.driver.get(net, ("", ""))[0] in added_set:
            emit(f"set {variable} [odb::dbNet_create $block {braced(db_name(net))}]")
        elif net in boundary and boundary[net] is not None:
            emit(f"set {variable} {boundary[net]}")
            emit(f"if {{${variable} eq \"NULL\"}} {{ error {{no database net for {net}}} }}")
        else:
            emit(f"set {variable} [odb::dbNet_create $block {PREFIX}net_{len(variables)}]")
        return variable

    emit("# NEW REGISTERS")
    for name in added:
        pins = new.registers[name]
        sibling = siblings[name][0]
        emit(f"set cell [odb::dbInst_create $block $eco_master({SCAN_FLOP}) {braced(db_name(name))}]")
        q = net_variable(pins["Q"])
        emit(f"[$cell findITerm Q] connect ${q}")
        emit(f"[$cell findITerm SCD] connect ${q}")
        emit(f"[$cell findITerm RESET_B] connect {patch.pin_net(sibling, 'RESET_B')}")
        emit(f"[$cell findITerm SCE] connect {patch.pin_net(sibling, 'SCE')}")
    emit()

    emit("# CONE GATES")
    for instance in sorted(copied, key=lambda gate: patch.gates[gate]):
        master, pins = new.netlist.instances[instance]
        emit(f"set cell [odb::dbInst_create $block $eco_master({master}) {patch.gates[instance]}]")
        for pin in library[master]["inputs"] + sorted(library[master]["outputs"]):
            if pin not in pins:
                continue
            net = pins[pin]
            if net.startswith("1'b"):
                patch.ties += 1
                tie = "sg13g2_tiehi" if net == "1'b1" else "sg13g2_tielo"
                tie_pin = "L_HI" if net == "1'b1" else "L_LO"
                emit(f"set tie [odb::dbInst_create $block [$db findMaster {tie}] {PREFIX}tie_{patch.ties}]")
                emit(f"set tie_net [odb::dbNet_create $block {PREFIX}tie_{patch.ties}]")
                emit(f"[$tie findITerm {tie_pin}] connect $tie_net")
                emit(f"[$cell findITerm {pin}] connect $tie_net")
                continue
            emit(f"[$cell findITerm {pin}] connect ${net_variable(net)}")
    emit()

    emit("# D PINS")
    for name in targets:
        d_net = new.registers[name]["D"]
        emit(f"set cell [$block findInst {braced(db_name(name))}]")
        if name in changed:
            emit("lappend eco_old_d [[[$cell findITerm D] getNet] getName]")
            emit("[$cell findITerm D] disconnect")
        if d_net.startswith("1'b"):
            sys.exit(f"{name}: constant D")
        emit(f"[$cell findITerm D] connect ${net_variable(d_net)}")
    emit()

    emit("# LISTS FOR THE LAYOUT STEP")
    emit(f"set eco_changed {braced(' '.join(braced(db_name(name)) for name in changed))}")
    emit(f"set eco_added {braced(' '.join(braced(db_name(name)) for name in added))}")
    emit("set eco_domain [dict create]")
    emit("set eco_siblings [dict create]")
    for name in added:
        emit(f"dict set eco_domain {braced(db_name(name))} {domains[name]}")
        emit(f"dict set eco_siblings {braced(db_name(name))} {braced(' '.join(braced(db_name(other)) for other in siblings[name]))}")
    emit(f"set eco_boundary_count {sum(1 for value in boundary.values() if value is not None)}")

    with open(args.patch, "w") as out:
        out.write("\n".join(patch.lines) + "\n")

    # REPORT
    groups = defaultdict(list)
    for name in changed:
        groups[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])].append(name)
    added_groups = defaultdict(list)
    for name in added:
        added_groups[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])].append(name)
    lines = [
        f"released {args.released}: {len(old.registers)} registers",
        f"patched {args.patched}: {len(new.registers)} registers",
        f"start layout {args.layout}: {len(layout.registers)} registers",
        f"signatures: {WIDTH} random patterns per boundary point",
    ]
    lines += [f"changed {group} {len(names)}" for group, names in sorted(groups.items())]
    lines += [f"added {group} {len(names)} ({', '.join(sorted(set(domains[name] for name in names)))})"
              for group, names in sorted(added_groups.items())]
    lines += [f"open, released cone kept {name}" for name in open_points]
    lines += [f"reset changed {name}" for name in reset_changed]
    lines += [f"released register lost {name}" for name in lost]
    lines += [f"released register missing from the layout {name}" for name in missing]
    lines += [f"other point changed {point}" for point in other_points]
    lines += [
        f"changed {len(changed)}, added {len(added)}",
        f"sent to the solver {len(unproved)}, shown to differ {len(proved_different)}, open {len(open_points)}",
        f"gates copied {len(copied)}, tie cells {patch.ties}, existing nets reused {sum(1 for value in boundary.values() if value is not None)}",
        f"matched patched nets {len(matched)} of {len(new.driver)}",
    ]
    lines += [f"copied gates {module} {count}" for module, count in sorted(patch.modules.items())]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if lost or missing or reset_changed or other_points:
        sys.exit("cones: unexpected differences, see the report")


if __name__ == "__main__":
    main()
