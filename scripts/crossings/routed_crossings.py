#!/usr/bin/env python3
# Routed bounds of the clock crossings

import argparse
import fnmatch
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
DEFAULT_SETTLING = ["core=4.4", "sdram=4.5", "host=4.5", "osc=4.3"]

# The settling times hold for a device MTBF of 1,000 years over this many bits.
MAX_STAGES = 512

# Words held beside a toggle, outside any FIFO or handshake: launch register
# glob, announcing synchronizer, glob of the toggle register that feeds it.
DEFAULT_HELD = ["u_subsystem.u_control.frame_number_TRELLIS_FF_Q*,u_subsystem.u_bridge.u_status_sync,"
                "u_subsystem.u_control.frame_start_toggle_TRELLIS_FF_Q"]

# FIFOs whose entries are a constant, so synthesis keeps no storage
DEFAULT_NO_STORAGE = ["*.burst_fifo"]

# The reader takes a word this many destination edges after the first stage
# takes its pointer or toggle: two where the word is loaded as the second
# stage shows the change, three where a direct FIFO read waits for r_valid.
USE_EDGES = {"fifo": 3, "read-ahead fifo": 2, "block RAM fifo": 2, "handshake": 2, "held": 2}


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

    def stage_path(self, first, stage):
        """Data pin of a later stage and the longest delay from the first stage's Q to it, routes and LUTs."""
        previous, total = self.pin(first, "Q"), 0.0
        into = None
        for hop in stage["path"]:
            into = self.pin(hop["cell"], hop["input"])
            driver = self.design.driver.get(into)
            if into is None or previous is None or driver is None or driver[0] != previous:
                return None, None
            total += driver[2]
            if "output" in hop:
                previous = self.pin(hop["cell"], hop["output"])
                arcs = [high for end, _, high in self.design.arcs_from.get(into, []) if end == previous]
                if not arcs:
                    return None, None
                total += max(arcs)
        return into, total

    def setup(self, pin):
        cell, port = self.design.pin_names[pin]
        values = [check[4][1] for check in self.design.sdf.cells[cell].checks if check[0] == port]
        return max(values) if values else None

    def clock_arrival(self, cell, port="CLK"):
        pin = self.pin(cell, port)
        if pin is None or pin not in self.design.driver:
            return None
        try:
            _, _, low, high = self.clocks.trace(pin)
        except SdfError:
            return None
        return low, high

    def clock_net(self, cell, port="CLK"):
        # the driving pin names the clock network
        pin = self.pin(cell, port)
        return self.design.driver[pin][0] if pin in self.design.driver else None

    def clock_to_out_min(self, cell):
        pin = self.pin(cell, "CLK")
        arcs = [low for out, low, _ in self.design.arcs_from.get(pin, []) if self.design.pin_names[out][1] == "Q"]
        return min(arcs) if arcs else None

    def register_inputs(self):
        # every pin with a setup check, with its clock port and worst setup
        inputs = {}
        for cell in self.design.sdf.cells.values():
            for data, _, clock, _, setup, _ in cell.checks:
                pin = self.pin(cell.name, data)
                if pin is not None:
                    old = inputs.get(pin)
                    inputs[pin] = (clock, max(setup[1], old[1]) if old else setup[1])
        return inputs

    def hold(self, pin):
        cell, port = self.design.pin_names[pin]
        values = [check[5][1] for check in self.design.sdf.cells[cell].checks if check[0] == port]
        return max(values) if values else 0.0

    def forward(self, starts, stops):
        """Latest arrival at every stop pin that the start pins reach through logic."""
        design = self.design

        def edges(pin):
            if pin in stops or pin in design.clock_pins:
                return []
            return design.fanout.get(pin, []) + design.arcs_from.get(pin, [])

        # gather the pins reached and order them
        reached, stack = set(starts), list(starts)
        while stack:
            for sink, _, _ in edges(stack.pop()):
                if sink not in reached:
                    reached.add(sink)
                    stack.append(sink)
        pending = dict.fromkeys(reached, 0)
        for pin in reached:
            for sink, _, _ in edges(pin):
                pending[sink] += 1
        arrival = {pin: value for pin, value in starts.items() if pending[pin] == 0}
        ready = list(arrival)
        done = 0
        while ready:
            pin = ready.pop()
            done += 1
            for sink, _, high in edges(pin):
                arrival[sink] = max(arrival.get(sink, float("-inf")), arrival[pin] + high)
                pending[sink] -= 1
                if pending[sink] == 0:
                    ready.append(sink)
        if done != len(reached):
            raise SdfError(f"the logic after {design.name(next(iter(starts)))} holds a loop")
        return {pin: value for pin, value in arrival.items() if pin in stops}


