#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static drop map of both rails as a picture
# ============================================================================

import argparse
import csv
import os
import subprocess
import sys
import tempfile

SUPPLY_V = 0.63
STEP_UM = 1.0


def read_drops(path, net):
    drops = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if net == "VSS" else SUPPLY_V - volts
            drops.append((x, y, drop * 1000.0))
    if not drops:
        raise ValueError(f"{path}: no pins")
    return drops


# blue through green and yellow to red
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def panel(drops, width_um, height_um, scale_mv):
    columns = int(width_um / STEP_UM) + 1
    rows = int(height_um / STEP_UM) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column, row = int(x / STEP_UM), rows - 1 - int(y / STEP_UM)
        if 0 <= column < columns and 0 <= row < rows:
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
    return [[(235, 235, 235) if value is None else colour(value / scale_mv) for value in line] for line in grid]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH_UM", "HEIGHT_UM"))
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        rails = {net: read_drops(os.path.join(args.ir_folder, f"{net}.voltage.csv"), net) for net in ("VDD", "VSS")}
    except (OSError, ValueError, IndexError) as error:
        print(f"drop_map ERROR: {error}")
        return 2

    # one colour scale for both rails, up to the specification's 3% limit
    scale_mv = 0.03 * SUPPLY_V * 1000.0
    panels = [panel(rails[net], args.die[0], args.die[1], scale_mv) for net in ("VDD", "VSS")]
    gap = 10
    height = len(panels[0])
    width = len(panels[0][0]) * 2 + gap
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for row in range(height):
            line = bytearray()
            for index, image in enumerate(panels):
                for rgb in image[row]:
                    line.extend(rgb)
                if index == 0:
                    line.extend(bytes([255, 255, 255]) * gap)
            handle.write(bytes(line))
        ppm = handle.name

    labels = []
    for index, net in enumerate(("VDD", "VSS")):
        worst = max(rails[net], key=lambda item: item[2])
        labels.append(f"{net} worst {worst[2]:.1f} mV ({worst[2] / (SUPPLY_V * 10):.2f}%)"
                      f" at ({worst[0]:.0f}, {worst[1]:.0f})")
    caption = f"{args.title}   scale 0 (blue) to {scale_mv:.1f} mV, 3% (red)"
    command = ["convert", ppm, "-scale", "200%", "-gravity", "north", "-background", "white", "-splice", "0x34",
               "-font", "DejaVu-Sans", "-pointsize", "13", "-annotate", "+0+2", caption,
               "-annotate", f"-{width // 2 + gap}+18", labels[0],
               "-annotate", f"+{width // 2 + gap}+18", labels[1], args.output]
    result = subprocess.run(command, capture_output=True, text=True)
    os.unlink(ppm)
    if result.returncode != 0 or not os.path.exists(args.output):
        print(f"drop_map ERROR: convert failed: {result.stderr.strip()}")
        return 2
    for label in labels:
        print(f"drop_map: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
