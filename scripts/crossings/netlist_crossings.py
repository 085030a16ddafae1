#!/usr/bin/env python3
# Clock crossings in the synthesized netlist

import argparse
import collections
import fnmatch
import glob
import json
import os
import re
import sys

# Clock roots of the FPGA top, by driving cell port or top-level pin
CLOCK_ROOTS = {
    ("EHXPLLL", "CLKOP"): "sdram",
    ("EHXPLLL", "CLKOS"): "core",
    ("pin", "usb_clk"): "host",
    ("pin", "osc_25m"): "osc",
}

# Cells that only pass a clock along
CLOCK_BUFFERS = {"TRELLIS_IO": ("B", "O"), "DCCA": ("CLKI", "CLKO"), "IB": ("I", "O")}

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "ALU54B", "TRELLIS_IO", "IB", "OB", "BB", "DCCA"}


def fail(message):
    print(f"check-crossings: FAIL, {message}")
    sys.exit(1)


MAPPED_NAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|MULT18X18D|TRELLIS_DPR16X4|DP16KD)_|\$")


def name_rank(label):
    return (bool(MAPPED_NAME.search(label)), -label.count("."), len(label))


def port_group(port):
    return "A" if re.match(r"^(DIA|DOA|ADA|CEA|OCEA|WEA|CSA|RSTA)\d*$", port) else "B"


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            fail(f"top module {top} not in {path}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]

        # name every bit by its register's own net, keeping the other names as aliases
        self.bit_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.bit_names[bit].append(label)
        self.bit_name = {bit: min(labels, key=name_rank) for bit, labels in self.bit_names.items()}

        # index drivers and the pins
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port, index)
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if not isinstance(bit, str) and bit not in self.driver:
                        self.driver[bit] = ("pin", name, index)

    def clock_domain(self, bit, seen=0):
        if isinstance(bit, str):
            return "none"
        if seen > 8:
            return None
        source = self.driver.get(bit)
        if source is None:
            return None
        cell, port, _ = source
        if cell == "pin":
            return CLOCK_ROOTS.get(("pin", port))
        kind = self.cells[cell]["type"]
        if (kind, port) in CLOCK_ROOTS:
            return CLOCK_ROOTS[(kind, port)]
        if kind in CLOCK_BUFFERS:
            in_port, out_port = CLOCK_BUFFERS[kind]
            if port == out_port:
                return self.clock_domain(self.cells[cell]["connections"][in_port][0], seen + 1)
        return None


def build_elements(netlist):
    """Sequential elements with their clock, data-input bits and output bits."""
    elements = {}
    output_owner = {}
    unknown_clocks = []

    def add(key, name, kind, clock_bit, inputs, outputs, async_reset=()):
        domain = netlist.clock_domain(clock_bit)
        if domain is None:
            unknown_clocks.append(name)
        aliases = sorted({a for bit in outputs for a in netlist.bit_names.get(bit, [])}) or [name]
        elements[key] = dict(name=name, kind=kind, domain=domain, inputs=inputs,
                             outputs=outputs, async_reset=list(async_reset), aliases=aliases)
        for bit in outputs:
            output_owner[bit] = key

    for name, cell in netlist.cells.items():
        kind = cell["type"]
        conn = cell["connections"]
        params = cell["parameters"]
        if kind == "TRELLIS_FF":
            q = conn["Q"][0]
            inputs = list(conn["DI"])
            if params.get("CEMUX", "CE").strip() == "CE":
                inputs += conn.get("CE", [])
            mode = params.get("SRMODE", "LSR_OVER_CE").strip()
            if mode not in ("ASYNC", "LSR_OVER_CE", "CE_OVER_LSR"):
                fail(f"register {name} has an unknown SRMODE {mode}")
            if mode != "ASYNC":
                inputs += conn.get("LSR", [])
            reset = conn.get("LSR", []) if mode == "ASYNC" else []
            label = netlist.bit_name.get(q, name)
            add(name, label, kind, conn["CLK"][0], inputs, [q], reset)
        elif kind == "ODDRX1F":
            add(name, name, kind, conn["SCLK"][0], conn["D0"] + conn["D1"], conn["Q"])
        elif kind == "DP16KD":
            # each port is its own element; the write content is tracked below
            for side in ("A", "B"):
                inputs = [b for p, bits in conn.items()
                          if cell["port_directions"][p] == "input" and p not in ("CLKA", "CLKB")
                          and port_group(p) == side for b in bits]
                outputs = [b for p, bits in conn.items()
                           if cell["port_directions"][p] == "output" and port_group(p) == side for b in bits]
                add((name, side), f"{name} port {side}", kind, conn["CLK" + side][0], inputs, outputs)
        elif kind == "TRELLIS_DPR16X4":
            # the write side stores; the read is combinational from RAD
            inputs = conn["DI"] + conn["WAD"] + conn["WRE"]
            add(name, name, kind, conn["WCK"][0], inputs, [])
        elif kind in COMBINATIONAL or kind in ("EHXPLLL", "$scopeinfo"):
            continue
        else:
            fail(f"cell type {kind} ({name}) is not known to the crossing check")
    return elements, output_owner, unknown_clocks


