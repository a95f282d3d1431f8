import argparse
import re
import sys
from collections import Counter, defaultdict

# SPARE GROUP
# Cell kind, master, inputs and outputs. Every input is held by a tie cell of the group.
KINDS = {
    "inv0": ("sg13g2_inv_1", ("A",), ("Y",)),
    "inv1": ("sg13g2_inv_1", ("A",), ("Y",)),
    "nand0": ("sg13g2_nand2_1", ("A", "B"), ("Y",)),
    "nand1": ("sg13g2_nand2_1", ("A", "B"), ("Y",)),
    "xor": ("sg13g2_xor2_1", ("A", "B"), ("X",)),
    "nor0": ("sg13g2_nor2_1", ("A", "B"), ("Y",)),
    "nor1": ("sg13g2_nor2_1", ("A", "B"), ("Y",)),
    "mux": ("sg13g2_mux2_1", ("A0", "A1", "S"), ("X",)),
    "flop": ("sg13g2_dfrbp_1", ("CLK", "D", "RESET_B"), ("Q", "Q_N")),
    "aoi": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), ("Y",)),
    "oai": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), ("Y",)),
    "buf0": ("sg13g2_buf_4", ("A",), ("X",)),
    "buf1": ("sg13g2_buf_4", ("A",), ("X",)),
    "delay": ("sg13g2_dlygate4sd3_1", ("A",), ("X",)),
    "diode0": ("sg13g2_antennanp", ("A",), ()),
    "diode1": ("sg13g2_antennanp", ("A",), ()),
    "lo0": ("sg13g2_tielo", (), ("L_LO",)),
    "lo1": ("sg13g2_tielo", (), ("L_LO",)),
    "hi0": ("sg13g2_tiehi", (), ("L_HI",)),
    "hi1": ("sg13g2_tiehi", (), ("L_HI",)),
}
TIES = ("lo0", "lo1", "hi0", "hi1")
TIE_LOW = ("lo0", "lo1")
TIE_FANOUT = 8
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")

# Cells that pass a net on unchanged or inverted, so that a net reaches what lies behind them
THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
THROUGH_INPUT = "A"
THROUGH_OUTPUTS = ("X", "Y")

SCAN_PORT = re.compile(r"scan_(in|out)|scan_en$")
SCAN_PIN = re.compile(r"SC[DE]$")
CLOCK = re.compile(r"clk", re.I)
RESET = re.compile(r"rst|reset|set_b", re.I)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_range(tokens, at):
    if tokens[at] != "[":
        return None, at
    close = tokens.index("]", at)
    msb, _, lsb = tokens[at + 1:close]
    return (int(msb), int(lsb)), close + 1


def bits(netlist, name):
    width = netlist.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(netlist, tokens, at):
    # A constant bit stands as None
    token = tokens[at]
    if token == "{":
        found = []
        at += 1
        while tokens[at] != "}":
            part, at = parse_expression(netlist, tokens, at)
            found += part
            if tokens[at] == ",":
                at += 1
        return found, at + 1
    if "'" in token:
        size = int(token.split("'")[0])
        return [None] * size, at + 1
    name = name_of(token)
    at += 1
    if tokens[at] == "[":
        close = tokens.index("]", at)
        inside = tokens[at + 1:close]
        if len(inside) == 1:
            return [f"{name}[{inside[0]}]"], close + 1
        msb, _, lsb = inside
        step = -1 if int(msb) >= int(lsb) else 1
        return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)], close + 1
    return bits(netlist, name), at


def parse(path):
    tokens = tokens_of(path)
    netlist = Netlist()
    modules = 0
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "module":
            modules += 1
            if modules > 1:
                raise ValueError("more than one module; the census reads one level's flat netlist")
            at = tokens.index(";", at) + 1
        elif token in ("input", "output", "inout", "wire"):
            width, at = parse_range(tokens, at + 1)
            while tokens[at] != ";":
                if tokens[at] != ",":
                    name = name_of(tokens[at])
                    if width:
                        netlist.widths[name] = width
                    if token != "wire":
                        netlist.ports[name] = token
                at += 1
            at += 1
        elif token == "assign":
            left, at = parse_expression(netlist, tokens, at + 1)
            if tokens[at] != "=":
                raise ValueError(f"cannot read the assignment near token {at}")
            right, at = parse_expression(netlist, tokens, at + 1)
            netlist.assigns += list(zip(left, right))
            at += 1
        elif token == "endmodule":
            at += 1
        else:
            master, name = token, name_of(tokens[at + 1])
            if tokens[at + 2] != "(":
                raise ValueError(f"cannot read the statement at {master} {name}")
            pins = {}
            at += 3
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                if tokens[at] != ".":
                    raise ValueError(f"cannot read a pin of {name}")
                pin = tokens[at + 1]
                at += 3
                if tokens[at] == ")":
                    pins[pin] = []
                else:
                    pins[pin], at = parse_expression(netlist, tokens, at)
                if tokens[at] != ")":
                    raise ValueError(f"cannot read pin {pin} of {name}")
                at += 1
            netlist.instances.append((master, name, pins))
            if tokens[at + 1] != ";":
                raise ValueError(f"cannot read the end of {name}")
            at += 2
    if modules != 1:
        raise ValueError("no module")
    return netlist


