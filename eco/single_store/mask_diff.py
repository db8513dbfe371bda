#!/usr/bin/env python3
"""Layers that differ between two GDS files of one block, and whether any
cell or placement differs. Run with a Python that has the klayout module.

    mask_diff.py --before 1.3.gds --after 1.3.1.gds --layers asap7.lyp --out changed_masks.txt

The top cells' own shapes and via instances are compared layer by layer;
the other cells (the library cells and macros) and their instances are
compared as a whole, since a metal-only change may alter neither. Exits 1
when the cells or instances differ, and 0 otherwise, with the layer table
written either way.
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(r'<name>\s*\d+\s*/\s*\d+\s+([^<]+?)</name>\s*<source>(\d+)/(\d+)@',
                                            text):
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        sys.exit(f'FAIL: mask diff: no layer names in {path}')
    return names


# Metal and cut layers of the stack, which a via cell alone may hold
ROUTING_LAYERS = {18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}


def via_layers(layout, cell):
    """The layers of a via cell, or None for any other cell."""
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            layers.add(index)
    if not layers or any(layout.get_info(index).layer not in ROUTING_LAYERS for index in layers):
        return None
    if cell.child_cells():
        return None
    return layers


def top_shapes(layout, top):
    """Shapes of the top cell by layer, via instances counted on each of
    their layers, and the other instances apart."""
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                key = ('text', shape.text_string, str(shape.text_trans))
            else:
                key = ('polygon', str(shape.polygon))
            shapes[(info.layer, info.datatype)][key] += 1
    vias = {}
    others = collections.Counter()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in vias:
            vias[cell.cell_index()] = via_layers(layout, cell)
        key = (cell.name, str(instance.trans), instance.is_regular_array())
        if vias[cell.cell_index()] is None:
            others[key] += 1
            continue
        for index in vias[cell.cell_index()]:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)][('via',) + key] += 1
    return shapes, others


def cell_digest(layout, top):
    """Shapes of every cell below the top, by name."""
    digest = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        content = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                content.append((info.layer, info.datatype, str(shape)))
        for instance in cell.each_inst():
            content.append((instance.cell.name, str(instance.trans)))
        digest[cell.name] = hash(tuple(sorted(content)))
    return digest


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f'FAIL: mask diff: {path} has no top cell')
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--layers', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before_layout, before_top = read(args.before)
    after_layout, after_top = read(args.after)
    if before_layout.dbu != after_layout.dbu:
        sys.exit('FAIL: mask diff: the two GDS files have different database units')

    lines = [f'# layers of {args.after} against {args.before}',
             'layer\tname\tshapes_before\tshapes_after\tonly_before\tonly_after\tchanged']
    (before, before_cells), (after, after_cells) = top_shapes(before_layout, before_top), top_shapes(after_layout, after_top)
    changed = []
    for key in sorted(set(before) | set(after)):
        old, new = before.get(key, collections.Counter()), after.get(key, collections.Counter())
        gone, added = sum((old - new).values()), sum((new - old).values())
        name = names.get(key, 'unnamed')
        lines.append(f'{key[0]}/{key[1]}\t{name}\t{sum(old.values())}\t{sum(new.values())}\t{gone}\t{added}\t'
                     f'{"yes" if gone or added else "no"}')
        if gone or added:
            changed.append(name)

    cells_same = cell_digest(before_layout, before_top) == cell_digest(after_layout, after_top)
    placements_same = before_cells == after_cells
    lines.append(f'# cells below the top: {"the same" if cells_same else "DIFFERENT"}; '
                 f'instances and their placements: {"the same" if placements_same else "DIFFERENT"}')
    lines.append(f'# changed layers: {", ".join(changed) if changed else "none"}')
    with open(args.out, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines if line.startswith('#') or line.endswith('yes')))
    if not (cells_same and placements_same):
        print('FAIL: mask diff: the base layers differ (cells or their placements)')
        sys.exit(1)


if __name__ == '__main__':
    main()
