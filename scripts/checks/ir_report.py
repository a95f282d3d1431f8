"""Judge the static drop of each rail against the share of the 3% limit that its level holds."""
import argparse
import csv
import sys

SUPPLY = 1.2
LIMITS = {"pnc_part": 2.0, "pnc_top": 1.0}
BLOCK_LIMIT = 3.0
GROUPS = ("macro", "sequential", "clock", "combinational")


def worst_drop(path, rail):
    with open(path) as table:
        volts = [float(row["Voltage"]) for row in csv.DictReader(table)]
    if not volts:
        raise ValueError(f"{path} holds no voltages")
    return SUPPLY - min(volts) if rail == "VDD" else max(volts)


def read_session(level, table, expected):
    """Return the session's name, power note, power and feeds, or raise ValueError with the reason."""
    fields = [line.rstrip("\n").split("\t") for line in open(table)]
    rows = {row[0]: row[1:] for row in fields}
    activity = rows.get("activity")
    if activity is None:
        raise ValueError(f"the session wrote no activity, see {rows.get('failed', ['its log'])[0]}")
    kind = activity[0]
    if kind == "workload":
        file, scope, annotated, listed = activity[1], activity[2], int(activity[3]), int(activity[4])
        name = f"{level}/{scope.rsplit('/', 1)[-1]}" if level == "pnc_part" else level
        if annotated == 0:
            raise ValueError(f"{name} set no net from {file} under {scope} ({listed} listed)")
        if expected != "workload":
            raise ValueError(f"{name} took its power from {file}, not from the toggle rate {expected}")
        note = f"power from the workload's activity, {annotated} of {listed} nets set from {file} under {scope}"
    else:
        name = level
        if expected == "workload":
            raise ValueError(f"{name} took its power from a toggle rate of {activity[1]}, not from the workload")
        if float(activity[1]) != float(expected):
            raise ValueError(f"the table was made at activity {activity[1]}, not {expected}")
        note = (f"power an ESTIMATE, every signal toggling at {activity[1]} of its clock, "
                "since no workload activity was given")
    if "failed" in rows:
        raise ValueError(f"{name} session failed, see {rows['failed'][0]}")
    source = rows["source"][0]
    power = float(rows["power"][0])
    feeds = {row[1]: int(row[2]) for row in fields if row[0] == "feeds"}
    groups = {row[1]: float(row[2]) for row in fields if row[0] == "group"}
    if sorted(groups) != sorted(GROUPS):
        raise ValueError(f"{name} gave power for {sorted(groups)}, not for every group of {GROUPS}")
    return name, f"{name}: {source}; {note}", power, feeds, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pitch", required=True)
    parser.add_argument("--activity", required=True, help="'workload', or the toggle rate of an estimate")
    parser.add_argument("sessions", nargs="+", help="LEVEL:TABLE")
    args = parser.parse_intermixed_args()

    notes = []
    rows = [f"{'session':16} {'rail':5} {'power mW':>9} {'feeds':>6} {'drop mV':>8} {'drop %':>7} {'limit %':>8}"]
    failures = []
    shares = {}
    powers = {}
    group_rows = [f"{'session':16} " + " ".join(f"{group:>13}" for group in GROUPS) + f" {'total':>9}"]
    group_sums = dict.fromkeys(GROUPS, 0.0)
    for entry in args.sessions:
        level, table = entry.split(":", 1)
        try:
            name, note, power, feeds, groups = read_session(level, table, args.activity)
            notes.append(note)
            group_rows.append(f"{name:16} " + " ".join(f"{groups[group]:13.2f}" for group in GROUPS)
                              + f" {power:9.2f}")
            for group in GROUPS:
                group_sums[group] += groups[group]
            for rail in ("VDD", "VSS"):
                drop = worst_drop(f"{table}.{rail}.volts", rail)
                share = 100.0 * drop / SUPPLY
                shares.setdefault(level, {}).setdefault(rail, []).append(share)
                verdict = "met" if share <= LIMITS[level] else "OVER"
                rows.append(f"{name:16} {rail:5} {power:9.1f} {feeds[rail]:6d} {1000 * drop:8.2f} {share:7.3f} "
                            f"{LIMITS[level]:8.1f} {verdict}")
                if verdict != "met":
                    failures.append(f"{name} {rail} drops {share:.3f}%, over {LIMITS[level]}%")
            powers.setdefault(level, []).append(power)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"{level} has no complete result ({error})")

    # BLOCK
    # The drops of the two levels add, and the worst partition stands for all four
    complete = all(len(shares.get(level, {}).get(rail, [])) > 0 for level in LIMITS for rail in ("VDD", "VSS"))
    if complete:
        for rail in ("VDD", "VSS"):
            block = shares["pnc_top"][rail][0] + max(shares["pnc_part"][rail])
            rows.append(f"{'block':16} {rail:5} {'':9} {'':6} {'':8} {block:7.3f} {BLOCK_LIMIT:8.1f} "
                        f"{'met' if block <= BLOCK_LIMIT else 'OVER'}")
            if block > BLOCK_LIMIT:
                failures.append(f"block {rail} drops {block:.3f}%, over {BLOCK_LIMIT}%")
    elif not failures:
        failures.append("both rails of both levels are needed")
    if args.activity == "workload" and complete:
        parts = powers["pnc_part"]
        notes.append(f"block power {powers['pnc_top'][0] + sum(parts):.1f} mW, the top's own cells and "
                     f"{len(parts)} partition sessions")

    group_rows.append(f"{'block':16} " + " ".join(f"{group_sums[group]:13.2f}" for group in GROUPS)
                      + f" {sum(group_sums.values()):9.2f}")
    out = [f"Fed at the crossings of TopMetal2 straps assumed {args.pitch} um apart with every TopMetal1 strap. "
           "Power is at the typical corner."] + notes + [""] + rows + [""]
    out += ["Power by group, mW (clock: the clock tree's own cells and nets)"] + group_rows + [""]
    out.append("CHECK PASS" if not failures else f"CHECK FAIL: {failures[0]}"
               + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
