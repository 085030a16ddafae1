#!/usr/bin/env python3
# Planted faults in a copy of an SDF

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_network import Database, pip_class, split_wire  # noqa: E402


def fail(message):
    print(f"plant: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("late-branch", "late-route", "unknown-construct", "truncated", "no-pairs",
                                          "fabric-branch", "garbled-route", "broken-route", "broken-branch",
                                          "unrouted-pin", "truncated-route", "tool-delay"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", help="register whose clock branch is made late")
    parser.add_argument("--delay", type=float, default=2.0, help="late branch or route delay in ns")
    parser.add_argument("--from-pin", help="driver pin, cell/port, of the late route")
    parser.add_argument("--to-cell", help="cell at the end of the late route, every sink of --from-pin if left out")
    parser.add_argument("--clock", help="global buffer whose registers lose their output connections")
    parser.add_argument("--port", default="CLK", help="clock pin of --cell in a clock route table")
    parser.add_argument("--hops", type=int, default=12, help="span hops of a clock branch moved onto the fabric")
    parser.add_argument("--trellis-db", help="Project Trellis database folder, for fabric-branch")
    args = parser.parse_args()

    if args.fault in ("fabric-branch", "garbled-route", "broken-route", "broken-branch", "unrouted-pin",
                      "truncated-route", "tool-delay"):
        plant_route(args)
        return

    with open(args.source) as handle:
        lines = handle.readlines()
    changed = 0

    # delay one global buffer branch
    if args.fault == "late-branch":
        pattern = re.compile(r"^(\s*\(INTERCONNECT \\\$gbuf\S+/CLKO " + re.escape(args.cell) + r"/CLK) .*\)$")
        picoseconds = round(args.delay * 1000)
        for index, line in enumerate(lines):
            match = pattern.match(line.rstrip("\n"))
            if match:
                lines[index] = f"{match.group(1)} ({picoseconds}:{picoseconds}:{picoseconds}) " \
                               f"({picoseconds}:{picoseconds}:{picoseconds}))\n"
                changed += 1

    # delay one route between two cells
    elif args.fault == "late-route":
        picoseconds = round(args.delay * 1000)
        for index, line in enumerate(lines):
            fields = line.split()
            if len(fields) < 3 or fields[0] != "(INTERCONNECT":
                continue
            source = re.sub(r"\\(.)", r"\1", fields[1])
            sink = re.sub(r"\\(.)", r"\1", fields[2]).rsplit("/", 1)[0]
            if source == args.from_pin and args.to_cell in (None, sink):
                indent = line[:len(line) - len(line.lstrip())]
                lines[index] = f"{indent}(INTERCONNECT {fields[1]} {fields[2]} ({picoseconds}:{picoseconds}:{picoseconds}) " \
                               f"({picoseconds}:{picoseconds}:{picoseconds}))\n"
                changed += 1

    # turn an ABSOLUTE block into INCREMENT
    elif args.fault == "unknown-construct":
        for index, line in enumerate(lines):
            if line.strip() == "(ABSOLUTE" and index > 20:
                lines[index] = line.replace("(ABSOLUTE", "(INCREMENT")
                changed = 1
                break

    # cut the file short
    elif args.fault == "truncated":
        lines = lines[:-3]
        changed = 1

    # drop the outputs of one clock's registers
    elif args.fault == "no-pairs":
        branch = re.compile(r"^\s*\(INTERCONNECT \\\$gbuf\\\$" + re.escape(args.clock) + r"\S*/CLKO (\S+)/CLK ")
        registers = {match.group(1) for match in map(branch.match, lines) if match}
        kept = []
        for line in lines:
            fields = line.split()
            if len(fields) > 1 and fields[0] == "(INTERCONNECT" and fields[1].rsplit("/", 1)[0] in registers:
                changed += 1
                continue
            kept.append(line)
        lines = kept

    if not changed:
        fail(f"the {args.fault} fault matched nothing in {args.source}")
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"plant: {args.fault}, {changed} lines changed in {args.target}")