def trace_sources(netlist, elements, output_owner):
    """Map every bit to the set of sequential elements that reach it combinationally."""
    memo = {}
    dpr_of_output = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_DPR16X4":
            for bit in cell["connections"]["DO"]:
                dpr_of_output[bit] = name

    def fanin(bit):
        if bit in output_owner:
            return None, [output_owner[bit]]
        if bit in dpr_of_output:
            cell = netlist.cells[dpr_of_output[bit]]
            return cell["connections"]["RAD"], [dpr_of_output[bit]]
        source = netlist.driver.get(bit)
        if source is None or source[0] == "pin":
            return [], []
        cell = netlist.cells[source[0]]
        if cell["type"] == "EHXPLLL":
            return [], []
        bits = [b for p, bs in cell["connections"].items()
                if cell["port_directions"][p] == "input" for b in bs]
        return bits, []

    # iterative depth-first walk, so long carry chains do not hit the recursion limit
    on_stack = set()

    def sources(root):
        if isinstance(root, str):
            return frozenset()
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            inputs, direct = fanin(bit)
            inputs = [b for b in (inputs or []) if not isinstance(b, str)]
            on_stack.add(bit)
            pending = [b for b in inputs if b not in memo and b not in on_stack]
            if pending:
                stack.extend(pending)
                continue
            # a bit still on the stack closes a combinational loop and adds nothing
            result = set(direct)
            for b in inputs:
                result |= memo.get(b, frozenset())
            memo[bit] = frozenset(result)
            on_stack.discard(bit)
            stack.pop()
        return memo[root]

    return sources


def primary_name(source):
    kind, name, index = source
    return f"{name}[{index}]" if kind == "pin" else f"{name}.{index}"


