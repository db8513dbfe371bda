"""Picture of the single-store ECO: the die, its macros in grey, the wiring of
the changed nets in red and the used spares in blue, as a small PNG.

    nets_picture.py --def 6_final.def --lef LEF.. --nets changed.txt --used spares_used.tsv --png out.png
"""

import argparse
import re
import struct
import sys
import zlib

WIDTH = 960


def fail(message):
    sys.exit(f'FAIL: single-store picture: {message}')


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'\nMACRO\s+(\S+)(.*?)\nEND\s+\1', text, re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if size and re.search(r'CLASS\s+BLOCK', body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, nets, used, sizes):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / units for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)',
                                                       text).groups()]
    macros, spares = [], []
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for name, master, x, y in re.findall(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)',
                                         components):
        name = name.replace('\\', '')
        if master in sizes:
            width, height = sizes[master]
            macros.append((int(x) / units, int(y) / units, width, height))
        elif name in used:
            spares.append((int(x) / units, int(y) / units))
    segments = []
    section = text[text.index('\nNETS '):text.index('END NETS')]
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)', entry)
        if not match or match.group(1).replace('\\', '') not in nets:
            continue
        for statement in re.split(r'\+ ROUTED|NEW', entry)[1:]:
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', statement)
            last = None
            for x, y in points:
                x = int(x) if x != '*' else last[0]
                y = int(y) if y != '*' else last[1]
                if last is not None:
                    segments.append((last[0] / units, last[1] / units, x / units, y / units))
                last = (x, y)
    return die, macros, spares, segments


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--used', required=True)
    parser.add_argument('--png', required=True)
    args = parser.parse_args()

    nets = {line.strip() for line in open(args.nets) if line.strip()}
    used = {line.split('\t')[0] for line in open(args.used).read().splitlines()[1:] if line.strip()}
    sizes = macro_sizes(args.lef)
    if not sizes:
        fail('no macro size in the LEF files')
    die, macros, spares, segments = read_def(args.def_file, nets, used, sizes)
    if not segments:
        fail('none of the changed nets has wiring in the DEF')
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    def box(x0, y0, x1, y1, colour):
        left, right = sorted((int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)))
        top, bottom = sorted((height - 1 - int((y0 - die[1]) * scale), height - 1 - int((y1 - die[1]) * scale)))
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(WIDTH, right + 1)):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)

    box(die[0], die[1], die[2], die[1] + 0.3, (0, 0, 0))
    box(die[0], die[3] - 0.3, die[2], die[3], (0, 0, 0))
    box(die[0], die[1], die[0] + 0.3, die[3], (0, 0, 0))
    box(die[2] - 0.3, die[1], die[2], die[3], (0, 0, 0))
    for x, y, width, height_um in macros:
        box(x, y, x + width, y + height_um, (200, 200, 200))
    for x0, y0, x1, y1 in segments:
        box(min(x0, x1) - 0.15, min(y0, y1) - 0.15, max(x0, x1) + 0.15, max(y0, y1) + 0.15, (220, 0, 0))
    for x, y in spares:
        box(x - 0.6, y - 0.6, x + 0.6, y + 0.6, (0, 0, 220))
    write_png(args.png, pixels, WIDTH, height)
    print(f'picture: {len(segments)} wire segments of {len(nets)} nets, {len(spares)} used spares, {len(macros)} macros')


if __name__ == '__main__':
    main()