def plant_route(args):
    """Faults in a copy of a clock route table."""
    with open(args.source) as handle:
        lines = handle.readlines()
    sink = None
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and fields[2] == args.cell and fields[3] == args.port:
            sink = (fields[1], fields[4])
    if args.fault != "truncated-route" and sink is None:
        fail(f"{args.cell}/{args.port} has no sink line in {args.source}")
    driving = [index for index, line in enumerate(lines) if line.startswith("pip\t")
               and line.split("\t")[1] == sink[0] and line.split("\t")[4] == sink[1]] if sink else []
    changed = 0

    # Route the last pip of one register's branch through span wires of the
    # fabric, which the database times, so that its clock arrives late.
    if args.fault == "fabric-branch":
        database = Database(args.trellis_db)
        index = driving[0]
        fields = lines[index].rstrip("\n").split("\t")
        x, y, _ = split_wire(sink[1])
        step = -6 if x >= 6 * args.hops else 6
        base = "H06W0303" if step < 0 else "H06E0303"
        wires = [fields[3]] + [f"X{x + step * hop}/Y{y}/{base}" for hop in range(args.hops + 1)] + [sink[1]]
        chain = []
        for number, (upstream, downstream) in enumerate(zip(wires, wires[1:])):
            found = database.delay(pip_class(upstream, downstream), 1)
            # nextpnr scales the database by 1.1 and gives an unclassed pip 50 ps
            tool = 0.050 if found is None else found[1] * 1.1
            low = 0.050 if found is None else found[0] * 1.1
            chain.append(f"pip\t{sink[0]}\tplanted{number}\t{upstream}\t{downstream}\t1\t{low:.4f}\t{tool:.4f}\n")
        lines[index:index + 1] = chain
        changed = len(chain)
        lines = [line for line in lines if not line.startswith("end\t")]
        counts = [sum(1 for line in lines if line.startswith(kind + "\t")) for kind in ("net", "pip", "sink")]
        lines.append("end\t" + "\t".join(str(count) for count in counts) + "\n")

    # a pip line with its fanout garbled
    elif args.fault == "garbled-route":
        fields = lines[driving[0]].split("\t")
        fields[5] = "many"
        lines[driving[0]] = "\t".join(fields)
        changed = 1

    # drop the pip that drives one register's clock pin
    elif args.fault == "broken-route":
        del lines[driving[0]]
        lines = [line if not line.startswith("end\t") else
                 "\t".join(line.split("\t")[:2] + [str(int(line.split("\t")[2]) - 1)] + line.split("\t")[3:])
                 for line in lines]
        changed = 1

    # drop the tap pip that drives the branch of one register's tile
    elif args.fault == "broken-branch":
        database = Database(args.trellis_db)
        pips = {line.split("\t")[4]: index for index, line in enumerate(lines)
                if line.startswith("pip\t") and line.split("\t")[1] == sink[0]}
        wire = sink[1]
        while wire in pips:
            wire = lines[pips[wire]].split("\t")[3]
        branch = database.feeder(wire)
        if branch not in pips:
            fail(f"the branch {branch} of {wire} has no pip in {args.source}")
        del lines[pips[branch]]
        lines = [line if not line.startswith("end\t") else
                 "\t".join(line.split("\t")[:2] + [str(int(line.split("\t")[2]) - 1)] + line.split("\t")[3:])
                 for line in lines]
        changed = 1

    # give the pip into one register's clock pin another delay in nextpnr's column
    elif args.fault == "tool-delay":
        fields = lines[driving[0]].rstrip("\n").split("\t")
        fields[7] = f"{float(fields[7]) + 0.020:.4f}"
        lines[driving[0]] = "\t".join(fields) + "\n"
        changed = 1

    # drop one register's sink line
    elif args.fault == "unrouted-pin":
        kept = [line for line in lines if not (line.startswith("sink\t") and line.split("\t")[2] == args.cell
                                               and line.split("\t")[3] == args.port)]
        changed = len(lines) - len(kept)
        lines = [line if not line.startswith("end\t") else
                 "\t".join(line.split("\t")[:3] + [str(int(line.split("\t")[3]) - changed)]) + "\n"
                 for line in kept]

    # cut the table short
    elif args.fault == "truncated-route":
        lines = lines[:len(lines) // 2]
        changed = 1

    if not changed:
        fail(f"the {args.fault} fault matched nothing in {args.source}")
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"plant: {args.fault}, {changed} lines changed in {args.target}")


if __name__ == "__main__":
    main()
