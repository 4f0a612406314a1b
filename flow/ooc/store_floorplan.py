# nextpnr pre-place script for search_store out of context: the banks' EBRs bound as in the
# whole design, by flow/floorplan.py with the store as the top level
import os

os.environ["FLOORPLAN_STORE"] = ""
with open("flow/floorplan.py") as source:
    exec(compile(source.read(), "flow/floorplan.py", "exec"))
