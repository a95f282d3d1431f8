"""Compare the worst slack of each hand-off copy in a plain timer with that of the committed constraints."""
import argparse
import re
import sys


def read_result(path):
    values = {}
    ports = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("setup", "hold"):
            values[fields[0]] = float(fields[1])
        elif fields[0] == "procedures":
            values["procedures"] = fields[1]
        elif fields[0] == "port":
            ports.append(fields[1:])
    return values, ports


def sdc_messages(path):
    """Warnings and errors given while the constraints were read, by number and text, without their file and line.
    OpenROAD writes [WARNING STA-1551] where the plain timer writes Warning 1551:."""
    text = open(path).read()
    begin = text.find("SDC BEGIN")
    end = text.find("SDC END", begin)
    if begin < 0 or end < 0:
        raise ValueError(f"{path} does not show the constraints read to the end")
    messages = []
    for line in text[begin:end].splitlines():
        found = re.match(r"\s*(?:\[(WARNING|ERROR) STA-(\d+)\]|(Warning|Error) (\d+):)\s*(.*)", line, re.I)
        if found:
            kind = (found.group(1) or found.group(3)).lower()
            number = found.group(2) or found.group(4)
            words = re.sub(r"^\S+ line \d+, ", "", found.group(5))
            messages.append(f"{kind} {number} {words}")
    return sorted(messages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("cases", nargs="+", help="LEVEL:MODE:CORNER:FOLDER")
    args = parser.parse_args()

    out = [f"{'level':9} {'mode':6} {'side':5} {'corner':6} {'committed':>10} {'handoff':>10} {'diff':>8}"]
    ports = []
    failures = []
    for case in args.cases:
        level, mode, corner, folder = case.split(":", 3)
        name = f"{level} {mode} {corner}"
        stem = f"{folder}/%s_{mode}_{corner}"
        try:
            committed, _ = read_result(stem % "committed" + ".txt")
            handoff, handoff_ports = read_result(stem % "handoff" + ".txt")
            if handoff.get("procedures") != "absent":
                failures.append(f"{name}: the hand-off copy loads the sign-off command's procedures")
            if sdc_messages(stem % "committed" + ".log") != sdc_messages(stem % "handoff" + ".log"):
                failures.append(f"{name}: the hand-off copy reads with other messages than the committed one")
            for side in ("setup", "hold"):
                diff = handoff[side] - committed[side]
                apart = abs(diff) > args.margin
                out.append(f"{level:9} {mode:6} {side:5} {corner:6} {committed[side]:10.4f} {handoff[side]:10.4f} "
                           f"{diff:+8.4f}{' APART' if apart else ''}")
                if apart:
                    failures.append(f"{name} {side}: {diff:+.4f} ns apart, margin {args.margin}")
            ports += [[level, corner] + row for row in handoff_ports]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{name}: no complete result ({error})")

    if ports:
        out += ["", "Worst slack by interface, hand-off copy, functional mode",
                f"{'level':9} {'corner':6} {'ports':16} {'count':>5} {'setup':>8} {'hold':>8}"]
        for level, corner, group, count, setup, hold in ports:
            out.append(f"{level:9} {corner:6} {group:16} {count:>5} {setup:>8} {hold:>8}")
    out += ["", "CHECK PASS" if not failures else f"CHECK FAIL: {failures[0]}"
            + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")]
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