class RegisterNames:
    """Readable register names for a netlist whose register nets were renamed by mapping."""

    def __init__(self, netlist, netnames):
        self.netlist = netlist

        # list the instances of the design hierarchy, which memories and cells are not
        self.instances = {""}
        for net in netnames.values():
            path = net.get("attributes", {}).get("hdlname", "").split()
            self.instances.update(".".join(path[:depth]) for depth in range(1, len(path)))

        # Guess the module file of every instance from the registers whose data
        # input nets are named in it. Output nets are often named after the port
        # of the next instance, so they are not counted.
        votes = collections.defaultdict(collections.Counter)
        for name, cell in netlist.cells.items():
            file = self.source_file(name)
            if cell["type"] != "TRELLIS_FF" or file == "no source line":
                continue
            for label in netlist.bit_names.get(cell["connections"]["DI"][0], []):
                if parent(label) in self.instances:
                    votes[parent(label)][file] += 1
        self.module_file = {instance: count.most_common(1)[0][0] for instance, count in votes.items()}
        self.cache = {}

    def source_file(self, cell):
        return self.source_line(cell).split(":")[0]

    def source_line(self, cell):
        """First design source line of a cell, skipping the cell library's own files."""
        for where in self.netlist.cells[cell]["attributes"].get("src", "").split("|"):
            match = re.match(r"^([^/:][^:]*):(\d+)", where)
            if match:
                return f"{match.group(1)}:{match.group(2)}"
        return "no source line"

    def describe(self, key, element):
        """Instance, register name and source line of one flip-flop."""
        if key not in self.cache:
            self.cache[key] = self.work_out(key, element)
        return self.cache[key]

    def work_out(self, key, element):
        if element["kind"] != "TRELLIS_FF":
            return parent(element["name"]), element["name"], ""
        cell = self.netlist.cells[key]
        file = self.source_file(key)

        # take the deepest instance of the same file, by the data input first
        candidates = [a for p in ("DI", "Q", "LSR") for bit in cell["connections"].get(p, [])
                      for a in sorted(self.netlist.bit_names.get(bit, []), key=name_rank)] + [key]
        instance = None
        for label in candidates:
            parts = re.sub(r"\[\d+\]$", "", label).split(".")
            instance = next((".".join(parts[:depth]) for depth in range(len(parts) - 1, -1, -1)
                             if self.module_file.get(".".join(parts[:depth])) == file), None)
            if instance is not None:
                break
        # else take the instance of that file nearest to the register's name
        if instance is None:
            near = [i for i, f in self.module_file.items() if f == file]
            instance = max(near, key=lambda i: (len(os.path.commonprefix([i, element["name"]])), -len(i)), default=None)
        if instance is None:
            instance = parent(element["name"])
            while instance not in self.instances:
                instance = parent(instance)

        # name the register by its own net, or by the net its cell was named after
        name = None
        for label in sorted(element["aliases"], key=name_rank):
            base = re.sub(r"\[\d+\]$", "", label)
            if not MAPPED_NAME.search(label) and parent(base) == instance:
                name = base.rsplit(".", 1)[-1]
                break
        match = re.match(r"^(?:(.*)\.)?(\w+?)_TRELLIS_FF_Q(_\d+)?$", key)
        if name is None and match and (match.group(1) or "") == instance and not MAPPED_NAME.search(match.group(2) + "_"):
            name = match.group(2)
        if name is None:
            return instance, f"{instance} register" if instance else "register", self.source_line(key)
        return instance, f"{instance}.{name}" if instance else name, self.source_line(key)


def register_label(names, elements, key):
    if key not in elements:
        return primary_name(key)
    stages = [a for a in elements[key]["aliases"] if re.search(r"\.sync_(meta|out)$", a)]
    if stages:
        return " = ".join(stages)
    instance, name, line = names.describe(key, elements[key])
    if name.endswith("register"):
        return f"{name} {key} ({line})"
    return f"{name} ({line})"