# REACH
# Nets joined through buffers, inverters, delay cells and assignments, with what each group of nets reaches
class Reach:
    def __init__(self, netlist, spares):
        self.parent = {}
        for left, right in netlist.assigns:
            if left and right:
                self.join(left, right)
        for master, name, pins in netlist.instances:
            if name in spares or not THROUGH.match(master):
                continue
            for output in THROUGH_OUTPUTS:
                for before, after in zip(pins.get(THROUGH_INPUT, []), pins.get(output, [])):
                    if before and after:
                        self.join(before, after)
        self.marks = defaultdict(lambda: defaultdict(list))
        for port, direction in netlist.ports.items():
            for net in bits(netlist, port):
                self.mark(net, port, f"port {port}")
        for master, name, pins in netlist.instances:
            if name in spares:
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if net:
                        self.mark(net, pin, f"{name}/{pin}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def mark(self, net, pin, where):
        marks = self.marks[self.find(net)]
        if SCAN_PIN.match(pin) or SCAN_PORT.match(pin):
            marks["scan"].append(where)
        elif CLOCK.search(pin):
            marks["clock"].append(where)
        elif RESET.search(pin):
            marks["reset"].append(where)

    def of(self, net):
        return self.marks.get(self.find(net), {})


# JUDGEMENT
def census(level, path):
    netlist = parse(path)
    out = []
    faults = defaultdict(list)
    groups = defaultdict(dict)
    for master, name, pins in netlist.instances:
        if not name.startswith("spare"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KINDS:
            faults["names outside the group's mix"].append(name)
            continue
        group, kind = int(match.group(1)), match.group(2)
        groups[group][kind] = (master, name, pins)
        if master != KINDS[kind][0]:
            faults["cells of another master"].append(f"{name} is {master}")
    spares = {name for cells in groups.values() for _, name, _ in cells.values()}
    cells = len(spares)

    kinds = Counter(kind for cells_of_group in groups.values() for kind in cells_of_group)
    out.append(f"{level}: {len(groups)} spare groups, {cells} cells in {path}")
    out.append(f"{level}: " + ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS))
    if not groups:
        faults["no spare cells"].append(f"none named spare_<group>_<cell> in {path}")

    # Every pin and port on each net
    pins_on = defaultdict(list)
    for master, name, pins in netlist.instances:
        for pin, nets in pins.items():
            for net in nets:
                if net:
                    pins_on[net].append(f"{name}/{pin}")
    for port in netlist.ports:
        for net in bits(netlist, port):
            pins_on[net].append(f"port {port}")

    reach = Reach(netlist, spares)
    for group, cells_of_group in sorted(groups.items()):
        missing = [kind for kind in KINDS if kind not in cells_of_group]
        if missing:
            faults["groups short of a cell"].append(f"group {group} lacks {' '.join(missing)}")

        # Tie nets of the group
        ties = {}
        for tie in TIES:
            if tie not in cells_of_group:
                continue
            master, name, pins = cells_of_group[tie]
            nets = pins.get(KINDS[tie][2][0], [])
            if not nets or not nets[0]:
                faults["tie cells without a net"].append(name)
                continue
            ties[nets[0]] = tie
        for net, tie in ties.items():
            loads = [where for where in pins_on[net] if where != f"spare_{group}_{tie}/{KINDS[tie][2][0]}"]
            outsiders = [where for where in loads if not where.startswith(f"spare_{group}_")]
            if outsiders:
                faults["tie nets that reach beyond their group"].append(f"{net} to {outsiders[0]}")
            if len(loads) > TIE_FANOUT:
                faults[f"tie nets over fanout {TIE_FANOUT}"].append(f"{net} drives {len(loads)}")

        for kind, (master, name, pins) in sorted(cells_of_group.items()):
            inputs, outputs = KINDS[kind][1], KINDS[kind][2]
            for pin in inputs:
                nets = pins.get(pin, [])
                net = nets[0] if nets else None
                held = net or ("a constant" if nets else "nothing")
                if net not in ties:
                    faults["inputs off their group's tie nets"].append(f"{name}/{pin} on {held}")
                if kind == "flop" and pin == "CLK" and ties.get(net) not in TIE_LOW:
                    faults["flop clocks not tied low"].append(f"{name}/CLK on {held}")
            for pin in outputs:
                net = (pins.get(pin) or [None])[0]
                others = [where for where in pins_on.get(net, []) if where != f"{name}/{pin}"]
                if kind not in TIES and others:
                    faults["outputs connected"].append(f"{name}/{pin} to {others[0]}")
            for pin, nets in pins.items():
                for net in nets:
                    if not net:
                        continue
                    for what, where in reach.of(net).items():
                        faults[f"spares on {what} nets"].append(f"{name}/{pin} on {net} with {where[0]}")

    for kind, items in faults.items():
        shown = "; ".join(items[:3]) + (f"; and {len(items) - 3} more" if len(items) > 3 else "")
        out.append(f"FAIL {level}: {len(items)} {kind}: {shown}")
    return out, not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL:NETLIST")
    args = parser.parse_args()

    out = []
    passed = True
    for entry in args.levels:
        level, _, path = entry.partition(":")
        try:
            lines, ok = census(level, path)
        except (OSError, ValueError, IndexError) as error:
            lines, ok = [f"FAIL {level}: cannot read {path}: {error}"], False
        out += lines
        passed = passed and ok
    out.append("spare census pass" if passed else "spare census FAIL")
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
