#!/usr/bin/env python3
"""Checks of the hand-off abstract against the layout, and against the abstract it must replace.

Usage:
  check_abstract.py pins ABSTRACT.lef FINAL.def TOP.sv
  check_abstract.py layers ABSTRACT.lef KIT_TECH.lef
  check_abstract.py same REFERENCE.lef ABSTRACT.lef KIT_TECH.lef
"""
import re
import sys

TOP_LAYER = "M7"
SUPPLIES = ("VDD", "VSS")

# Interface edges, by port name
EDGES = [
    (re.compile(r"fetch_"), "north"),
    (re.compile(r"rename_"), "south"),
    (re.compile(r"(finish|flush|commit)_"), "east"),
    (re.compile(r"(clk|ring_clk|rst_n|ring_rst_n|ring_\w+|scan_\w+)$"), "west"),
]


def read_lef(path):
    """Size, pins in file order with their shapes, and obstruction layers."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL: {path} has no SIZE")
    width, height = (round(float(value) * 1000) for value in size.groups())

    pins = {}
    order = []
    obstructions = {}
    block = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and block is None:
            block = words[1]
            order.append(block)
            pins[block] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            block = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == block:
            block = None
        elif words[0] == "END" and block == "OBS" and len(words) == 1:
            block = None
        elif words[0] == "LAYER" and block is not None:
            layer = words[1]
            if block == "OBS":
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and block is not None:
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if block == "OBS":
                obstructions[layer].append(box)
            else:
                pins[block]["shapes"].append((layer, box))
        elif words[0] == "DIRECTION" and block not in (None, "OBS"):
            pins[block]["direction"] = words[1]
        elif words[0] == "USE" and block not in (None, "OBS"):
            pins[block]["use"] = words[1]
    return width, height, order, pins, obstructions


def read_def_pins(path):
    """Die size and each pin's shapes in absolute coordinates (DEF units of 1 nm)."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or units.group(1) != "1000":
        sys.exit(f"FAIL: {path} is not in units of 1/1000 um")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"FAIL: {path} has no rectangular DIEAREA")
    x0, y0, x1, y1 = map(int, die.groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no PINS section")

    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                sys.exit(f"FAIL: pin {name.group(1)} of {path} is not placed")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                sys.exit(f"FAIL: pin {name.group(1)} of {path} has orientation {orient}, only N is read")
            for layer, a, b, c, d in layers:
                box = (px + int(a) - x0, py + int(b) - y0, px + int(c) - x0, py + int(d) - y0)
                shapes.append((layer, box))
        pins[name.group(1)] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    return x1 - x0, y1 - y0, pins


def side(box, width, height):
    """The die edge that a shape touches, or else the nearest one."""
    left, bottom, right, top = box
    gaps = {"west": left, "east": width - right, "south": bottom, "north": height - top}
    return min(gaps, key=gaps.get)


def port_order(path):
    """The top module's ports in declaration order, each bus from bit 0 up."""
    order = []
    for line in open(path):
        match = re.match(r"\s*(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)", line)
        if match:
            high, name = match.group(3), match.group(4)
            if high is None:
                order.append(name)
            else:
                order.extend(f"{name}[{bit}]" for bit in range(int(high) + 1))
        if re.match(r"\s*\);", line):
            break
    return order


def check_pins(lef_path, def_path, top_path):
    failures = []
    width, height, order, lef_pins, _ = read_lef(lef_path)
    die_width, die_height, def_pins = read_def_pins(def_path)
    if (width, height) != (die_width, die_height):
        failures.append(f"abstract size {width / 1000} x {height / 1000} um, die {die_width / 1000} x {die_height / 1000} um")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.append(f"{len(missing)} layout pins are not in the abstract, for example {missing[:4]}")
    if extra:
        failures.append(f"{len(extra)} abstract pins are not in the layout, for example {extra[:4]}")

    sides = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = sorted(lef_pins[name]["shapes"])
        def_shapes = sorted(def_pins[name]["shapes"])
        if lef_shapes != def_shapes:
            failures.append(f"{name}: abstract shapes {lef_shapes[:2]}, layout shapes {def_shapes[:2]}")
            continue
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"{name}: direction {lef_pins[name]['direction']} in the abstract, "
                            f"{def_pins[name]['direction']} in the layout")
        lef_sides = {side(box, width, height) for _, box in lef_shapes}
        def_sides = {side(box, die_width, die_height) for _, box in def_shapes}
        if lef_sides != def_sides:
            failures.append(f"{name}: on {sorted(lef_sides)} in the abstract, {sorted(def_sides)} in the layout")
        sides[name] = lef_sides

    # Supply pins: M7 only, on the east and west edges
    for name in SUPPLIES:
        if name not in lef_pins:
            failures.append(f"supply pin {name} is missing")
            continue
        layers = {layer for layer, _ in lef_pins[name]["shapes"]}
        if layers != {TOP_LAYER}:
            failures.append(f"supply pin {name} is on {sorted(layers)}, not on {TOP_LAYER} alone")
        if sides.get(name) != {"east", "west"}:
            failures.append(f"supply pin {name} is on {sorted(sides.get(name, []))}, not on the east and west edges")

    # Signal pins on their interface's edge
    counts = {}
    for name, pin_sides in sides.items():
        if name in SUPPLIES:
            continue
        port = name.split("[")[0]
        expected = next((edge for pattern, edge in EDGES if pattern.match(port)), None)
        if expected is None:
            failures.append(f"{name}: no interface edge is known for it")
        elif pin_sides != {expected}:
            failures.append(f"{name}: on {sorted(pin_sides)}, its interface is on the {expected} edge")
        else:
            counts[expected] = counts.get(expected, 0) + 1

    # The team's order: port order of the top module, then the supplies
    expected_order = port_order(top_path) + list(SUPPLIES)
    if order != expected_order:
        first = next((index for index, (a, b) in enumerate(zip(order, expected_order)) if a != b),
                     min(len(order), len(expected_order)))
        failures.append(f"pin order differs from the port order at position {first}: "
                        f"{order[first:first + 2]} against {expected_order[first:first + 2]}")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("north", "south", "east", "west"))
    print(f"abstract pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the layout; signal pins {summary}")
    if failures:
        return 1
    print(f"PASS: every pin of {lef_path} has the layout's shapes, direction and edge, in port order")
    return 0