def find_reset_crossings(netlist, elements, output_owner, sources):
    """Registers that decode a register cleared by an assertion that is asynchronous to them."""
    memo = {}

    # trace reset nets back to registers, pins and PLL outputs
    def reset_sources(root):
        if isinstance(root, str):
            return frozenset()
        stack = [root]
        on_stack = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(bit)
            inputs = []
            if bit in output_owner:
                memo[bit] = frozenset([output_owner[bit]])
            elif driver is None:
                memo[bit] = frozenset()
            elif driver[0] == "pin":
                memo[bit] = frozenset([("pin", driver[1], driver[2])])
            elif netlist.cells[driver[0]]["type"] not in COMBINATIONAL:
                memo[bit] = frozenset([("cell", driver[0], driver[1])])
            else:
                cell = netlist.cells[driver[0]]
                inputs = [b for p, bs in cell["connections"].items()
                          if cell["port_directions"][p] == "input" for b in bs if not isinstance(b, str)]
            if bit in memo:
                stack.pop()
                continue
            on_stack.add(bit)
            pending = [b for b in inputs if b not in memo and b not in on_stack]
            if pending:
                stack.extend(pending)
                continue
            memo[bit] = frozenset().union(*(memo.get(b, frozenset()) for b in inputs))
            on_stack.discard(bit)
            stack.pop()
        return memo[root]

    reset_of = {key: frozenset().union(*(reset_sources(b) for b in e["async_reset"]))
                for key, e in elements.items() if e["async_reset"]}
    reset_of = {key: found for key, found in reset_of.items() if found}

    # Find the stages that can only release, so that their clock edge never
    # starts an assertion. A reset synchronizer stage loads the constant
    # opposite to its reset value, or a stage of the same kind on the same reset.
    release_only = set()
    changed = True
    while changed:
        changed = False
        for key in reset_of:
            if key in release_only or elements[key]["kind"] != "TRELLIS_FF":
                continue
            cell = netlist.cells[key]
            cleared = "1" if cell["parameters"].get("REGSET", "RESET").strip() == "SET" else "0"
            data = cell["connections"]["DI"][0]
            if isinstance(data, str):
                stage = data in ("0", "1") and data != cleared
            else:
                before = output_owner.get(data)
                stage = before in release_only and \
                    netlist.cells[before]["connections"]["LSR"] == cell["connections"]["LSR"] and \
                    netlist.cells[before]["parameters"].get("REGSET") == cell["parameters"].get("REGSET")
            if stage:
                release_only.add(key)
                changed = True

    # collect the origins of every assertion, through any number of asynchronous resets
    origin_memo = {}

    def origins(source):
        if source in origin_memo:
            return origin_memo[source]
        if source not in elements:
            origin_memo[source] = frozenset([source])
            return origin_memo[source]
        found = set() if source in release_only else {source}
        origin_memo[source] = frozenset(found)
        for before in reset_of.get(source, ()):
            found |= origins(before)
        origin_memo[source] = frozenset(found)
        return origin_memo[source]

    cleared_by = {key: frozenset().union(*(origins(s) for s in found)) for key, found in reset_of.items()}

    # Pins and PLL outputs that clear every register with a reset form the
    # power-on reset. No domain runs through it, so it is not judged.
    primaries = {o for found in cleared_by.values() for o in found if o not in elements}
    power_on = {o for o in primaries if all(o in found for found in cleared_by.values())}

    hazards = {}
    for key, found in reset_of.items():
        pairs = [(s, o) for s in sorted(found, key=str) for o in sorted(origins(s) - power_on, key=str)]
        if pairs:
            hazards[key] = pairs

    findings = []
    for key, element in elements.items():
        if element["kind"] not in ("TRELLIS_FF", "ODDRX1F") or element["domain"] == "none":
            continue
        decoded = set()
        for bit in element["inputs"]:
            decoded |= sources(bit)
        # A register without a reset holds data for the registers with a reset
        # that it decodes, so it takes the assertions that clear all of them
        # apart from the one being judged.
        own = cleared_by.get(key)
        if own is None:
            neighbours = {n for n in decoded if n in cleared_by and elements[n]["domain"] == element["domain"]}
            shared = collections.Counter(o for n in neighbours for o in cleared_by[n])
        first_stage = element["kind"] == "TRELLIS_FF" and \
            any(re.search(r"\.sync_meta(\[\d+\])?$", a) for a in element["aliases"])
        data_driver = output_owner.get(netlist.cells[key]["connections"]["DI"][0]) if first_stage else None
        for source in decoded & hazards.keys():
            # skip a first stage driven straight from the register, which resolves any change
            if first_stage and data_driver == source:
                continue
            if key not in cleared_by:
                inside = source in neighbours
                others = len(neighbours) - inside
                own = {o for o, n in shared.items() if others and n - (inside and o in cleared_by[source]) == others}
            for reset, origin in hazards[source]:
                if origin in own:
                    continue
                if origin in elements and elements[origin]["domain"] == element["domain"]:
                    continue
                findings.append((source, reset, origin, key))
    return findings, power_on


def parent(label):
    base = re.sub(r"\[\d+\]$", "", label)
    return base.rsplit(".", 1)[0] if "." in base else ""


def instance_of(label):
    base = re.sub(r"\[\d+\]$", "", label)
    return base.rsplit(".", 1)[0] if "." in base else base


