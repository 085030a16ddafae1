# Routed crossing figures, run by nextpnr-ecp5 --post-route

import json
import os
import re

FIRST_STAGE = re.compile(r"^(.*)\.sync_meta_TRELLIS_FF_Q(_\d+)?$")
SECOND_STAGE = re.compile(r"\.sync_out_TRELLIS_FF_Q(_\d+)?$")

# LUTs allowed between the two stages (the reset handshake has two before held)
MAX_LOGIC = 3


def users_of(net):
    users = net.users
    return [users[i] for i in range(len(users))]


def port_net(cell, name):
    for port, info in cell.ports:
        if port == name and info.net is not None:
            return info.net
    return None


def outputs_of(cell):
    driven = []
    for port, info in cell.ports:
        net = info.net
        if net is not None and net.driver.cell is not None and net.driver.cell.name == cell.name \
                and net.driver.port == port:
            driven.append((port, net))
    return driven


def route_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def later_stages(first, clock_name):
    """Registers on the first stage's clock that its output reaches, directly or through LUTs."""
    stages, beyond = [], []
    pending = [(port_net(first, "Q"), [])]
    while pending:
        net, path = pending.pop()
        if net is None:
            continue
        for user in users_of(net):
            cell = user.cell
            hop = dict(cell=cell.name, type=cell.type, bel=str(cell.bel), input=user.port,
                       route_ns=route_ns(net, user))
            if cell.type == "TRELLIS_FF":
                if user.port != "CLK" and getattr(port_net(cell, "CLK"), "name", None) == clock_name:
                    stages.append(dict(cell=cell.name, bel=str(cell.bel), port=user.port, path=path + [hop]))
            elif cell.type == "TRELLIS_COMB":
                if len(path) == MAX_LOGIC:
                    beyond.append(cell.name)
                    continue
                for port, out in outputs_of(cell):
                    pending.append((out, path + [dict(hop, output=port)]))
    return stages, beyond


records = []
for name, cell in ctx.cells:
    match = FIRST_STAGE.match(name)
    if not match or cell.type != "TRELLIS_FF":
        continue
    record = dict(cell=name, instance=match.group(1), bel=str(cell.bel))
    clock = port_net(cell, "CLK")
    record["clock"] = clock.name if clock else None

    # source register and the route into the first stage
    data_port = "M" if port_net(cell, "M") is not None else "DI"
    data = port_net(cell, data_port)
    record["data_net"] = data.name if data else None
    if data is not None and data.driver.cell is not None:
        driver = data.driver.cell
        record["source"] = driver.name
        record["source_type"] = driver.type
        record["source_bel"] = str(driver.bel)
        source_clock = port_net(driver, "CLK")
        record["source_clock"] = source_clock.name if source_clock else None
        for user in users_of(data):
            if user.cell.name == name and user.port == data_port:
                record["source_route_ns"] = route_ns(data, user)

    # Record every register on the same clock that the first stage reaches,
    # straight or through a few LUTs, because each of them can sample a
    # metastable value. The second stage is the one found by name, or else
    # the first one reached, because synthesis may rename it.
    stages, beyond = later_stages(cell, record["clock"])
    record["stages"] = stages
    if beyond:
        record["logic_beyond"] = sorted(set(beyond))
    named = [stage for stage in stages if SECOND_STAGE.search(stage["cell"])]
    for stage in (named or stages)[:1]:
        record["second"] = stage["cell"]
        record["second_bel"] = stage["bel"]
        record["stage_route_ns"] = sum(hop["route_ns"] for hop in stage["path"])
        record["stage_logic"] = [hop["cell"] for hop in stage["path"][:-1]]
    records.append(record)

output = os.environ.get("CROSSINGS_OUT", "crossings_route.json")
with open(output, "w") as handle:
    json.dump(records, handle, indent=1)
behind = sum(1 for record in records for stage in record["stages"] if len(stage["path"]) > 1)
print(f"crossings_route: {len(records)} first stages written to {output}, "
      f"{sum(len(record['stages']) for record in records)} later stages, {behind} of them behind logic")
