"""Violations in the report of the stricter antenna deck, by rule, for one layout.

The report is KLayout's marker database. A missing or unreadable report, or one that lists no antenna rule (the
deck did not run its rules), fails the check like a violation does.
"""
import argparse
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--label", required=True, help="layout named in the report")
    parser.add_argument("lyrdb", help="marker database written by the deck")
    args = parser.parse_args()

    lines = [f"stricter antenna deck on {args.label}", f"marker database {args.lyrdb}"]
    failed = False
    try:
        root = ET.parse(args.lyrdb).getroot()
        declared = root.find("categories")
        if declared is None:
            raise ValueError("no rule list in the database")
        rules = [c.findtext("name", "").strip("'") for c in declared.findall("category")]
        counts = {rule: 0 for rule in rules}
        items = root.find("items")
        for item in (items if items is not None else []):
            rule = (item.findtext("category") or "").strip("'")
            if rule not in counts:
                raise ValueError(f"item of an undeclared rule {rule!r}")
            counts[rule] += 1
        antenna = [rule for rule in rules if rule.startswith("Ant.")]
        if not antenna:
            raise ValueError("no antenna rule in the database")
    except (OSError, ET.ParseError, ValueError) as error:
        lines.append(f"unreadable: {error}")
        failed = True
    else:
        for rule in rules:
            lines.append(f"{rule:16s} {counts[rule]:6d}")
        total = sum(counts.values())
        lines.append(f"rules {len(rules)}, violations {total}")
        failed = total > 0
    lines.append("CHECK FAIL" if failed else "CHECK PASS")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