def check_layers(lef_path, tech_path):
    # Layer order of the kit's full stack, so that a layer the reduced stack
    # lacks is still known to lie above M7
    stack = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", open(tech_path).read(), re.M)
    names = [name for name, _ in stack]
    if TOP_LAYER not in names:
        sys.exit(f"FAIL: {tech_path} has no layer {TOP_LAYER}")
    above = set(names[names.index(TOP_LAYER) + 1:])
    routing = [name for name, kind in stack if kind == "ROUTING"]
    wanted = routing[routing.index("M1"):routing.index(TOP_LAYER) + 1]

    width, height, _, pins, obstructions = read_lef(lef_path)
    used = {}
    for name, pin in pins.items():
        for layer, _ in pin["shapes"]:
            used.setdefault(layer, set()).add(f"pin {name}")
    for layer in obstructions:
        used.setdefault(layer, set()).add("obstruction")

    failures = []
    for layer in sorted(used):
        if layer in above:
            failures.append(f"{layer} is above {TOP_LAYER}: {sorted(used[layer])[:3]}")
        elif layer not in names:
            failures.append(f"{layer} is not a layer of the kit's stack")
    for layer in wanted:
        if layer not in obstructions:
            failures.append(f"no obstruction on {layer}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"abstract layers: {' '.join(sorted(used))}")
    if failures:
        return 1
    print(f"PASS: {lef_path} holds nothing above {TOP_LAYER}, with obstructions on {wanted[0]} to {wanted[-1]}")
    return 0


def lef_statements(path):
    """Statements of a LEF file as tuples of words, with the nesting given by
    MACRO, PIN, PORT, OBS and UNITS blocks and their END lines."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    words = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#.*", "", text))
    statements = []
    blocks = []
    current = []
    for word in words:
        current.append(word)
        first = current[0]
        if word == ";":
            statements.append(tuple(current[:-1]))
            current = []
        elif first in ("MACRO", "PIN") and len(current) == 2:
            statements.append(tuple(current))
            blocks.append(first)
            current = []
        elif first in ("PORT", "OBS", "UNITS") and len(current) == 1:
            statements.append(tuple(current))
            blocks.append(first)
            current = []
        elif first == "END" and blocks and blocks[-1] in ("PORT", "OBS") and len(current) == 1:
            statements.append(("END",))
            blocks.pop()
            current = []
        elif first == "END" and len(current) == 2:
            statements.append(tuple(current))
            if blocks:
                blocks.pop()
            current = []
    if current or blocks:
        sys.exit(f"FAIL: {path} ends inside a statement or block ({' '.join(current or blocks)})")
    return statements


def micro(value):
    """A length in units of 0.1 nm, so that equal figures compare equal."""
    return round(float(value) * 10000)


def shape(statement):
    """A RECT or POLYGON as its keyword and coordinates, or any other statement as it stands."""
    if statement[0] in ("RECT", "POLYGON"):
        return (statement[0],) + tuple(micro(value) for value in statement[1:] if value != "MASK")
    return statement


def read_abstract(path):
    """Header, macro statements, pins in order with their other statements and
    ports, and obstruction shapes by layer."""
    abstract = {"header": [], "macro": [], "pins": {}, "order": [], "obstructions": {}}
    place = "header"
    pin = None
    port = None
    layer = None
    for statement in lef_statements(path):
        keyword = statement[0]
        if keyword == "MACRO":
            if abstract["macro"]:
                sys.exit(f"FAIL: {path} holds more than one macro")
            place = "macro"
            abstract["macro"].append(statement)
        elif keyword == "PIN" and place == "macro":
            pin = statement[1]
            if pin in abstract["pins"]:
                sys.exit(f"FAIL: {path} has pin {pin} twice")
            abstract["order"].append(pin)
            abstract["pins"][pin] = {"statements": [], "ports": []}
            place = "pin"
        elif keyword == "PORT" and place == "pin":
            port = []
            layer = None
            place = "port"
        elif keyword == "OBS" and place == "macro":
            layer = None
            place = "obs"
        elif keyword == "END" and place == "port":
            abstract["pins"][pin]["ports"].append(tuple(sorted(port)))
            place = "pin"
        elif keyword == "END" and place == "obs":
            place = "macro"
        elif keyword == "END" and place == "pin":
            place = "macro"
        elif keyword == "END" and place == "macro":
            abstract["macro"].append(statement)
            place = "header"
        elif keyword == "LAYER" and place in ("port", "obs"):
            layer = statement[1:]
        elif place == "port":
            port.append((layer, shape(statement)))
        elif place == "obs":
            abstract["obstructions"].setdefault(layer[0] if layer else None, []).append(shape(statement))
        elif place == "pin":
            abstract["pins"][pin]["statements"].append(statement)
        else:
            abstract[place].append(statement)
    if not abstract["macro"]:
        sys.exit(f"FAIL: {path} holds no macro")
    return abstract


def shape_text(layer, figure):
    """A shape as the LEF writes it, in um."""
    if figure[0] in ("RECT", "POLYGON"):
        figure = (figure[0],) + tuple(f"{value / 10000:g}" for value in figure[1:])
    return " ".join(((layer or ("no layer",))[0],) + tuple(figure))


def ports_text(ports):
    return "; ".join(" + ".join(shape_text(layer, figure) for layer, figure in port) for port in ports) or "none"


def covered(box, boxes):
    """Whether the union of boxes covers box."""
    x0, y0, x1, y1 = box
    near = [other for other in boxes if other[0] < x1 and other[2] > x0 and other[1] < y1 and other[3] > y0]
    xs = sorted({x0, x1} | {min(max(other[x], x0), x1) for other in near for x in (0, 2)})
    ys = sorted({y0, y1} | {min(max(other[y], y0), y1) for other in near for y in (1, 3)})
    for a, b in zip(xs, xs[1:]):
        for c, d in zip(ys, ys[1:]):
            if a < b and c < d and not any(o[0] <= a and o[2] >= b and o[1] <= c and o[3] >= d for o in near):
                return False
    return True


def check_same(reference_path, abstract_path, tech_path):
    """The abstract is a drop-in for the reference: the same header, macro
    statements, size, pins in the same order, and each pin with the same
    statements and port shapes on the same layers. Allowed to differ are the
    antenna figures of a pin, which follow the cells behind it, and the
    obstructions, which cover the block's own cells and wiring. An obstruction
    on a routing or cut layer must still lie within the reference's on that
    layer, so that the top keeps every track it had over the block."""
    stack = dict(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", open(tech_path).read(), re.M))
    if not stack:
        sys.exit(f"FAIL: {tech_path} gives no layer types")
    reference = read_abstract(reference_path)
    abstract = read_abstract(abstract_path)
    failures = []
    allowed = []

    for part in ("header", "macro"):
        for statement in reference[part]:
            if statement not in abstract[part]:
                failures.append(f"'{' '.join(statement)}' of the reference is not in the abstract")
        for statement in abstract[part]:
            if statement not in reference[part]:
                failures.append(f"'{' '.join(statement)}' of the abstract is not in the reference")

    # Pins and their order
    missing = [name for name in reference["order"] if name not in abstract["pins"]]
    extra = [name for name in abstract["order"] if name not in reference["pins"]]
    if missing:
        failures.append(f"{len(missing)} pins of the reference are not in the abstract, for example {missing[:4]}")
    if extra:
        failures.append(f"{len(extra)} pins of the abstract are not in the reference, for example {extra[:4]}")
    if not missing and not extra and reference["order"] != abstract["order"]:
        first = next(index for index, (a, b) in enumerate(zip(reference["order"], abstract["order"])) if a != b)
        failures.append(f"pin order differs at position {first}: {abstract['order'][first:first + 2]} in the abstract, "
                        f"{reference['order'][first:first + 2]} in the reference")

    # Each pin's statements and shapes
    antenna = []
    for name in reference["order"]:
        if name not in abstract["pins"]:
            continue
        ours, theirs = abstract["pins"][name], reference["pins"][name]
        plain = [[statement for statement in pin["statements"] if not statement[0].startswith("ANTENNA")]
                 for pin in (ours, theirs)]
        if plain[0] != plain[1]:
            failures.append(f"pin {name}: {plain[0]} in the abstract, {plain[1]} in the reference")
        if sorted(ours["statements"]) != sorted(theirs["statements"]) and plain[0] == plain[1]:
            antenna.append(name)
        if sorted(ours["ports"]) != sorted(theirs["ports"]):
            ours_only = sorted(set(ours["ports"]) - set(theirs["ports"]))
            theirs_only = sorted(set(theirs["ports"]) - set(ours["ports"]))
            failures.append(f"pin {name}: {ports_text(ours_only)} in the abstract, "
                            f"{ports_text(theirs_only)} in the reference")
    if antenna:
        allowed.append(f"antenna figures of {len(antenna)} pins, such as {antenna[0]}")

    # Obstructions
    for layer in sorted(set(reference["obstructions"]) | set(abstract["obstructions"]), key=str):
        ours = sorted(abstract["obstructions"].get(layer, []))
        theirs = sorted(reference["obstructions"].get(layer, []))
        if ours == theirs:
            continue
        if stack.get(layer) in ("ROUTING", "CUT"):
            boxes = [box[1:] for box in theirs if box[0] == "RECT"]
            outside = [box for box in ours if box[0] != "RECT" or not covered(box[1:], boxes)]
            if outside:
                failures.append(f"obstruction on {layer} beyond the reference's: {len(outside)} shapes, "
                                f"first {shape_text((layer,), outside[0])}")
                continue
        allowed.append(f"obstructions on {layer}: {len(ours)} shapes, {len(theirs)} in the reference")

    for failure in failures[:20]:
        print(f"FAIL: abstract against the reference: {failure}")
    if len(failures) > 20:
        print(f"FAIL: abstract against the reference: and {len(failures) - 20} more")
    for difference in allowed:
        print(f"allowed: {difference}")
    size = next((statement for statement in abstract["macro"] if statement[0] == "SIZE"), None)
    print(f"abstract against the reference: {len(abstract['order'])} pins in the abstract, "
          f"{len(reference['order'])} in the reference, {' '.join(size) if size else 'no SIZE'}, "
          f"obstructions on {len(abstract['obstructions'])} layers against {len(reference['obstructions'])}")
    if size is None:
        print("FAIL: abstract against the reference: the abstract has no SIZE")
        return 1
    if failures:
        return 1
    print(f"PASS: {abstract_path} has the size, pins, pin order, shapes and layers of {reference_path}, "
          f"with {len(allowed)} allowed differences")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "pins":
        sys.exit(check_pins(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "layers":
        sys.exit(check_layers(*sys.argv[2:]))
    if len(sys.argv) == 5 and sys.argv[1] == "same":
        sys.exit(check_same(*sys.argv[2:]))
    sys.exit(__doc__)
