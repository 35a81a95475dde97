#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
VIRUS_MARGIN = 1.25      # the specification's margin on the power-virus power
TOTAL_LIMIT_PCT = 3.0    # the specification's limit per rail, tile and top together, at that margin
# Each level's own share (0.6% and 1.8%) is its part of 2.4% at the virus power itself.
PICTURE_WIDTH = 1000     # pixels at most, at up to 4 a micron


class Failure(Exception):
    pass


# SIGN-OFF FILES
def read_supply(run):
    log = run / "ir" / "VDD.log"
    if not log.is_file():
        raise Failure(f"missing {log}")
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    if not match or float(match.group(1)) <= 0:
        raise Failure(f"no supply voltage in {log}")
    return float(match.group(1))


# Returns x, y in um, the drop in volts and the instance of every node of one rail.
def read_rail(run, rail, supply):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Failure(f"{path} lacks the columns {sorted(needed)}")
        try:
            for row in reader:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                voltage = float(row["Voltage"])
                drops.append(supply - voltage if rail == "VDD" else voltage)
                names.append(row["Instance"])
        except (TypeError, ValueError) as error:
            raise Failure(f"{path} line {reader.line_num}: {error}")
    if not drops:
        raise Failure(f"{path} holds no nodes")
    return np.array(xs), np.array(ys), np.array(drops), names


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"no ir_drop_pct in {path}: {error}")


