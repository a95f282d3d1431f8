#!/usr/bin/env python3
"""Hold each level's final database to zero router violations and non-negative slack, unless signoff/pending lists the miss."""
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(re.fullmatch(key.replace("*", ".*"), f"{level}:{check}") or key.startswith(f"{level}:{check}:")
               for key in keys)


def main():
    build, pending = Path(sys.argv[1]), sys.argv[2]
    keys = pending_keys(pending)
    failures = []
    folders = [(level, build / level) for level in ("pnc_part", "pnc_top")]
    folders += [(name, Path(folder)) for name, folder in (argument.split("=", 1) for argument in sys.argv[3:])]
    for level, folder in folders:
        reports = folder / "reports"
        wns_text = (reports / "eco_wns.rpt").read_text()
        setup = re.search(r"worst slack max (\S+)", wns_text)
        hold = re.search(r"worst slack min (\S+)", wns_text)
        if not setup or not hold:
            failures.append(f"{level}: eco_wns.rpt has no worst slack lines")
            continue
        violations = (reports / "eco_drc.rpt").read_text().count("violation type")
        figures = {"setup": float(setup.group(1)), "hold": float(hold.group(1))}
        print(f"{level}: setup {figures['setup']:+.3f} ns, hold {figures['hold']:+.3f} ns, router violations {violations}")
        for kind, value in figures.items():
            if value < 0 and not listed(keys, level, "slack"):
                failures.append(f"{level}: {kind} slack {value:+.3f} ns is not listed in {pending}")
        if violations and not listed(keys, level, "routing"):
            failures.append(f"{level}: {violations} router violations are not listed in {pending}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK PASS" if not failures else f"CHECK FAIL: {len(failures)} unlisted misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
