#!/usr/bin/env python3
"""Write the removed cells of the ECO's logic step into the [frozen] except list of its sign-off configuration."""
import re
import sys

BEGIN = "  # Removed as dead logic. Written by eco/line_mask/frozen_except.py from the logic step's cells_removed.txt"
END = "  # End of the removed cells"

removed_report, config = sys.argv[1], sys.argv[2]
names = []
with open(removed_report) as report:
    for line in report:
        if line.strip():
            names.append(line.split()[0])
if not names:
    sys.exit(f"{removed_report}: no removed cells")

with open(config) as handle:
    text = handle.read()
block = "\n".join([BEGIN] + [f'  "{name}",' for name in names] + [END])
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    sys.exit(f"{config}: no generated block to replace")
with open(config, "w") as handle:
    handle.write(pattern.sub(lambda match: block, text))
print(f"{len(names)} removed cells written to {config}")
