#!/usr/bin/env python3
# ===========================================================================
# design.py  Design description of an ECO's patched copy
# ===========================================================================

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: design.py DESIGN_JSON COPY_DIR")

design = json.load(open(sys.argv[1]))
copy = sys.argv[2].rstrip("/")


def moved(name):
    if name.split("/")[0] in ("rtl", "tb", "model"):
        return f"{copy}/{name}"
    return name


# Sources, bench and model come from the copy, all else from the checkout
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
