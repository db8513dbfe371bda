#!/usr/bin/env python3
"""Spare cells of the final layout: the map for the hand-off.

Usage:
  spares.py map --def FINAL.def --plan spare_plan.tsv --out spare_map.tsv --lef LEF..
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

GATE_KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2")
KINDS = GATE_KINDS + ("flop", "tie")
SPARE_NAME = re.compile(r"spare_c(\d{3})_(" + "|".join(KINDS) + r")_(\d+)")
VTS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MASTER = re.compile(r"(\w+?)x\d+\w*_ASAP7_75t_(L|SL|R)")

PLAN_COLUMNS = ["cluster", "region", "x_um", "y_um", "vt", "branch", "instances"]
MAP_COLUMNS = ["cluster", "region", "instance", "master", "kind", "vt", "x_um", "y_um", "branch"]

LISTED = 20


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spare_kind(name):
    """Kind of a spare instance, None for other names."""
    match = SPARE_NAME.fullmatch(name)
    return match.group(2) if match else None


def vt_of(master):
    match = MASTER.fullmatch(master)
    return VTS[match.group(2)] if match else None


def cluster_number(text):
    match = re.fullmatch(r"c?(\d+)", text)
    return int(match.group(1)) if match else None


# Cell library
def read_lefs(paths):
    """{master: (width, height in um, {pin: direction})}, signal pins only."""
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = [0.0, 0.0, {}]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cells[macro][0], cells[macro][1] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro][2][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro][2][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                del cells[macro][2][pin]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not cells:
        raise Unreadable(f"no cells in {' '.join(paths)}")
    return {name: tuple(cell) for name, cell in cells.items()}


# Final layout
class Layout:
    def __init__(self, path, lefs):
        self.path = path
        self.library = read_lefs(lefs)
        self.units = None
        self.cells = {}
        self.ports = {}
        self.nets = defaultdict(list)
        self.net_of = {}
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        with handle:
            self.read(handle)
        if self.units is None or not self.cells or not self.nets:
            raise Unreadable(f"{path} has no units, components or nets")

    def read(self, handle):
        section = None
        statement = []
        start = 0
        skipping = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                if statement or skipping:
                    raise Unreadable(f"{self.path}:{start}: statement not ended before END {section}")
                section = None
                continue

            # Nets: connections only, the wiring is skipped
            if section == "NETS":
                if skipping:
                    skipping = words[-1] != ";"
                    continue
                if words[0] == "-":
                    if statement:
                        raise Unreadable(f"{self.path}:{start}: net statement not ended")
                    statement = [unescape(words[1])]
                    start = number
                    words = words[2:]
                elif not statement:
                    raise Unreadable(f"{self.path}:{number}: cannot parse: {line.strip()[:80]}")
                ended = self.read_connections(statement, words, number)
                if ended is not None:
                    self.add_net(statement)
                    statement = []
                    skipping = not ended
                continue

            # Components and pins, statement by statement
            if words[0] == "-" and statement:
                raise Unreadable(f"{self.path}:{start}: statement not ended")
            if not statement:
                if words[0] != "-":
                    raise Unreadable(f"{self.path}:{number}: cannot parse: {line.strip()[:80]}")
                start = number
            statement += words
            if statement[-1] == ";":
                if section == "COMPONENTS":
                    self.add_component(statement, start)
                else:
                    self.add_port(statement, start)
                statement = []

    def read_connections(self, statement, words, number):
        """Adds the ( instance pin ) pairs of a line. Returns None while the
        list goes on, True at the end of the statement, False at its first
        option."""
        index = 0
        while index < len(words):
            word = words[index]
            if word == ";":
                return True
            if word == "+":
                return words[-1] == ";"
            if word != "(" or index + 2 >= len(words):
                raise Unreadable(f"{self.path}:{number}: cannot parse net {statement[0]}: {word}")
            statement.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index = words.index(")", index) + 1
        return None

    def add_net(self, statement):
        name = statement[0]
        for instance, pin in statement[1:]:
            if instance == "*":
                continue
            self.nets[name].append((instance, pin))
            self.net_of[(instance, pin)] = name

    def add_component(self, words, number):
        if len(words) < 4:
            raise Unreadable(f"{self.path}:{number}: cannot parse component: {' '.join(words)[:80]}")
        name, master = unescape(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise Unreadable(f"{self.path}:{number}: cannot parse the place of {name}")
        self.cells[name] = (master, place)

    def add_port(self, words, number):
        name = unescape(words[1])
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        self.ports[name] = direction

    # Queries
    def master(self, instance):
        return self.cells[instance][0]

    def centre(self, instance):
        """Centre in DEF units times two, so that it stays a whole number."""
        master, place = self.cells[instance]
        if place is None:
            return None
        if master not in self.library:
            raise Unreadable(f"{master} of {instance} is in none of the LEF files")
        width, height = (round(size * self.units) for size in self.library[master][:2])
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return 2 * place[0] + width, 2 * place[1] + height

    def um(self, doubled):
        return doubled / (2 * self.units)

def layout_spares(layout):
    """{instance: kind} of the layout, and the instances named spare_ that
    do not follow the naming rule."""
    spares = {}
    misnamed = []
    for name in layout.cells:
        if not name.startswith("spare_"):
            continue
        kind = spare_kind(name)
        if kind is None:
            misnamed.append(name)
        else:
            spares[name] = kind
    return spares, sorted(misnamed)


# Plan and map files
def read_table(path, columns, what):
    """Rows of a tab-separated file with a header, as (line number, fields);
    lines starting with # are skipped."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error}")
    header = None
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != columns:
                raise Unreadable(f"{path}:{number}: the {what}'s header is not {' '.join(columns)}")
            header = fields
            continue
        if len(fields) != len(columns) or any(not field.strip() for field in fields):
            raise Unreadable(f"{path}:{number}: cannot parse: {line[:80]}")
        rows.append((number, [field.strip() for field in fields]))
    if header is None:
        raise Unreadable(f"{path} has no header line")
    return rows


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: {text} is not a number")


