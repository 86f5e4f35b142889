#!/usr/bin/env python3
"""Draws the static drop of each supply net from sign-off's node voltages.

usage: picture_ir.py IR_DIR SOURCES.toml VOLTS OUT.png
IR_DIR holds NET.voltage.csv for VDD and VSS. Each map bins the cells' supply pins into 2 um
squares and colours the worst drop of a square from blue (none) to red (the larger net's
worst); white marks are the feed points.
"""
import csv
import struct
import sys
import tomllib
import zlib

BIN_UM = 2.0
SCALE = 3
GAP = 12


def read_drops(path, volts, ground):
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = voltage if ground else volts - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"picture_ir: no nodes in {path}")
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 220)), (0.6, (120, 220, 60)),
             (0.8, (250, 210, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def draw(points, width_um, height_um, worst, feeds):
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        if 0 <= column < columns and 0 <= row < rows:
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
    pixels = [[(235, 235, 235) if value is None else colour(value / worst) for value in line] for line in grid]
    for x, y in feeds:
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                if 0 <= row + dr < rows and 0 <= column + dc < columns:
                    pixels[row + dr][column + dc] = (255, 255, 255)
    image = []
    for line in reversed(pixels):
        wide = [pixel for pixel in line for _ in range(SCALE)]
        image.extend([wide] * SCALE)
    return image


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder, sources_path, volts, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(sources_path, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    nets = {net: read_drops(f"{folder}/{net}.voltage.csv", volts, net == "VSS") for net in ("VDD", "VSS")}
    width_um = max(x for points in nets.values() for x, _, _ in points) + BIN_UM
    height_um = max(y for points in nets.values() for _, y, _ in points) + BIN_UM
    worst = max(drop for points in nets.values() for _, _, drop in points)
    panels = [draw(nets[net], width_um, height_um, worst, [(x, y) for _, x, y in sources[net]]) for net in ("VDD", "VSS")]
    gap = [(255, 255, 255)] * GAP
    image = [left + gap + right for left, right in zip(*panels)]
    write_png(out, image)
    for net, points in nets.items():
        drop = max(d for _, _, d in points)
        x, y, _ = max(points, key=lambda point: point[2])
        print(f"{net} worst {1000 * drop:.2f} mV ({100 * drop / volts:.2f}%) at ({x:.1f}, {y:.1f}) um")
    print(f"scale 0 to {1000 * worst:.2f} mV")


if __name__ == "__main__":
    main()