def read_def(path, block=None):
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure(f"no units or outline in {path}")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    keepouts = [[int(value) / scale for value in match]
                for match in re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    places = {}
    if block:
        pattern = rf"^\s*-\s+(\S+)\s+{block}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
        for name, x, y, orientation in re.findall(pattern, text, re.M):
            if orientation != "N":
                raise Failure(f"{name} is placed in {orientation}, and only R0 copies are mapped")
            places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return outline, keepouts, places


# PICTURE
# Each bin shows the worst drop of its nodes, on a scale that ends at the limit, so that a red bin
# is a bin over it. Bins without a node stay grey.
PALETTE = np.array([[40, 40, 150], [30, 140, 220], [60, 190, 90], [240, 220, 40], [220, 40, 30]], float)


def colours(fraction):
    position = np.clip(fraction, 0, 1) * (len(PALETTE) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(PALETTE) - 1)
    weight = (position - low)[..., None]
    return PALETTE[low] * (1 - weight) + PALETTE[high] * weight


def raster(outline, bin_um, layers):
    width = int(np.ceil((outline[2] - outline[0]) / bin_um))
    height = int(np.ceil((outline[3] - outline[1]) / bin_um))
    worst = np.full((height, width), -np.inf)
    for xs, ys, values in layers:
        columns = np.clip(((xs - outline[0]) / bin_um).astype(int), 0, width - 1)
        rows = np.clip(((outline[3] - ys) / bin_um).astype(int), 0, height - 1)
        np.maximum.at(worst, (rows, columns), values)
    return worst


def draw_box(image, outline, pixels_per_um, box, colour):
    height, width = image.shape[:2]
    left = int((box[0] - outline[0]) * pixels_per_um)
    right = min(width - 1, int((box[2] - outline[0]) * pixels_per_um))
    top = int((outline[3] - box[3]) * pixels_per_um)
    bottom = min(height - 1, int((outline[3] - box[1]) * pixels_per_um))
    image[top:bottom + 1, [left, right]] = colour
    image[[top, bottom], left:right + 1] = colour


def write_picture(path, worst, limit, outline, bin_um, boxes, caption):
    pixels_per_um = min(4.0, PICTURE_WIDTH / (outline[2] - outline[0]))
    scale = max(1, round(pixels_per_um * bin_um))
    image = np.full(worst.shape + (3,), 200.0)
    present = np.isfinite(worst)
    image[present] = colours(worst[present] / limit)
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)
    pixels_per_um = scale / bin_um
    for box in boxes:
        draw_box(image, outline, pixels_per_um, box, 0)
    bar = colours(np.linspace(0, 1, image.shape[1]))[None, :, :].repeat(12, axis=0)
    image = np.concatenate([image, np.full((4, image.shape[1], 3), 255.0), bar])
    raw = path.with_suffix(".ppm")
    with open(raw, "wb") as handle:
        handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        handle.write(image.astype(np.uint8).tobytes())
    command = ["convert", str(raw), "-background", "white", "-gravity", "south", "-splice", "0x46",
               "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black",
               "-annotate", "+0+16", caption, "-gravity", "southwest", "-annotate", "+2+2", "0",
               "-gravity", "southeast", "-annotate", "+2+2", f"{limit:.2f}% of supply",
               "-colors", "64", f"PNG8:{path}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise Failure(f"cannot run convert: {error}")
    raw.unlink()
    if result.returncode != 0 or not path.is_file():
        raise Failure(f"convert failed on {path}: {result.stderr.strip()[-300:]}")


# CHECKS
def verdict(name, value, limit, margin=VIRUS_MARGIN):
    state = "PASS" if value <= limit else "FAIL"
    print(f"{state} {name}: {value:.3f}% at {margin}x the virus power, limit {limit:.2f}%")
    return state == "PASS"


def tile_level(arguments, supply):
    run = Path(arguments.run)
    outline, keepouts, _ = read_def(run / "layout" / "final.def")
    limit = read_limit(arguments.limits)
    results = []
    for rail in RAILS:
        xs, ys, drops, names = read_rail(run, rail, supply)
        worst = int(np.argmax(drops))
        percent = 100 * drops[worst] / supply
        print(f"{rail}: worst drop {1000 * drops[worst]:.2f} mV ({percent:.3f}%) at "
              f"({xs[worst]:.2f}, {ys[worst]:.2f}) um, {names[worst]}; mean {1000 * drops.mean():.2f} mV "
              f"over {len(drops)} nodes")
        results.append(verdict(f"{rail} tile drop", percent, limit, 1))
        if arguments.images:
            scaled = VIRUS_MARGIN * 100 * drops / supply
            worst_map = raster(outline, arguments.bin_um, [(xs, ys, scaled)])
            caption = (f"{arguments.name} {rail} static drop at {VIRUS_MARGIN}x virus power\n"
                       f"worst {VIRUS_MARGIN * percent:.2f}% at ({xs[worst]:.1f}, {ys[worst]:.1f}) um")
            picture = Path(arguments.images) / f"{arguments.name}_ir_{rail.lower()}.png"
            write_picture(picture, worst_map, limit, outline, arguments.bin_um, [outline] + keepouts, caption)
            print(f"{rail}: map {picture}")
    return results


# The drop at a tile pin in the top and the drop inside the tile add. The worst of each is taken,
# wherever they lie, so each tile's total is an upper bound.
def top_level(arguments, supply):
    run = Path(arguments.run)
    tile_run = Path(arguments.tile_run)
    outline, _, places = read_def(run / "layout" / "final.def", arguments.block)
    tile_outline, tile_keepouts, _ = read_def(tile_run / "layout" / "final.def")
    if not places:
        raise Failure(f"no {arguments.block} in the top's DEF")
    top_limit = read_limit(arguments.limits)
    tile_supply = read_supply(tile_run)
    if abs(tile_supply - supply) > 1e-6:
        raise Failure(f"the tile's run is at {tile_supply} V and the top's at {supply} V")
    tile_width = tile_outline[2] - tile_outline[0]
    tile_height = tile_outline[3] - tile_outline[1]
    results = []
    for rail in RAILS:
        xs, ys, drops, names = read_rail(run, rail, supply)
        tile_xs, tile_ys, tile_drops, _ = read_rail(tile_run, rail, supply)
        worst = int(np.argmax(drops))
        print(f"{rail}: top worst drop {1000 * drops[worst]:.2f} mV at ({xs[worst]:.2f}, {ys[worst]:.2f}) um, "
              f"{names[worst]}; tile worst {1000 * tile_drops.max():.2f} mV")
        results.append(verdict(f"{rail} top drop", 100 * drops[worst] / supply, top_limit, 1))

        layers = [(xs, ys, VIRUS_MARGIN * 100 * drops / supply)]
        boxes = [outline]
        for name, (x, y) in sorted(places.items()):
            inside = (xs >= x) & (xs <= x + tile_width) & (ys >= y) & (ys <= y + tile_height)
            if not inside.any():
                raise Failure(f"no {rail} node of the top over {name}")
            top_drop = drops[inside].max()
            total = VIRUS_MARGIN * 100 * (top_drop + tile_drops.max()) / supply
            print(f"{rail} {name}: top {1000 * top_drop:.2f} mV + tile {1000 * tile_drops.max():.2f} mV")
            results.append(verdict(f"{rail} total at {name}", total, TOTAL_LIMIT_PCT))
            layers.append((tile_xs + x - tile_outline[0], tile_ys + y - tile_outline[1],
                           VIRUS_MARGIN * 100 * (tile_drops + top_drop) / supply))
            boxes.append([x, y, x + tile_width, y + tile_height])
            boxes += [[x + box[0] - tile_outline[0], y + box[1] - tile_outline[1],
                       x + box[2] - tile_outline[0], y + box[3] - tile_outline[1]] for box in tile_keepouts]
        if arguments.images:
            worst_map = raster(outline, arguments.bin_um, layers)
            caption = f"{arguments.name} {rail} static drop, top and tile,\nat {VIRUS_MARGIN}x virus power"
            picture = Path(arguments.images) / f"{arguments.name}_ir_{rail.lower()}.png"
            write_picture(picture, worst_map, TOTAL_LIMIT_PCT, outline, arguments.bin_um, boxes, caption)
            print(f"{rail}: map {picture}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--tile-run", help="the tile's own run, for a top")
    parser.add_argument("--block", default="vxu_tile")
    parser.add_argument("--images")
    parser.add_argument("--bin-um", type=float, default=1.0, help="side of a map bin")
    arguments = parser.parse_args()

    try:
        supply = read_supply(Path(arguments.run))
        if arguments.images:
            Path(arguments.images).mkdir(parents=True, exist_ok=True)
        results = top_level(arguments, supply) if arguments.tile_run else tile_level(arguments, supply)
    except Failure as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
