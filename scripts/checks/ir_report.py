"""Judge the static drop of each rail against the share of the 3% limit that its level holds."""
import argparse
import csv
import sys

SUPPLY = 1.2
LIMITS = {"pnc_part": 2.0, "pnc_top": 1.0}


def worst_drop(path, rail):
    with open(path) as table:
        volts = [float(row["Voltage"]) for row in csv.DictReader(table)]
    if not volts:
        raise ValueError(f"{path} holds no voltages")
    return SUPPLY - min(volts) if rail == "VDD" else max(volts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pitch", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL:TABLE")
    args = parser.parse_intermixed_args()

    out = [f"Fed at the crossings of TopMetal2 straps assumed {args.pitch} um apart with every TopMetal1 strap. "
           "Power is at the typical corner.",
           "", f"{'level':9} {'rail':5} {'power mW':>9} {'feeds':>6} {'drop mV':>8} {'drop %':>7} {'limit %':>8}"]
    failures = []
    shares = {}
    for entry in args.levels:
        level, table = entry.split(":", 1)
        try:
            fields = [line.rstrip("\n").split("\t") for line in open(table)]
            source = next(row[1] for row in fields if row[0] == "source")
            power = next(float(row[1]) for row in fields if row[0] == "power")
            feeds = {row[1]: int(row[2]) for row in fields if row[0] == "feeds"}
            kind, activity = next((row[1], row[2]) for row in fields if row[0] == "activity")
            if kind == "estimate" and float(activity) != float(args.activity):
                raise ValueError(f"the table was made at activity {activity}, not {args.activity}")
            if kind == "workload":
                power_note = f"power from the workload's activity ({activity})"
            else:
                power_note = (f"power an ESTIMATE, every signal toggling at {activity} of its clock, "
                              "since no workload activity was given")
            out.insert(1, f"{level}: {source}; {power_note}")
            for rail in ("VDD", "VSS"):
                drop = worst_drop(f"{table}.{rail}.volts", rail)
                share = 100.0 * drop / SUPPLY
                shares[(level, rail)] = share
                verdict = "met" if share <= LIMITS[level] else "OVER"
                out.append(f"{level:9} {rail:5} {power:9.1f} {feeds[rail]:6d} {1000 * drop:8.2f} {share:7.3f} "
                           f"{LIMITS[level]:8.1f} {verdict}")
                if verdict != "met":
                    failures.append(f"{level} {rail} drops {share:.3f}%, over {LIMITS[level]}%")
        except (OSError, ValueError, KeyError, StopIteration) as error:
            failures.append(f"{level} has no complete result ({error})")
    for rail in ("VDD", "VSS"):
        if (("pnc_part", rail) in shares) and (("pnc_top", rail) in shares):
            out.append(f"{'sum':9} {rail:5} {'':9} {'':6} {'':8} "
                       f"{shares[('pnc_part', rail)] + shares[('pnc_top', rail)]:7.3f} {3.0:8.1f}")
    if len(shares) != 4 and not failures:
        failures.append("both rails of both levels are needed")
    out.append("")
    out.append("CHECK PASS" if not failures else f"CHECK FAIL: {failures[0]}"
               + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
