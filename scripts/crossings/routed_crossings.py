#!/usr/bin/env python3
# Routed bounds of the clock crossings

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hold"))
from sdf import ClockTree, Design, SdfError, read  # noqa: E402

# clock net name patterns, in order, with their periods in ns
DEFAULT_CLOCKS = ["usb_clk=host:10", "clk_sdram=sdram:10", "CLKOP=sdram:10",
                  "clk_core=core:20", "CLKOS=core:20", "osc_25m=osc:40"]

# Minimum settling time between the stages, by destination clock, from the
# MTBF derivation in the crossing guide (assumed flip-flop figures).
DEFAULT_SETTLING = ["core=4.3", "sdram=4.4", "host=4.4", "osc=4.3"]

# The settling times hold for a device MTBF of 1,000 years over this many bits.
MAX_STAGES = 256


def fail(message):
    print(f"check-crossings: FAIL, {message}")
    sys.exit(1)


def parse_clocks(rules):
    clocks = []
    for rule in rules:
        match = re.match(r"^([^=]+)=(\w+):([0-9.]+)$", rule)
        if not match:
            fail(f"bad clock rule {rule}")
        clocks.append((match.group(1), match.group(2), float(match.group(3))))
    return clocks


def parse_settling(rules):
    settling = {}
    for rule in rules:
        match = re.match(r"^(\w+)=([0-9.]+)$", rule)
        if not match:
            fail(f"bad settling rule {rule}")
        settling.setdefault(match.group(1), float(match.group(2)))
    return settling


def domain_of(net, clocks):
    if not net:
        return None, None
    for pattern, domain, period in clocks:
        if pattern in net:
            return domain, period
    return None, None


def is_constant(record):
    return record.get("data_net") in (None, "$PACKER_VCC_NET", "$PACKER_GND_NET")


def site(bel):
    tile, _, slot = bel.partition("/SLICE")
    return tile, tile + "/SLICE" + slot[:1]