def read_ram_delay(database, speed):
    # The SDF gives a LUT RAM no write-clock arc, so take it from the timing database.
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}", "cells.json")
    try:
        with open(path) as handle:
            cells = json.load(handle)
        arcs = [max(entry["rising"][2], entry["falling"][2]) / 1000.0 for entry in cells["SDPRAME"]
                if entry["type"] == "IOPath" and entry["from_pin"] == "WCK"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the LUT RAM write delay from {path}: {error}")
    if not arcs:
        fail(f"{path} gives no LUT RAM write-clock arc")
    return max(arcs)


def word_groups(timing, groups, args):
    """Each stored or held word with its launch cells, kind and announcing synchronizer."""
    cells = timing.design.sdf.cells
    found, problems = [], []

    def under(prefix):
        return sorted(name for name in cells if name.startswith(prefix))

    for instance in sorted(groups):
        match = re.match(r"^(.*)\.(wptr_sync|req_crossing)$", instance)
        if not match:
            continue
        owner, bits = match.group(1), groups[instance]
        if match.group(2) == "req_crossing":
            launch = [(name, "Q") for name in under(owner + ".data_hold") if cells[name].type == "TRELLIS_FF"]
            found.append(dict(name=owner, kind="handshake", launch=launch, bits=bits))
            continue
        ram = [(name, "F") for name in under(owner + ".mem.") if cells[name].type == "TRELLIS_COMB"
               and timing.pin(name, "WCK") is not None]
        block = [(name, None) for name in under(owner + ".storage.mem") if cells[name].type == "DP16KD"]
        if block:
            kind = "block RAM fifo"
        elif under(owner + ".g_read_ahead."):
            kind = "read-ahead fifo"
        else:
            kind = "fifo"
        if not ram and not block and any(fnmatch.fnmatchcase(owner, rule) for rule in args.no_storage):
            print(f"check-crossings: {owner} keeps no storage, its entries are constant")
            continue
        found.append(dict(name=owner, kind=kind, launch=ram + block, bits=bits))

    for rule in args.held or DEFAULT_HELD:
        fields = rule.split(",")
        if len(fields) != 3:
            fail(f"bad held word rule {rule}")
        pattern, instance, toggle = fields
        launch = [(name, "Q") for name in sorted(cells) if fnmatch.fnmatchcase(name, pattern)
                  and cells[name].type == "TRELLIS_FF"]
        bits = [b for b in groups.get(instance, []) if fnmatch.fnmatchcase(b.get("source") or "", toggle)]
        name = re.sub(r"_TRELLIS_FF_Q.*$", "", launch[0][0]) if launch else pattern
        if not bits:
            problems.append(f"{name}: no first stage of {instance} is fed by {toggle}")
            continue
        found.append(dict(name=name, kind="held", launch=launch, bits=bits))
    return found, problems


def bound_words(timing, words, clocks, ram_delay):
    """Slack of every stored or held word against its pointer or toggle."""
    inputs = timing.register_inputs()
    rows, problems = [], []
    for word in words:
        name, kind, bits = word["name"], word["kind"], word["bits"]
        if not word["launch"]:
            problems.append(f"{name}: no {'held' if kind in ('handshake', 'held') else 'stored'} word "
                            f"found in the SDF, so its data path is not bounded")
            continue

        # Find the earliest edge at which a first stage can take the change,
        # from the fastest pointer or toggle bit.
        earliest, capture_net, source_net, period = None, None, None, None
        for b in bits:
            if is_constant(b):
                continue
            first, source = b["cell"], b.get("source")
            pin, _ = timing.data_input(first, source)
            tco = timing.clock_to_out_min(source) if source else None
            launch_clock, capture_clock = timing.clock_arrival(source or ""), timing.clock_arrival(first)
            if None in (pin, tco, launch_clock, capture_clock):
                problems.append(f"{name}: no pointer timing for {first} in the SDF")
                continue
            route_low = timing.design.driver[pin][1]
            edge = launch_clock[0] + tco + route_low - max(timing.hold(pin), 0.0) - capture_clock[1]
            if earliest is None or edge < earliest:
                earliest = edge
            capture_net, source_net = timing.clock_net(first), timing.clock_net(source)
            period = domain_of(b.get("clock"), clocks)[1]
        if earliest is None or period is None:
            problems.append(f"{name}: pointer or toggle timing unknown")
            continue
        edges = USE_EDGES[kind]

        # launch every word from its write or hold edge
        starts, block_reads = {}, []
        for cell, port in word["launch"]:
            if port is None:
                # A block RAM keeps the word inside, so the read port's clock is the end.
                ports = {p: timing.clock_net(cell, p) for p in ("CLKA", "CLKB")}
                write = [p for p, net in ports.items() if net == source_net]
                read = [p for p, net in ports.items() if net == capture_net]
                arrival = timing.clock_arrival(cell, write[0]) if write else None
                capture = timing.clock_arrival(cell, read[0]) if read else None
                if arrival is None or capture is None:
                    problems.append(f"{name}: {cell} has no port on each clock in the SDF")
                    continue
                block_reads.append((cell, arrival[1], capture[0]))
                continue
            clock_port = "WCK" if port == "F" else "CLK"
            arrival = timing.clock_arrival(cell, clock_port)
            out = timing.pin(cell, port)
            delay = ram_delay if port == "F" else timing.clock_to_out(cell)
            if arrival is None or delay is None:
                problems.append(f"{name}: no launch timing for {cell} in the SDF")
                continue
            if timing.clock_net(cell, clock_port) != source_net:
                problems.append(f"{name}: {cell} is not on the clock of the pointer or toggle")
                continue
            if out is not None:
                starts[out] = arrival[1] + delay

        # follow the words into the reader's registers
        ends = []
        try:
            reached = timing.forward(starts, inputs) if starts else {}
        except SdfError as error:
            problems.append(f"{name}: {error}")
            continue
        for pin, arrival in reached.items():
            cell, _ = timing.design.pin_names[pin]
            clock_port, setup = inputs[pin]
            net = timing.clock_net(cell, clock_port)
            if net == source_net:
                continue
            if net != capture_net:
                problems.append(f"{name}: the word reaches {timing.design.name(pin)} on a third clock")
                continue
            capture = timing.clock_arrival(cell, clock_port)
            if capture is None:
                problems.append(f"{name}: no clock arrival at {cell}")
                continue
            ends.append((arrival + setup, earliest + edges * period + capture[0], timing.design.name(pin)))
        for cell, arrival, capture in block_reads:
            ends.append((arrival, earliest + edges * period + capture, f"{cell} read port"))
        if not ends:
            problems.append(f"{name}: no path from the {kind} word to a register on the reader's clock")
            continue

        data, bound, end = min(ends, key=lambda e: e[1] - e[0])
        slack = bound - data
        source_domain = next((domain_of(b.get("source_clock"), clocks)[0] for b in bits), None)
        destination = domain_of(bits[0].get("clock"), clocks)[0]
        rows.append((source_domain or "?", destination or "?", kind, len(word["launch"]), len(ends), edges,
                     data, bound, slack, name, end))
        if slack < 0:
            problems.append(f"{name}: {kind} word settles at {end} {data:.2f} ns after its write edge, "
                            f"bound {bound:.2f} ns (slack {slack:.2f} ns)")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="first-stage records from the post-route script")
    parser.add_argument("--sdf", required=True, help="SDF of the same route")
    parser.add_argument("--clock", action="append", default=[], help="NET_PATTERN=DOMAIN:PERIOD_NS, tried first")
    parser.add_argument("--settling", action="append", default=[], help="DOMAIN=NS, tried first")
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--held", action="append", help="LAUNCH_GLOB,SYNCHRONIZER,TOGGLE_GLOB, replaces the default")
    parser.add_argument("--no-storage", action="append", default=DEFAULT_NO_STORAGE, help="FIFO instance glob")
    parser.add_argument("--trellis-db", default="/usr/local/share/trellis/database")
    parser.add_argument("--speed", default="8")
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
    later, through_logic = 0, 0
    for instance, bits in sorted(groups.items()):
        dest, dest_period = domain_of(bits[0].get("clock"), clocks)
        sources = {("pin", None) if b.get("source_type") == "TRELLIS_IO" else domain_of(b.get("source_clock"), clocks)
                   for b in bits if not is_constant(b)}
        live = [b for b in bits if not is_constant(b)]
        gray = bool(re.search(r"(^|\.)((wptr|rptr)_sync|u_capture_sent_sync)$", instance))
        if dest is None or dest not in settling:
            problems.append(f"{instance}: destination clock {bits[0].get('clock')} not known")

        # Find the settling time left to each bit. A later stage may sit
        # behind LUTs, and then the whole path counts against its settling.
        worst_settling, worst_route, route_bound = None, 0.0, None
        for b in bits:
            first, stages = b["cell"], b.get("stages")
            if not stages:
                problems.append(f"{instance}: {first} has no second stage")
                continue
            if b.get("logic_beyond"):
                problems.append(f"{instance}: {first} drives logic deeper than the post-route script follows "
                                f"({', '.join(b['logic_beyond'])}), so the registers behind it are not bounded")
            for stage in stages:
                second, logic = stage["cell"], len(stage["path"]) - 1
                cells = [first, second] + [hop["cell"] for hop in stage["path"][:-1]]
                missing = [cell for cell in cells if cell not in timing.design.sdf.cells]
                if missing:
                    problems.append(f"{instance}: {', '.join(missing)} not in the SDF, which belongs to another route")
                    continue
                stage_pin, stage_route = timing.stage_path(first, stage)
                tco = timing.clock_to_out(first)
                setup = timing.setup(stage_pin) if stage_pin is not None else None
                launch, capture = timing.clock_arrival(first), timing.clock_arrival(second)
                if None in (stage_pin, tco, setup, launch, capture) or dest_period is None:
                    problems.append(f"{instance}: no complete stage timing for {second} in the SDF")
                    continue
                through_logic += 1 if logic else 0
                later += 1
                fixed = dest_period - tco - setup + capture[0] - launch[1]
                left = fixed - stage_route
                bound = fixed - settling.get(dest, float("inf"))
                if worst_settling is None or left < worst_settling:
                    worst_settling, route_bound = left, bound
                worst_route = max(worst_route, stage_route)
                if left < settling.get(dest, float("inf")):
                    path = f"stage path {stage_route:.2f} ns through {logic} LUT{'s' if logic > 1 else ''}" if logic \
                        else f"stage route {stage_route:.2f} ns"
                    problems.append(f"{instance}: {second} gets {left:.2f} ns of settling, {settling[dest]:.1f} ns "
                                    f"required ({path}, bound {bound:.2f} ns)")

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
              f"({tightest[0]}), worst stage path {max(r[9] for r in rows):.2f} ns")
    print(f"check-crossings: {through_logic} of {later} later stages are reached through LUTs, "
          f"their whole path counted against settling")
    print(f"check-crossings: {sum(r[8] for r in rows)} of {sum(r[3] for r in rows)} stage pairs share a slice, "
          f"which is not required")

    # bound the words beside the pointers and toggles
    words, word_problems = word_groups(timing, groups, args)
    word_rows, bound_problems = bound_words(timing, words, clocks, read_ram_delay(args.trellis_db, args.speed))
    problems += word_problems + bound_problems
    print()
    print(f"{'from':6} {'to':6} {'kind':15} {'cells':>5} {'ends':>5} {'edges':>5} {'data':>6} {'bound':>6} "
          f"{'slack':>6}  word")
    for src, dst, kind, cells, ends, edges, data, bound, slack, name, _ in word_rows:
        print(f"{src:6} {dst:6} {kind:15} {cells:5} {ends:5} {edges:5} {data:6.2f} {bound:6.2f} {slack:6.2f}  {name}")
    print()
    if word_rows:
        tightest = min(word_rows, key=lambda r: r[8])
        print(f"check-crossings: {len(word_rows)} word groups, least slack {tightest[8]:.2f} ns "
              f"({tightest[9]} into {tightest[10]})")

    for problem in problems:
        print(f"check-crossings: {problem}")
    if problems:
        fail(f"{len(problems)} routed bounds not met")
    print("check-crossings: routed PASS")


if __name__ == "__main__":
    main()
