# ============================================================================
# design_copy.py : design description of a patched source copy
# ============================================================================
# Run from the project's root: python3 eco/design_copy.py COPY OUT

import json
import sys

copy = sys.argv[1].rstrip("/")
out = sys.argv[2]

with open("design.json") as released:
    design = json.load(released)
bench = design["bench"]

# sources and test inputs from the copy
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["model"] = f"{copy}/{design['model']}"
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]

# The bench reads its test inputs by path from the project's root, so it
# is told the copy's folder.
bench["defines"] = [f'DQM_CASES="{copy}/tests/cases"']

with open(out, "w") as written:
    json.dump(design, written, indent=2)
    written.write("\n")
