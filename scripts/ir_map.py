#!/usr/bin/env python3
# IR drop map of the cell rails

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

# Dark blue to yellow, in even steps of drop
COLOURS = np.array([
    [68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37],
], dtype=float)
EMPTY = (64, 64, 64)
LIMIT_BYTES = 100_000


def fail(message):
    print(f"ir_map: FAIL, {message}")
    sys.exit(1)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(np.floor(position).astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(np.uint8)


def find_column(header, pattern, path):
    for index, name in enumerate(header):
        if re.search(pattern, name.strip(), re.IGNORECASE):
            return index
    fail(f"{path} has no column matching '{pattern}' in its header: {','.join(header)}")


def read_points(path, layers):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    points = []
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        layer_column = find_column(header, r"^layer$", path)
        x_column = find_column(header, r"^x\b", path)
        y_column = find_column(header, r"^y\b", path)
        voltage_column = find_column(header, r"^volt", path)
        for row in reader:
            rows += 1
            if len(row) != len(header):
                fail(f"{path} line {reader.line_num} has {len(row)} fields, the header {len(header)}")
            try:
                x, y, voltage = float(row[x_column]), float(row[y_column]), float(row[voltage_column])
            except ValueError:
                fail(f"{path} line {reader.line_num} is not numeric: {','.join(row)}")
            if row[layer_column].strip() in layers:
                points.append((x, y, voltage))
    if rows == 0:
        fail(f"{path} has no rows")
    if not points:
        fail(f"{path} has no point on {' or '.join(layers)}")
    return rows, np.array(points)


def rail_map(path, net, arguments):
    layers = arguments.layers.split(",")
    rows, points = read_points(path, layers)
    x, y, voltage = points[:, 0], points[:, 1], points[:, 2]
    drop = (arguments.supply - voltage if net == "VDD" else voltage) * 1e3
    worst = int(np.argmax(drop))
    print(f"ir_map: {path}, {rows} rows, {len(points)} on {arguments.layers}")
    print(f"ir_map: {net} worst drop {drop[worst]:.3f} mV"
          f" ({100 * drop[worst] / (arguments.supply * 1e3):.3f}% of {arguments.supply:g} V)"
          f" at ({x[worst]:.2f}, {y[worst]:.2f}) um")

    # Keep the worst drop in each pixel, top row at the largest y
    x0, x1, y0, y1 = x.min(), x.max(), y.min(), y.max()
    span = max(x1 - x0, 1e-3)
    width = arguments.width
    height = max(1, int(round(width * (y1 - y0) / span)))
    column = np.minimum(((x - x0) / span * width).astype(int), width - 1)
    row = np.minimum(((y1 - y) / max(y1 - y0, 1e-3) * height).astype(int), height - 1)
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (row, column), drop)

    # Spread each pixel's worst over its neighbours, so that rows of cells
    # finer than a pixel read as one area while macros stay open
    reach = max(1, int(np.ceil(arguments.spread / (span / width))))
    padded = np.pad(grid, reach, constant_values=-1.0)
    spread = grid.copy()
    for dy in range(-reach, reach + 1):
        for dx in range(-reach, reach + 1):
            spread = np.maximum(spread, padded[reach + dy:reach + dy + height, reach + dx:reach + dx + width])
    return {
        "net": net, "grid": spread, "worst": float(drop[worst]),
        "at": (x[worst], y[worst]), "extent": (x0, x1, y0, y1),
    }


def main():
    parser = argparse.ArgumentParser(description="IR drop map of the cell rails from voltage CSVs")
    parser.add_argument("voltage_csv", nargs="+", help="NET.voltage.csv from signoff or ir_drop.tcl, one panel each")
    parser.add_argument("-o", "--output", required=True, help="PNG to write")
    parser.add_argument("--net", action="append", help="each file's supply net, by default its name's first word")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V (0.7)")
    parser.add_argument("--title", default="", help="line above the maps")
    parser.add_argument("--layers", default="M1,M2", help="layers to draw (M1,M2)")
    parser.add_argument("--width", type=int, default=300, help="width of each map in pixels (300)")
    parser.add_argument("--spread", type=float, default=1.0, help="reach of each point in um (1.0)")
    arguments = parser.parse_args()

    if shutil.which("convert") is None:
        fail("ImageMagick convert is not on the path")
    nets = arguments.net or [os.path.basename(path).split(".")[0] for path in arguments.voltage_csv]
    if len(nets) != len(arguments.voltage_csv):
        fail("give --net once for each file")
    for path, net in zip(arguments.voltage_csv, nets):
        if net not in ("VDD", "VSS"):
            fail(f"cannot tell the net of {path}: give --net VDD or VSS")

    # Draw one panel per file, on one colour scale
    panels = [rail_map(path, net, arguments) for path, net in zip(arguments.voltage_csv, nets)]
    scale = max(panel["worst"] for panel in panels)
    scale = scale if scale > 0 else 1.0
    height = max(panel["grid"].shape[0] for panel in panels)

    # Lay out the maps, the colour bar and room for the labels
    top, left, gap, bar, right, bottom = 38, 10, 14, 14, 64, 22
    width = arguments.width
    bar_left = left + len(panels) * (width + gap)
    canvas = np.full((top + height + bottom, bar_left + bar + right, 3), 255, dtype=np.uint8)
    labels = [(left, 14, arguments.title or f"static drop on {arguments.layers}")]
    for index, panel in enumerate(panels):
        grid = panel["grid"]
        image = colour(grid / scale)
        image[grid < 0] = EMPTY
        panel_left = left + index * (width + gap)
        canvas[top:top + grid.shape[0], panel_left:panel_left + width] = image
        percent = 100 * panel["worst"] / (arguments.supply * 1e3)
        labels.append((panel_left, 31, f"{panel['net']} worst {panel['worst']:.2f} mV ({percent:.2f}%)"
                                       f" at ({panel['at'][0]:.0f}, {panel['at'][1]:.0f})"))
    x0, x1, y0, y1 = panels[0]["extent"]
    labels.append((left, top + height + 15,
                   f"{x0:.0f} to {x1:.0f} by {y0:.0f} to {y1:.0f} um, {arguments.supply:g} V, grey: no rail point"))
    canvas[top:top + height, bar_left:bar_left + bar] = colour(np.linspace(1.0, 0.0, height))[:, None, :]
    for fraction in (1.0, 0.5, 0.0):
        labels.append((bar_left + bar + 4, top + int((1 - fraction) * (height - 1)) + 4,
                       f"{fraction * scale:.2f} mV"))

    # Write the pixels and letter them with ImageMagick
    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "map.ppm")
        with open(raw, "wb") as handle:
            handle.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
            handle.write(canvas.tobytes())
        command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black"]
        for label_x, label_y, text in labels:
            command += ["-annotate", f"+{label_x}+{label_y}", text]
        command += ["-colors", "128", "-strip", arguments.output]
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"convert stopped: {result.stderr.strip()}")

    size = os.path.getsize(arguments.output)
    if size > LIMIT_BYTES:
        fail(f"{arguments.output} is {size} bytes, over {LIMIT_BYTES}")
    print(f"ir_map: wrote {arguments.output}, {canvas.shape[1]} x {canvas.shape[0]} pixels, {size} bytes")


if __name__ == "__main__":
    main()
