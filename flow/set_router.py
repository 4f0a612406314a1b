"""Copies a nextpnr placement (placed.json) with the router of its settings replaced.

A placement's settings name the router that it was placed for, and nextpnr takes them over the
command line, so a saved placement is routed by another router only through a copy like this.
usage: set_router.py PLACED_JSON OUT_JSON ROUTER
"""

import json
import sys

source, target, router = sys.argv[1:4]
design = json.load(open(source))
changed = 0
for module in design["modules"].values():
    settings = module.get("settings", {})
    if "router" in settings:
        settings["router"] = router
        changed += 1
if changed != 1:
    raise SystemExit(f"set_router: {changed} router settings in {source}, expected 1")
json.dump(design, open(target, "w"))
