# nextpnr post-route script: the routed delay of every arc, for flow/endpoints.py

import json
import os

arcs = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        arcs.append([name, net.driver.cell.name, net.driver.port, user.cell.name, user.port,
                     round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 4)])

with open(os.environ.get("ARCS_JSON", "arcs.json"), "w") as handle:
    json.dump(arcs, handle)
print(f"dump_arcs: {len(arcs)} routed arcs")