def load_exceptions(path):
    rules = []
    if not path:
        return rules
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 2)
            if len(parts) < 3:
                fail(f"{path}:{number}: an exception needs a source, a destination and a reason")
            rules.append(dict(source=parts[0], dest=parts[1], reason=parts[2], used=0))
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="yav1_fpga_top")
    parser.add_argument("--exceptions")
    parser.add_argument("--expected", help="file of crossings that must be present")
    parser.add_argument("--json-out")
    parser.add_argument("--clock", action="append", default=[],
                        help="extra clock root as pin:NAME=DOMAIN or CELLTYPE:PORT=DOMAIN")
    args = parser.parse_args()
    for rule in args.clock:
        match = re.match(r"^([^:]+):([^=]+)=(\w+)$", rule)
        if not match:
            fail(f"bad --clock rule {rule}")
        CLOCK_ROOTS[(match.group(1), match.group(2))] = match.group(3)

    print(f"check-crossings: reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    elements, output_owner, unknown_clocks = build_elements(netlist)
    if unknown_clocks:
        fail(f"{len(unknown_clocks)} registers on no known clock, first {unknown_clocks[:3]}")
    # A register on an undriven clock usually means an unconnected clock port, and
    # synthesis then removes the logic behind it along with its crossings.
    frozen = sorted(e["name"] for e in elements.values() if e["domain"] == "none")
    for name in frozen[:10]:
        print(f"check-crossings: undriven or constant clock: {name}")
    count = collections.Counter(e["domain"] for e in elements.values())
    print("check-crossings: registers per clock: " + ", ".join(f"{d} {n}" for d, n in sorted(count.items())))

    sources = trace_sources(netlist, elements, output_owner)
    names = {key: e["name"] for key, e in elements.items()}
    by_name = collections.defaultdict(list)
    for key, e in elements.items():
        by_name[e["name"]].append(key)

    def has(pattern, domain):
        return any(e["domain"] == domain and any(fnmatch.fnmatchcase(a, pattern) for a in e["aliases"])
                   for e in elements.values())

    def alias(element, pattern):
        return next((a for a in element["aliases"] if re.search(pattern, a)), None)

    exceptions = load_exceptions(args.exceptions)
    crossings = []
    reset_crossings = []
    memory_ports = collections.defaultdict(set)

    # classify every register input that another clock reaches
    print(f"check-crossings: tracing {len(elements)} register inputs")
    for key, element in elements.items():
        if element["kind"] == "DP16KD":
            memory_ports[key[0]].add(element["domain"])
        if element["domain"] == "none":
            continue
        foreign = set()
        for bit in element["inputs"]:
            for source in sources(bit):
                if elements[source]["domain"] not in (element["domain"], "none"):
                    foreign.add(source)
        for source in sorted(foreign, key=lambda k: names[k]):
            crossings.append((source, key))
        for bit in element["async_reset"]:
            for source in sources(bit):
                if elements[source]["domain"] != element["domain"]:
                    reset_crossings.append((source, key))

    results = []
    for source_key, dest_key in crossings:
        source, dest = elements[source_key], elements[dest_key]
        src_name, dst_name = source["name"], dest["name"]
        verdict, kind = None, None
        direct = False
        instance = instance_of(dst_name)
        stage = alias(dest, r"\.sync_meta(\[\d+\])?$")
        if stage:
            dst_name = stage
            instance = instance_of(stage)
            drivers = sources(netlist.cells[dest_key]["connections"]["DI"][0]) \
                if dest["kind"] == "TRELLIS_FF" else set()
            direct = netlist.driver.get(netlist.cells[dest_key]["connections"]["DI"][0], ("",))[0] in \
                [k for k in drivers if elements[k]["kind"] == "TRELLIS_FF"]
            gray = alias(source, r"_gray(\[\d+\])?$") is not None
            kind = "gray pointer" if gray else "synchronizer"
            verdict = "ok" if direct else "logic before first stage"
        else:
            fifo = re.match(r"^(.*)\.mem(\.|\[|$)", alias(source, r"\.mem(\.|\[|$)") or "")
            hold = re.match(r"^(.*)\.data_hold(\[\d+\])?$", alias(source, r"\.data_hold(\[\d+\])?$") or "")
            if fifo and has(glob.escape(fifo.group(1)) + ".wptr_gray*", source["domain"]) and \
                    has(glob.escape(fifo.group(1)) + ".wptr_sync.sync_meta*", dest["domain"]):
                kind, verdict, instance = "fifo data", "ok", fifo.group(1)
            elif hold and has(glob.escape(hold.group(1)) + ".req_toggle", source["domain"]) and \
                    has(glob.escape(hold.group(1)) + ".req_crossing.sync_meta", dest["domain"]):
                kind, verdict, instance = "handshake data", "ok", hold.group(1)
            else:
                kind, verdict = "unsynchronized", "unsynchronized"
        if verdict != "ok":
            for rule in exceptions:
                if any(fnmatch.fnmatchcase(a, rule["source"]) for a in source["aliases"]) and \
                        any(fnmatch.fnmatchcase(a, rule["dest"]) for a in dest["aliases"]):
                    rule["used"] += 1
                    kind, verdict = "exception", "ok"
                    break
        results.append(dict(source=src_name, dest=dst_name, source_clock=source["domain"],
                            dest_clock=dest["domain"], kind=kind, verdict=verdict,
                            source_instance=instance_of(src_name), dest_instance=instance))

    # asynchronous resets may only enter another clock through a reset synchronizer
    reset_results = []
    for source_key, dest_key in reset_crossings:
        stage = alias(elements[dest_key], r"\.sync_(meta|out)$")
        dst_name = stage or elements[dest_key]["name"]
        ok = stage is not None
        reset_results.append(dict(source=elements[source_key]["name"], dest=dst_name,
                                  source_clock=elements[source_key]["domain"],
                                  dest_clock=elements[dest_key]["domain"],
                                  verdict="ok" if ok else "reset released unsynchronized"))

    # Dual-port block RAM with a port on each clock. The storage of a
    # yav1_deep_fifo passes, because its words are read only after their
    # write pointer has crossed through the FIFO's own synchronizer.
    for cell, domains in memory_ports.items():
        if len(domains) > 1:
            fifo = re.match(r"^(.*)\.storage\.mem(\.|\[|$)", cell)
            owned = fifo is not None and \
                any(has(glob.escape(fifo.group(1)) + ".wptr_gray*", d) for d in domains) and \
                any(has(glob.escape(fifo.group(1)) + ".wptr_sync.sync_meta*", d) for d in domains)
            results.append(dict(source=cell, dest=cell, source_clock="/".join(sorted(domains)),
                                dest_clock="", kind="fifo block RAM" if owned else "block RAM on two clocks",
                                verdict="ok" if owned else "unsynchronized",
                                source_instance=cell, dest_instance=fifo.group(1) if owned else cell))

    # table by clock pair and instance
    groups = collections.OrderedDict()
    for r in sorted(results, key=lambda r: (r["source_clock"], r["dest_clock"], r["dest_instance"], r["kind"])):
        group = (r["source_clock"], r["dest_clock"], r["dest_instance"], r["kind"], r["verdict"])
        groups.setdefault(group, []).append(r)
    print()
    print(f"{'from':6} {'to':6} {'bits':>4}  {'kind':15} {'verdict':25} destination instance")
    for (src, dst, instance, kind, verdict), rows in groups.items():
        print(f"{src:6} {dst:6} {len(rows):4}  {kind:15} {verdict:25} {instance}")
    print()

    resets = collections.Counter((r["source_clock"], r["dest_clock"], instance_of(r["dest"]), r["verdict"])
                                 for r in reset_results)
    print(f"{'from':6} {'to':6} {'bits':>4}  reset release into")
    for (src, dst, instance, verdict), n in sorted(resets.items()):
        print(f"{src:6} {dst:6} {n:4}  {instance} ({verdict})")
    print()

    # find registers that see a register of another reset domain change off their clock
    print("check-crossings: tracing reset assertions")
    register_names = RegisterNames(netlist, netlist.netnames)
    findings, power_on = find_reset_crossings(netlist, elements, output_owner, sources)
    print("check-crossings: power-on reset from " + (", ".join(sorted(primary_name(p) for p in power_on)) or "nothing"))

    # group the findings by reset, with the registers it clears and those that decode them
    cases = collections.defaultdict(lambda: dict(origins=set(), cleared=collections.defaultdict(set),
                                                 decoders=collections.defaultdict(set)))
    for source, reset, origin, dest in findings:
        case = cases[(register_label(register_names, elements, reset), elements[source]["domain"])]
        case["origins"].add(register_label(register_names, elements, origin) +
                            f" ({elements[origin]['domain'] if origin in elements else 'pin'})")
        case["cleared"][register_names.describe(source, elements[source])].add(source)
        case["decoders"][register_names.describe(dest, elements[dest]) + (elements[dest]["domain"],)].add(dest)
    reset_crossings = []
    for (reset, domain), case in sorted(cases.items()):
        print(f"check-crossings: reset crossing: {reset} ({domain}) asserts from {', '.join(sorted(case['origins']))}, "
              f"and registers that it does not clear decode what it clears")
        cleared = [dict(register=n, line=l, bits=len(k)) for (i, n, l), k in sorted(case["cleared"].items())]
        decoders = [dict(register=n, line=l, clock=c, bits=len(k))
                    for (i, n, l, c), k in sorted(case["decoders"].items())]
        for item in cleared:
            print(f"    cleared {item['register']} ({item['line']}), {item['bits']} bits")
        for item in decoders:
            print(f"    decoder {item['register']} ({item['line']}, {item['clock']}), {item['bits']} bits")
        reset_crossings.append(dict(reset=reset, clock=domain, origins=sorted(case["origins"]),
                                    cleared=cleared, decoders=decoders))
    print(f"check-crossings: {len(reset_crossings)} reset crossings")
    print()

    bad = [r for r in results if r["verdict"] != "ok"]
    bad_resets = [r for r in reset_results if r["verdict"] != "ok"]
    for r in bad[:40]:
        print(f"check-crossings: {r['verdict']}: {r['source']} ({r['source_clock']}) -> {r['dest']} ({r['dest_clock']})")
    for r in bad_resets[:20]:
        print(f"check-crossings: {r['verdict']}: {r['source']} ({r['source_clock']}) -> {r['dest']} ({r['dest_clock']})")
    for rule in exceptions:
        if rule["used"] == 0:
            print(f"check-crossings: exception {rule['source']} -> {rule['dest']} matched nothing")

    # every required crossing must still be in the netlist
    absent = []
    if args.expected:
        with open(args.expected) as handle:
            for line in handle:
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if len(fields) != 3:
                    fail(f"{args.expected}: bad line {line.strip()}")
                instance, src, dst = fields
                if not any(r["dest_instance"] == instance and r["source_clock"] == src and r["dest_clock"] == dst
                           for r in results):
                    absent.append(f"{instance} ({src} to {dst})")
        for item in absent:
            print(f"check-crossings: required crossing missing from the netlist: {item}")

    if args.json_out:
        with open(args.json_out, "w") as handle:
            json.dump(dict(crossings=results, resets=reset_results, reset_crossings=reset_crossings), handle, indent=1)

    pairs = collections.Counter((r["source_clock"], r["dest_clock"]) for r in results)
    summary = ", ".join(f"{s}->{d} {n}" for (s, d), n in sorted(pairs.items()))
    print(f"check-crossings: {len(results)} crossing bits ({summary}), "
          f"{len(groups)} groups, {len(reset_results)} reset bits")
    if not results:
        fail("no crossing found, so the netlist cannot be the whole design")
    if bad or bad_resets or reset_crossings or frozen or absent or any(r["used"] == 0 for r in exceptions):
        fail(f"{len(bad)} unsynchronized crossing bits, {len(bad_resets)} unsynchronized reset bits, "
             f"{len(reset_crossings)} reset crossings, "
             f"{len(frozen)} registers on an undriven or constant clock, {len(absent)} required crossings missing")
    print("check-crossings: structural PASS")


if __name__ == "__main__":
    main()
