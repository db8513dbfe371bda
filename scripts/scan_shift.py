#!/usr/bin/env python3
"""Scan shift simulation of the routed netlist: the shift bench's inputs, and its verdict."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CHAINS = 16
CLOCKS = {"clk": 0, "ring_clk": 1}
SPARE_HEADER = ["cluster", "region", "instance", "master", "kind", "vt", "x_um", "y_um", "branch"]
SPARE_KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "flop", "tie")


def fail(message):
    print(f"FAIL: scan shift: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain list as written by the scan stitching: {chain: (clock, [instance, ...])}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        fail(f"{path} has no chain list header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unreadable line '{line}'")
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if clock not in CLOCKS:
            fail(f"{path}:{number}: unknown clock '{clock}'")
        entry = chains.setdefault(chain, (clock, []))
        if entry[0] != clock:
            fail(f"{path}:{number}: chain {chain} changes clock")
        if position != len(entry[1]):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        entry[1].append(instance)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} has chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_spares(path):
    """Spare map, one row per spare instance after its comment lines: {instance: (master, kind)}."""
    if not path:
        return {}
    try:
        lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the spare map: {error}")
    if not lines or lines[0].split("\t") != SPARE_HEADER:
        fail(f"{path} has no spare map header")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SPARE_HEADER) or fields[4] not in SPARE_KINDS \
                or not re.fullmatch(rf"spare_c\d+_{fields[4]}_\d+", fields[2]):
            fail(f"{path}:{number}: unread line '{line}'")
        if fields[2] in spares:
            fail(f"{path}:{number}: {fields[2]} is listed twice")
        spares[fields[2]] = (fields[3], fields[4])
    if not spares:
        fail(f"{path} lists no spare instance")
    return spares


def spare_counts(spares):
    flops = sum(1 for _, kind in spares.values() if kind == "flop")
    return f"{flops} spare flops and {len(spares) - flops} other spare cells of the spare map set apart"


def netlist_cells(path):
    """Cell of every instance in the netlist, by name without Verilog's escape."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    cells = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        if cell not in ("module", "input", "output", "wire", "assign"):
            cells[name[1:] if name.startswith("\\") else name] = cell
    return cells