def read_plan(path):
    """{instance: (cluster, region, branch)} and {cluster: vt}."""
    planned = {}
    vts = {}
    for line, (cluster, region, x_um, y_um, vt, branch, instances) in read_table(path, PLAN_COLUMNS, "plan"):
        number(x_um, path, line)
        number(y_um, path, line)
        if cluster_number(cluster) is None or cluster in vts:
            raise Unreadable(f"{path}:{line}: cluster {cluster} is not a new cluster id")
        if vt not in VTS.values():
            raise Unreadable(f"{path}:{line}: Vt {vt} is not one of {' '.join(VTS.values())}")
        vts[cluster] = vt
        for instance in instances.split(","):
            instance = unescape(instance.strip())
            match = SPARE_NAME.fullmatch(instance)
            if not match:
                raise Unreadable(f"{path}:{line}: {instance} is not a spare instance name")
            if int(match.group(1)) != cluster_number(cluster):
                raise Unreadable(f"{path}:{line}: {instance} is planned in cluster {cluster}")
            if instance in planned:
                raise Unreadable(f"{path}:{line}: {instance} is planned twice")
            if match.group(2) == "flop" and branch in ("-", ""):
                raise Unreadable(f"{path}:{line}: cluster {cluster} has flops but no branch")
            planned[instance] = (cluster, region, unescape(branch))
    return planned, vts


def sort_key(instance):
    match = SPARE_NAME.fullmatch(instance)
    return int(match.group(1)), KINDS.index(match.group(2)), int(match.group(3))


def by_cluster(names, one, many):
    """One line a cluster for a list of spares."""
    groups = defaultdict(list)
    for name in sorted(names, key=sort_key):
        groups[SPARE_NAME.fullmatch(name).group(1)].append(name)
    return [f"{group[0]} {one}" if len(group) == 1 else
            f"{len(group)} spares of cluster c{cluster} ({group[0]} to {group[-1]}) {many}"
            for cluster, group in groups.items()]


# Map
def write_map(args):
    layout = Layout(args.def_file, args.lef)
    planned, vts = read_plan(args.plan)
    spares, misnamed = layout_spares(layout)
    problems = [f"{name} does not follow the spare naming rule" for name in misnamed]
    problems += by_cluster(set(spares) - set(planned), "is in the layout but not in the plan",
                           "are in the layout but not in the plan")
    problems += by_cluster(set(planned) - set(spares), "is planned but not in the layout",
                           "are planned but not in the layout")
    if problems:
        for problem in problems[:LISTED]:
            print(f"FAIL: spare map: {problem}")
        if len(problems) > LISTED:
            print(f"FAIL: spare map: {len(problems) - LISTED} more not listed")
        return 1

    rows = []
    changed = Counter()
    for instance in sorted(spares, key=sort_key):
        cluster, region, branch = planned[instance]
        kind = spares[instance]
        master = layout.master(instance)
        centre = layout.centre(instance)
        if centre is None:
            raise Unreadable(f"{instance} has no place in {args.def_file}")
        vt = vt_of(master)
        if vt is None:
            raise Unreadable(f"the Vt of {instance} ({master}) cannot be read from its name")
        if vt != vts[cluster]:
            changed[cluster] += 1
        rows.append([cluster, region, instance, master, kind, vt,
                     f"{layout.um(centre[0]):.4f}", f"{layout.um(centre[1]):.4f}",
                     branch if kind == "flop" else "-"])

    # A failed run leaves no map behind, so the file is written whole
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = f"{args.out}.partial"
    with open(partial, "w") as handle:
        handle.write(f"# spare map written by scripts/spares.py from {args.def_file} and {args.plan}\n")
        handle.write("\t".join(MAP_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(partial, args.out)

    print(f"spare map: {len(rows)} instances in {len(vts)} clusters, written to {args.out}")
    for cluster, count in sorted(changed.items()):
        print(f"note: {count} instances of cluster {cluster} are not of the planned Vt {vts[cluster]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("map")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return write_map(args)
    except Unreadable as error:
        print(f"FAIL: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