class Timing:
    """Delays of one synchronizer bit, from the SDF of the same route."""

    def __init__(self, path):
        try:
            self.design = Design(read(path))
            self.clocks = ClockTree(self.design)
        except SdfError as error:
            fail(f"{path}: {error}")
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    def pin(self, cell, port):
        return self.design.pin_ids.get((cell, port))

    def clock_to_out(self, cell):
        pin = self.pin(cell, "CLK")
        arcs = [high for out, _, high in self.design.arcs_from.get(pin, []) if self.design.pin_names[out][1] == "Q"]
        return max(arcs) if arcs else None

    def data_input(self, cell, source_cell):
        # the register input that the source drives, M or DI
        for port in ("M", "DI"):
            pin = self.pin(cell, port)
            if pin is not None and pin in self.design.driver:
                driver, _, high = self.design.driver[pin]
                if source_cell is None or self.design.cell_of(driver) == source_cell:
                    return pin, high
        return None, None

    def setup(self, pin):
        cell, port = self.design.pin_names[pin]
        values = [check[4][1] for check in self.design.sdf.cells[cell].checks if check[0] == port]
        return max(values) if values else None

    def clock_arrival(self, cell):
        pin = self.pin(cell, "CLK")
        if pin not in self.clocks.arrival:
            return None
        _, _, low, high = self.clocks.arrival[pin]
        return low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="first-stage records from the post-route script")
    parser.add_argument("--sdf", required=True, help="SDF of the same route")
    parser.add_argument("--clock", action="append", default=[], help="NET_PATTERN=DOMAIN:PERIOD_NS, tried first")
    parser.add_argument("--settling", action="append", default=[], help="DOMAIN=NS, tried first")
    parser.add_argument("--margin", type=float, default=2.0)
    args = parser.parse_args()
    clocks = parse_clocks(args.clock + DEFAULT_CLOCKS)
    settling = parse_settling(args.settling + DEFAULT_SETTLING)

    try:
        with open(args.route) as handle:
            records = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the routed figures: {error}")
    timing = Timing(args.sdf)
    print(f"check-crossings: {len(records)} synchronizer first stages, pointer margin {args.margin:.1f} ns, "
          f"settling " + ", ".join(f"{domain} {value:.1f} ns" for domain, value in sorted(settling.items())))
    if not records:
        fail("the post-route script found no synchronizer")
    if len(records) > MAX_STAGES:
        fail(f"{len(records)} synchronizer bits, more than the {MAX_STAGES} that the settling times assume")

    groups = {}
    for record in records:
        groups.setdefault(record["instance"], []).append(record)

    # check both pointers of every FIFO
    problems = []
    for instance in sorted(groups):
        match = re.search(r"^(.*)\.(wptr|rptr)_sync$", instance)
        if match:
            other = f"{match.group(1)}.{'rptr' if match.group(2) == 'wptr' else 'wptr'}_sync"
            if other not in groups:
                problems.append(f"{instance}: the FIFO's other pointer synchronizer {other} is missing")

    rows = []
    for instance, bits in sorted(groups.items()):
        dest, dest_period = domain_of(bits[0].get("clock"), clocks)
        sources = {("pin", None) if b.get("source_type") == "TRELLIS_IO" else domain_of(b.get("source_clock"), clocks)
                   for b in bits if not is_constant(b)}
        live = [b for b in bits if not is_constant(b)]
        gray = bool(re.search(r"\.((wptr|rptr)_sync|u_capture_sent_sync)$", instance))
        if dest is None or dest not in settling:
            problems.append(f"{instance}: destination clock {bits[0].get('clock')} not known")

        # find the settling time left to each bit
        worst_settling, worst_route, route_bound = None, 0.0, None
        for b in bits:
            first, second = b["cell"], b.get("second")
            if second is None:
                problems.append(f"{instance}: {first} has no second stage")
                continue
            if first not in timing.design.sdf.cells or second not in timing.design.sdf.cells:
                problems.append(f"{instance}: {first} or {second} is not in the SDF, which belongs to another route")
                continue
            stage_pin, stage_route = timing.data_input(second, first)
            tco = timing.clock_to_out(first)
            setup = timing.setup(stage_pin) if stage_pin is not None else None
            launch, capture = timing.clock_arrival(first), timing.clock_arrival(second)
            if None in (stage_pin, tco, setup, launch, capture) or dest_period is None:
                problems.append(f"{instance}: no complete stage timing for {second} in the SDF")
                continue
            fixed = dest_period - tco - setup + capture[0] - launch[1]
            left = fixed - stage_route
            bound = fixed - settling.get(dest, float("inf"))
            if worst_settling is None or left < worst_settling:
                worst_settling, route_bound = left, bound
            worst_route = max(worst_route, stage_route)
            if left < settling.get(dest, float("inf")):
                problems.append(f"{instance}: {second} gets {left:.2f} ns of settling, {settling[dest]:.1f} ns "
                                f"required (stage route {stage_route:.2f} ns, bound {bound:.2f} ns)")

        # time each pointer bit from its source edge
        source_name, period = (None, None)
        arrival = []
        if live:
            if gray and (len(sources) != 1 or None in next(iter(sources))):
                problems.append(f"{instance}: source clocks {sorted(str(s) for s in sources)} not one known clock")
            elif gray:
                source_name, period = next(iter(sources))
            else:
                source_name = "/".join(sorted(str(s[0]) for s in sources))
            # An asynchronous pin may drive the first stage straight from its pad.
            for b in live:
                if b.get("source_type") == "TRELLIS_IO" and not gray:
                    continue
                if b.get("source_type") != "TRELLIS_FF":
                    problems.append(f"{instance}: {b.get('data_net')} reaches the first stage through logic")
                    continue
                pin, route = timing.data_input(b["cell"], b.get("source"))
                tco = timing.clock_to_out(b.get("source"))
                if pin is None or tco is None:
                    problems.append(f"{instance}: no source timing for {b['cell']} in the SDF")
                    continue
                arrival.append(tco + route)
        worst = max(arrival) if arrival else None
        skew = (max(arrival) - min(arrival)) if arrival else None
        bound = (period - args.margin) if period else None
        if gray and (worst is None or bound is None):
            problems.append(f"{instance}: pointer bound unknown")
        elif gray and worst >= bound:
            problems.append(f"{instance}: latest pointer bit at {worst:.2f} ns, bound {bound:.2f} ns")

        same_slice = sum(1 for b in bits if b.get("second_bel") and site(b["bel"])[1] == site(b["second_bel"])[1])
        rows.append((instance, source_name or ("reset" if not live else "?"), dest or "?", len(bits), gray,
                     worst, skew, bound, same_slice, worst_route, worst_settling, route_bound))

    # print one row per synchronizer
    text = lambda value: f"{value:.2f}" if value is not None else "-"
    print()
    print(f"{'from':6} {'to':6} {'bits':>4} {'latest':>7} {'skew':>6} {'bound':>6} {'slice':>5} "
          f"{'stage':>6} {'settle':>6} {'limit':>6}  synchronizer")
    for instance, src, dst, n, gray, worst, skew, bound, slices, route, left, limit in rows:
        print(f"{src:6} {dst:6} {n:4} {text(worst):>7} {text(skew):>6} {text(bound) if gray else '-':>6} "
              f"{slices:5} {route:6.2f} {text(left):>6} {text(limit):>6}  {instance}{' (Gray)' if gray else ''}")
    print()

    pointer_rows = [r for r in rows if r[4] and r[5] is not None and r[7]]
    if pointer_rows:
        worst_row = max(pointer_rows, key=lambda r: r[5] / r[7])
        print(f"check-crossings: {len(pointer_rows)} Gray pointer buses, worst latest bit {worst_row[5]:.2f} ns "
              f"against {worst_row[7]:.2f} ns ({worst_row[0]})")
    settled = [r for r in rows if r[10] is not None]
    if settled:
        tightest = min(settled, key=lambda r: r[10] - settling.get(r[2], 0.0))
        print(f"check-crossings: least settling {tightest[10]:.2f} ns against {settling.get(tightest[2], 0):.1f} ns "
              f"({tightest[0]}), worst stage route {max(r[9] for r in rows):.2f} ns")
    print(f"check-crossings: {sum(r[8] for r in rows)} of {sum(r[3] for r in rows)} stage pairs share a slice, "
          f"which is not required")
    for problem in problems:
        print(f"check-crossings: {problem}")
    if problems:
        fail(f"{len(problems)} routed bounds not met")
    print("check-crossings: routed PASS")


if __name__ == "__main__":
    main()