def netlist_scan_flops(path):
    """Names of every SDFH instance in the netlist, without Verilog's escape."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    names = re.findall(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE)
    return [name[1:] if name.startswith("\\") else name for name in names]


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)

    # Every scan flop of the netlist stands in exactly one chain, but for the
    # spare flops, which stand in none
    flops = netlist_scan_flops(arguments.netlist)
    if not flops:
        fail(f"no SDFH instance in {arguments.netlist}")
    listed = [name for _, members in chains.values() for name in members]
    spares = read_spares(arguments.spares)
    if spares:
        cells = netlist_cells(arguments.netlist)
        for name, (master, _) in sorted(spares.items()):
            if name not in cells:
                fail(f"the spare map lists {name}, which the netlist lacks")
            if cells[name] != master:
                fail(f"{name} is {cells[name]} in the netlist, {master} in the spare map")
        chained_spares = sorted(set(spares) & set(listed))
        if chained_spares:
            fail(f"{len(chained_spares)} spares stand in the chain list, first {chained_spares[0]}")
        flops = [name for name in flops if name not in spares]
    missing = sorted(set(flops) - set(listed))
    unknown = sorted(set(listed) - set(flops))
    repeated = sorted(name for name, count in Counter(listed).items() if count > 1)
    for label, names in (("not in any chain", missing), ("not a scan flop of the netlist", unknown),
                         ("in more than one place", repeated)):
        if names:
            fail(f"{len(names)} flops {label}, first {names[0]}")

    try:
        models = Path(arguments.cells).read_text().split()
    except OSError as error:
        fail(f"no list of cell models: {error}")

    with open(out / "chains.txt", "w") as chain_file:
        for chain in range(CHAINS):
            clock, members = chains[chain]
            chain_file.write(f"{len(members)} {CLOCKS[clock]}\n")

    # Every flop's output, to check the list's order against the netlist
    with open(out / "scan_positions.svh", "w") as include:
        include.write("// made by scripts/scan_shift.py from the chain list and the netlist\n")
        include.write("task automatic sample_positions(int chain, int cycle);\n  case (chain)\n")
        for chain in range(CHAINS):
            include.write(f"    {chain}: begin\n")
            for position, name in enumerate(chains[chain][1]):
                include.write(f"      check_position({chain}, {position}, cycle, dut.\\{name} .QN);\n")
            include.write("    end\n")
        include.write("  endcase\nendtask\n")

    with open(out / "files.f", "w") as file_list:
        file_list.write(f"+incdir+{out.resolve()}\n")
        sources = models + sorted(Path(arguments.macros).glob("*.sv")) + [arguments.netlist, arguments.bench]
        for path in sources:
            file_list.write(f"{Path(path).resolve()}\n")
    spared = f", {spare_counts(spares)}" if spares else ""
    print(f"scan shift: {len(listed)} flops in {CHAINS} chains{spared}, inputs in {out}")


def verdict(arguments):
    chains = read_chains(arguments.chains)
    try:
        log = Path(arguments.log).read_text(errors="replace")
    except OSError as error:
        fail(f"no simulation log: {error}")

    pattern = re.compile(r"^SCAN chain (\d+) clock (\w+) length (\d+): (\d+) bits, (\d+) mismatches, "
                         r"(\d+) positions, (\d+) misplaced$", re.MULTILINE)
    results = {int(match[0]): match for match in pattern.findall(log)}
    unread = [line for line in log.splitlines() if line.startswith("SCAN chain") and not pattern.match(line)]
    for line in log.splitlines():
        if line.startswith("SCAN MISMATCH") or line.startswith("SCAN MISPLACED"):
            print(line)

    problems = [f"unread line '{line}'" for line in unread]
    if arguments.status != 0:
        problems.append(f"the simulator exited with {arguments.status}")
        if not results:
            for line in [line for line in log.splitlines() if "error" in line.lower()][:10]:
                print(line)
    if "SCAN PASS" not in log and "SCAN FAIL" not in log:
        problems.append("the bench gave no verdict")
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'bits':>5}  {'mismatches':>10}  {'positions':>9}  {'misplaced':>9}")
    for chain in range(CHAINS):
        clock, members = chains[chain]
        if chain not in results:
            problems.append(f"chain {chain} has no result line")
            continue
        _, seen_clock, length, bits, mismatches, positions, misplaced = results[chain]
        print(f"{chain:>5}  {seen_clock:<8}  {length:>6}  {bits:>5}  {mismatches:>10}  {positions:>9}  {misplaced:>9}")
        if seen_clock != clock or int(length) != len(members):
            problems.append(f"chain {chain} ran as {seen_clock}/{length}, listed as {clock}/{len(members)}")
        if int(bits) == 0 or int(positions) != len(members):
            problems.append(f"chain {chain} checked {bits} bits and {positions} of {len(members)} positions")
        if int(mismatches) or int(misplaced):
            problems.append(f"chain {chain}: {mismatches} scan_out mismatches, {misplaced} misplaced flops")
    if "SCAN FAIL" in log:
        problems.append("the bench reported SCAN FAIL")

    if problems:
        for problem in problems:
            print(f"FAIL: scan shift: {problem}")
        sys.exit(1)
    spares = read_spares(arguments.spares)
    if spares:
        print(f"scan shift: {spare_counts(spares)} ({arguments.spares})")
    print(f"PASS: scan shift: {CHAINS} chains, every scan_out matched its scan_in after the listed length")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--cells", required=True, help="list of the cell models")
    setup.add_argument("--macros", required=True, help="folder of the macros' models")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--spares", default="", help="spare map, whose flops stand in no chain")
    judge = commands.add_parser("verdict")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    judge.add_argument("--spares", default="", help="spare map, counted in the summary")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
