#!/usr/bin/env python3
"""Compare the register names of the released and the patched synthesized netlists."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
REGISTER_CELLS = re.compile(r"^sg13g2_(s?dfr|dll|dlh)")


def registers(path):
    with open(path) as netlist:
        text = netlist.read()
    names = {}
    for cell, name in INSTANCE.findall(text):
        if REGISTER_CELLS.match(cell):
            names[name.lstrip("\\")] = cell
    if not names:
        raise SystemExit(f"{path}: no registers found")
    return names


def base(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("released")
    parser.add_argument("patched")
    args = parser.parse_args()

    released = registers(args.released)
    patched = registers(args.patched)
    missing = sorted(set(released) - set(patched))
    added = sorted(set(patched) - set(released))
    by_base = {}
    for name in added:
        by_base.setdefault(base(name), []).append(name)

    lines = [f"released {args.released}: {len(released)} registers",
             f"patched {args.patched}: {len(patched)} registers"]
    for name in missing:
        lines.append(f"renamed {name} -> {' '.join(by_base.get(base(name), ['(none)']))}")
    groups = {}
    for name in added:
        stem = re.sub(r"\[\d+\]", "[*]", base(name))
        groups[stem] = groups.get(stem, 0) + 1
    for stem, count in sorted(groups.items()):
        lines.append(f"added {stem} {count}")
    lines.append(f"kept {len(released) - len(missing)}, renamed or lost {len(missing)}, added {len(added)}")
    lines.append("CHECK PASS" if not missing else f"CHECK FAIL: {len(missing)} released registers have no register of the same name")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-2])
    print(lines[-1])
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
