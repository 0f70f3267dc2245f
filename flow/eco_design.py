#!/usr/bin/env python3
# ==============================================================================
# eco_design.py  Design description of the patched copy
# ==============================================================================

"""Rewrite a copied design.json so that its files are named from the
project's root, as sign-off reads them."""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])

with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
