#!/usr/bin/env python3
"""Write the design description of revision 2: the released one with the patched sources."""
import json
import sys

released, source = sys.argv[1], sys.argv[2]
with open(released) as handle:
    design = json.load(handle)

design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]
design["model"] = f"{source}/{design['model']}"
print(json.dumps(design, indent=2))
