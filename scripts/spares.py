#!/usr/bin/env python3
"""Spare cells of the final layout: the map for the hand-off, and the own check.

Usage:
  spares.py map --def FINAL.def --plan spare_plan.tsv --out spare_map.tsv --lef LEF..
  spares.py check --def FINAL.def --map spare_map.tsv --lef LEF.. [figures]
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
KIND_CELLS = {"inv": ("INV",), "buf": ("BUF",), "nand2": ("NAND2",), "nor2": ("NOR2",),
              "aoi21": ("AOI21",), "oai21": ("OAI21",), "xor2": ("XOR2",), "flop": ("SDFH",),
              "tie": ("TIELO", "TIEHI")}

PLAN_COLUMNS = ["cluster", "region", "x_um", "y_um", "vt", "branch", "instances"]
MAP_COLUMNS = ["cluster", "region", "instance", "master", "kind", "vt", "x_um", "y_um", "branch"]

# Clock tree cells that the branch trace passes through, and its sources
CLOCK_CELLS = re.compile(r"(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_GATES = re.compile(r"ICG")
TIE_CELLS = re.compile(r"TIE(LO|HI)x")
TIELO_CELLS = re.compile(r"TIELOx")
FLOP_TIED_LOW = ("D", "SI", "SE")
FLOP_CLOCK = "CLK"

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


def master_fits(kind, master):
    match = MASTER.fullmatch(master)
    return bool(match) and match.group(1) in KIND_CELLS[kind]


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

    def pins(self, instance, direction):
        cell = self.library.get(self.master(instance))
        if cell is None:
            raise Unreadable(f"{self.master(instance)} of {instance} is in none of the LEF files")
        return sorted(pin for pin, way in cell[2].items() if way == direction)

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

    def drivers(self, net):
        """Output pins and input ports on a net."""
        found = []
        for instance, pin in self.nets.get(net, ()):
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    found.append((instance, pin))
            elif instance in self.cells:
                cell = self.library.get(self.master(instance))
                if cell is not None and cell[2].get(pin) == "OUTPUT":
                    found.append((instance, pin))
        return found

    def describe(self, net):
        drivers = self.drivers(net)
        if not drivers:
            return f"net {net}, which has no driver"
        instance, pin = drivers[0]
        if instance == "PIN":
            return f"net {net} of port {pin}"
        return f"net {net} of {instance}/{pin} ({self.master(instance)})"

    def tied(self, net, cells):
        drivers = self.drivers(net)
        return (len(drivers) == 1 and drivers[0][0] != "PIN"
                and bool(cells.match(self.master(drivers[0][0]))))

    def clock_source(self, net):
        """ICG instance or input port at the root of a clock net, through the
        tree's buffers and inverters, or None and the reason."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, None
            master = self.master(instance)
            if CLOCK_GATES.match(master):
                return instance, None
            inputs = self.pins(instance, "INPUT")
            if not CLOCK_CELLS.match(master) or len(inputs) != 1:
                return None, f"net {net} is driven by {instance} ({master})"
            net = self.net_of.get((instance, inputs[0]))
            if net is None:
                return None, f"{instance}/{inputs[0]} is on no net"
        return None, f"net {net} is in a loop"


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


def read_map(path):
    """{instance: row as a dict}."""
    rows = {}
    for line, fields in read_table(path, MAP_COLUMNS, "spare map"):
        row = dict(zip(MAP_COLUMNS, fields))
        kind = spare_kind(row["instance"])
        if kind is None or kind != row["kind"]:
            raise Unreadable(f"{path}:{line}: {row['instance']} is not a spare of kind {row['kind']}")
        if cluster_number(row["cluster"]) != int(SPARE_NAME.fullmatch(row["instance"]).group(1)):
            raise Unreadable(f"{path}:{line}: {row['instance']} is not in cluster {row['cluster']}")
        if row["vt"] not in VTS.values():
            raise Unreadable(f"{path}:{line}: Vt {row['vt']} is not one of {' '.join(VTS.values())}")
        if (kind == "flop") == (row["branch"] == "-"):
            raise Unreadable(f"{path}:{line}: a branch is given for flops only, and for every flop")
        row["x_um"] = number(row["x_um"], path, line)
        row["y_um"] = number(row["y_um"], path, line)
        if row["instance"] in rows:
            raise Unreadable(f"{path}:{line}: {row['instance']} is listed twice")
        rows[row["instance"]] = row
    return rows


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


# Check
def check(args):
    layout = Layout(args.def_file, args.lef)
    mapped = read_map(args.map)
    spares, misnamed = layout_spares(layout)
    failures = defaultdict(list)

    # Map against layout
    for name in misnamed:
        failures["name"].append(f"{name} does not follow the spare naming rule")
    failures["unmapped"] = by_cluster(set(spares) - set(mapped), "is in the layout but not in the map",
                                      "are in the layout but not in the map")
    failures["unplaced"] = by_cluster(set(mapped) - set(spares), "is in the map but not in the layout",
                                      "are in the map but not in the layout")
    centres = {}
    for name in sorted(spares, key=sort_key):
        master = layout.master(name)
        centre = layout.centre(name)
        if centre is None:
            failures["unplaced"].append(f"{name} has no place in the layout")
            continue
        centres[name] = centre
        if not master_fits(spares[name], master):
            failures["master"].append(f"{name} is {master}, which is not a {spares[name]} cell of the kit")
        row = mapped.get(name)
        if row is None:
            continue
        moved = abs(row["x_um"] - layout.um(centre[0])) + abs(row["y_um"] - layout.um(centre[1]))
        if row["master"] != master or row["vt"] != vt_of(master) or moved > 0.001:
            failures["stale"].append(f"{name} is {master} at ({layout.um(centre[0]):.3f}, "
                                     f"{layout.um(centre[1]):.3f}) in the layout, the map has {row['master']} "
                                     f"{row['vt']} at ({row['x_um']:.3f}, {row['y_um']:.3f})")

    # Connections
    traced = Counter()
    for name in sorted(spares, key=sort_key):
        kind = spares[name]
        if kind == "tie":
            continue
        for pin in layout.pins(name, "INPUT"):
            net = layout.net_of.get((name, pin))
            if kind == "flop" and pin == FLOP_CLOCK:
                continue
            low = kind == "flop" and pin in FLOP_TIED_LOW
            if net is None:
                failures["untied"].append(f"{name}/{pin} is on no net")
            elif not layout.tied(net, TIELO_CELLS if low else TIE_CELLS):
                failures["untied"].append(f"{name}/{pin} is on {layout.describe(net)}, "
                                          f"not on a {'TIELO' if low else 'tie'} output")
        for pin in layout.pins(name, "OUTPUT"):
            net = layout.net_of.get((name, pin))
            loads = [f"{instance}/{load}" if instance != "PIN" else f"port {load}"
                     for instance, load in layout.nets.get(net, ()) if (instance, load) != (name, pin)]
            if loads:
                failures["load"].append(f"{name}/{pin} drives {', '.join(loads[:3])}"
                                        f"{' and more' if len(loads) > 3 else ''} on net {net}")
        if kind != "flop":
            continue
        net = layout.net_of.get((name, FLOP_CLOCK))
        if net is None:
            failures["branch"].append(f"{name}/{FLOP_CLOCK} is on no net")
            continue
        source, reason = layout.clock_source(net)
        traced[source or "none"] += 1
        if source is None:
            failures["branch"].append(f"{name}/{FLOP_CLOCK} cannot be traced: {reason}")
        elif name in mapped and source != mapped[name]["branch"]:
            failures["branch"].append(f"{name}/{FLOP_CLOCK} traces to {source}, "
                                      f"the map has {mapped[name]['branch']}")

    # Reach of every register. Only the spares of the map count, so a
    # cluster left out of the map also shows here as registers out of reach.
    reach = round(args.reach_um * layout.units * 2)
    near = {"gate": defaultdict(list), "flop": defaultdict(list)}
    for name, centre in centres.items():
        if name in mapped and spares[name] != "tie":
            group = "flop" if spares[name] == "flop" else "gate"
            near[group][(centre[0] // reach, centre[1] // reach)].append(centre)
    registers = []
    for name, (master, place) in layout.cells.items():
        if name in spares or not re.match(args.registers, master):
            continue
        centre = layout.centre(name)
        if centre is None:
            failures["reach"].append(f"register {name} has no place")
            continue
        column, line = centre[0] // reach, centre[1] // reach
        counts = [sum(abs(x - centre[0]) + abs(y - centre[1]) <= reach
                      for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                      for x, y in near[group].get((column + step_x, line + step_y), ()))
                  for group in ("gate", "flop")]
        registers.append((min(counts[0] / args.min_gates, counts[1] / args.min_flops),
                          counts[0], counts[1], name, master, centre))
    registers.sort()
    short = [register for register in registers if register[1] < args.min_gates or register[2] < args.min_flops]
    if not registers:
        failures["reach"].append(f"no register matches {args.registers} in the layout")
    elif short:
        failures["reach"].append(f"{len(short)} of {len(registers)} registers have fewer than "
                                 f"{args.min_gates} spare gates or {args.min_flops} spare flops "
                                 f"within {args.reach_um:g} um")

    # Former and flush clusters
    regions = defaultdict(set)
    for row in mapped.values():
        regions[row["region"]].add(row["cluster"])
    for region in ("former", "flush"):
        members = [name for name, row in mapped.items() if row["region"] == region and name in spares]
        if not regions[region]:
            failures[region].append(f"the map has no {region} clusters")
        slow = sorted({mapped[name]["cluster"] for name in members if vt_of(layout.master(name)) != "SLVT"})
        if slow:
            failures[region].append(f"{region} clusters with cells other than SLVT: {' '.join(slow)}")
        if region == "former":
            gates = sum(spares[name] in GATE_KINDS for name in members)
            flops = sum(spares[name] == "flop" for name in members)
            if gates < args.former_gates or flops < args.former_flops:
                failures[region].append(f"the former clusters hold {gates} gates and {flops} flops, "
                                        f"against {args.former_gates} and {args.former_flops}")

    summary(layout, spares, mapped, regions, traced, registers, args)
    failures = {rule: messages for rule, messages in failures.items() if messages}
    for rule, messages in failures.items():
        for message in messages[:LISTED]:
            print(f"FAIL: {rule}: {message}")
        if len(messages) > LISTED:
            print(f"FAIL: {rule}: {len(messages) - LISTED} more not listed")
    if failures:
        print(f"check-spares FAIL: {', '.join(failures)}")
        return 1
    print(f"check-spares PASS: {len(spares)} spares, {len(registers)} registers")
    return 0


def summary(layout, spares, mapped, regions, traced, registers, args):
    print(f"layout {layout.path}: {len(spares)} spares; map {args.map}: {len(mapped)} rows")

    vts = Counter((kind, vt_of(layout.master(name))) for name, kind in spares.items())
    print("\nspares by kind and Vt")
    print(f"  {'kind':8}{'LVT':>7}{'SLVT':>7}{'other':>7}")
    for kind in KINDS:
        other = sum(count for (each, vt), count in vts.items() if each == kind and vt not in ("LVT", "SLVT"))
        print(f"  {kind:8}{vts[(kind, 'LVT')]:7}{vts[(kind, 'SLVT')]:7}{other:7}")

    print("\nclusters by region")
    for region, clusters in sorted(regions.items()):
        print(f"  {region:12}{len(clusters):5}")

    planned = Counter(row["branch"] for row in mapped.values() if row["kind"] == "flop")
    print("\nflops by branch (map, traced in the layout)")
    for branch in sorted(set(planned) | set(traced)):
        print(f"  {branch:22}{planned[branch]:5}{traced[branch]:5}")

    if not registers:
        return
    print(f"\nreach within {args.reach_um:g} um: {len(registers)} registers, "
          f"at least {min(register[1] for register in registers)} spare gates "
          f"and {min(register[2] for register in registers)} spare flops each "
          f"(needed {args.min_gates} and {args.min_flops})")
    print("worst registers")
    print(f"  {'register':48}{'master':24}{'x_um':>9}{'y_um':>9}{'gates':>7}{'flops':>7}")
    for _, gates, flops, name, master, centre in registers[:args.worst]:
        print(f"  {name:48}{master:24}{layout.um(centre[0]):9.3f}{layout.um(centre[1]):9.3f}{gates:7}{flops:7}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("map", "check"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        if name == "map":
            command.add_argument("--plan", required=True)
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--map", required=True)
            command.add_argument("--reach-um", type=float, default=15.0)
            command.add_argument("--min-gates", type=int, default=20)
            command.add_argument("--min-flops", type=int, default=2)
            command.add_argument("--former-gates", type=int, default=48)
            command.add_argument("--former-flops", type=int, default=4)
            command.add_argument("--registers", default=r"(DFF|SDF|DHL|DLL|ASYNC)")
            command.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    try:
        return write_map(args) if args.command == "map" else check(args)
    except Unreadable as error:
        print(f"FAIL: cannot run: {error}")
        if args.command == "check":
            print("check-spares FAIL: the check did not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
