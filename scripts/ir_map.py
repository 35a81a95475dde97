#!/usr/bin/env python3
import argparse
import csv
import json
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
TILE_SCOPE = "g_tile"    # generate block of the tiles in vxu_top
NEAREST_NODES = 8        # top nodes weighed for each tile node


class Failure(Exception):
    pass


# SIGN-OFF FILES
def read_log(run, rail):
    log = run / "ir" / f"{rail}.log"
    if not log.is_file():
        raise Failure(f"missing {log}")
    text = log.read_text()
    supply = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
    if not supply or not worst:
        raise Failure(f"no supply voltage or worst drop in {log}")
    return float(supply.group(1)), float(worst.group(1))


def read_supply(run):
    supply, _ = read_log(run, "VDD")
    if supply <= 0:
        raise Failure(f"supply of {supply} V in {run / 'ir' / 'VDD.log'}")
    return supply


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
                if None in row or None in row.values():
                    raise ValueError(f"not {len(reader.fieldnames)} fields")
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                voltage = float(row["Voltage"])
                if not np.isfinite(voltage) or not -1e-6 <= voltage <= supply + 1e-6:
                    raise ValueError(f"voltage {row['Voltage']} outside 0 to {supply} V")
                drops.append(supply - voltage if rail == "VDD" else voltage)
                names.append(row["Instance"].replace("\\", ""))
        except (TypeError, ValueError) as error:
            raise Failure(f"{path} line {reader.line_num}: {error}")
    if not drops:
        raise Failure(f"{path} holds no nodes")
    drops = np.array(drops)

    # A file cut short at a line end still parses, so its worst node is held to the log's.
    _, logged = read_log(run, rail)
    if abs(drops.max() - logged) > 0.01 * logged + 1e-6:
        raise Failure(f"{path} has a worst drop of {1000 * drops.max():.3f} mV and its log "
                      f"{1000 * logged:.3f} mV")
    return np.array(xs), np.array(ys), drops, names


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"no ir_drop_pct in {path}: {error}")


def read_report(run, design):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if report.get("top") != design:
        raise Failure(f"{path} is a run of {report.get('top')}, not of {design}")
    return report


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
    left = max(0, int((box[0] - outline[0]) * pixels_per_um))
    right = min(width - 1, int((box[2] - outline[0]) * pixels_per_um))
    top = max(0, int((outline[3] - box[3]) * pixels_per_um))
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
    bar_bottom = image.shape[0]
    lines = caption.count("\n") + 1
    command = ["convert", str(raw), "-background", "white", "-gravity", "south", "-splice", f"0x{20 + 14 * lines}",
               "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black",
               "-gravity", "northwest", "-annotate", f"+2+{bar_bottom + 1}", "0",
               "-gravity", "northeast", "-annotate", f"+2+{bar_bottom + 1}", f"{limit:.2f}% of supply",
               "-gravity", "north", "-annotate", f"+0+{bar_bottom + 17}", caption,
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
    nodes = {rail: read_rail(run, rail, supply) for rail in RAILS}
    results = []
    for rail in RAILS:
        xs, ys, drops, names = nodes[rail]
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


# TOP AND TILES
# The top's run draws each tile's power from the tile's own run, so both runs must have read the same
# tile layout, and the tiles' share of the top's power must be that of the tile's run.
def check_pairing(top_report, tile_report, block, count):
    top_inputs = top_report.get("inputs", {})
    tile_inputs = tile_report.get("inputs", {})
    shared = [key for key in top_inputs if key.endswith(f"/{block}.gds") and key in tile_inputs]
    if not shared:
        raise Failure(f"the two runs' reports list no common {block}.gds, so the runs cannot be paired")
    for key in shared:
        if top_inputs[key] != tile_inputs[key]:
            raise Failure(f"the top's run read another {key} than the tile's run")
    try:
        tile_power = float(tile_report["figures"]["power_mw"])
        tiles_power = float(top_report["figures"]["macro_power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"no tile power in the runs' reports: {error}")
    if abs(count * tile_power - tiles_power) > 0.005 * tiles_power:
        raise Failure(f"the top's run gives its tiles {tiles_power:.2f} mW, and the tile's run "
                      f"{count} x {tile_power:.2f} mW")
    print(f"runs paired: {shared[0]} the same in both, tiles {count} x {tile_power:.2f} mW "
          f"= {tiles_power:.2f} mW in the top")


def check_places(places, count, block):
    expected = {f"{TILE_SCOPE}[{index}]" for index in range(count)}
    scopes = {}
    for name, place in places.items():
        scope = name.split(".")[0]
        if scope not in expected or scope in scopes:
            raise Failure(f"{name} ({block}) in the top's DEF is not one of {TILE_SCOPE}[0] to "
                          f"{TILE_SCOPE}[{count - 1}]")
        scopes[scope] = (name, place)
    missing = sorted(expected - set(scopes))
    if missing:
        raise Failure(f"{', '.join(missing)} not placed in the top's DEF")
    return [scopes[f"{TILE_SCOPE}[{index}]"] for index in range(count)]


# The top's drop at a tile node is weighed from the nearest top nodes over the tile, by the inverse
# square of their distance. A node that sits on the point gives its own value.
def interpolate(node_xs, node_ys, node_values, xs, ys):
    if len(node_values) == 1:
        return np.full(len(xs), node_values[0])
    nearest = min(NEAREST_NODES, len(node_values))
    result = np.empty(len(xs))
    step = max(1, 2_000_000 // len(node_values))
    for start in range(0, len(xs), step):
        stop = min(len(xs), start + step)
        distance = (xs[start:stop, None] - node_xs) ** 2 + (ys[start:stop, None] - node_ys) ** 2
        picked = np.argpartition(distance, nearest - 1, axis=1)[:, :nearest]
        distance = np.take_along_axis(distance, picked, axis=1)
        weight = 1 / np.maximum(distance, 1e-8)
        result[start:stop] = (weight * node_values[picked]).sum(axis=1) / weight.sum(axis=1)
    return result


def tile_box(x, y, tile_outline, box):
    return [x + box[0] - tile_outline[0], y + box[1] - tile_outline[1],
            x + box[2] - tile_outline[0], y + box[3] - tile_outline[1]]


def write_table(path, rows, top_rows, top_limit, run, tile_run):
    lines = [f".. list-table:: Static IR drop of the power virus at {VIRUS_MARGIN} times its power, "
             "in percent of the supply",
             "   :header-rows: 1", "",
             "   * - level", "     - rail", "     - top", "     - tile", "     - sum",
             "     - worst with worst", "     - limit", "     - result", "     - worst point (um)"]
    for row in rows + top_rows:
        cells = [row["level"], row["rail"]]
        cells += [f"{row[key]:.3f}" if row[key] is not None else "" for key in ("top", "tile", "sum", "bound")]
        cells += [f"{row['limit']:.2f}", "PASS" if row["sum"] <= row["limit"] else "FAIL",
                  f"{row['x']:.2f}, {row['y']:.2f}"]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    lines += ["", f"Voltages from the top's run in ``{run}`` and the tile's run in ``{tile_run}``.",
              "", f"The top's own worst is judged against its {top_limit / VIRUS_MARGIN:.1f}% share at the "
              f"virus power, {top_limit:.2f}% at {VIRUS_MARGIN} times.", ""]
    path.write_text("\n".join(lines))
    print(f"table {path}")


# The drop at a tile's pins in the top and the drop inside the tile add. Each tile node is moved to
# the tile's place and given the top's drop there, and the worst of those sums is judged. The worst
# of each level, wherever they lie, is printed beside it as an upper bound.
def top_level(arguments, supply):
    run = Path(arguments.run)
    tile_run = Path(arguments.tile_run)
    images = Path(arguments.images) if arguments.images else None
    if images:
        (images / "ir_table.rst").unlink(missing_ok=True)

    outline, _, places = read_def(run / "layout" / "final.def", arguments.block)
    tile_outline, tile_keepouts, _ = read_def(tile_run / "layout" / "final.def")
    tiles = check_places(places, arguments.tiles, arguments.block)
    check_pairing(read_report(run, arguments.name), read_report(tile_run, arguments.block),
                  arguments.block, arguments.tiles)
    top_limit = read_limit(arguments.limits)
    tile_supply = read_supply(tile_run)
    if abs(tile_supply - supply) > 1e-6:
        raise Failure(f"the tile's run is at {tile_supply} V and the top's at {supply} V")
    tile_width = tile_outline[2] - tile_outline[0]
    tile_height = tile_outline[3] - tile_outline[1]
    print(f"voltages: top from {run / 'ir'}, tiles from {tile_run / 'ir'}")

    def percent(drop):
        return VIRUS_MARGIN * 100 * drop / supply

    # Every file is read before the first map, so that a bad one leaves no maps of the other rail.
    nodes = {rail: (read_rail(run, rail, supply), read_rail(tile_run, rail, supply)) for rail in RAILS}

    results, rows, top_rows = [], [], []
    for rail in RAILS:
        (xs, ys, drops, names), (tile_xs, tile_ys, tile_drops, _) = nodes[rail]
        if (tile_xs.min() < tile_outline[0] - 0.01 or tile_xs.max() > tile_outline[2] + 0.01
                or tile_ys.min() < tile_outline[1] - 0.01 or tile_ys.max() > tile_outline[3] + 0.01):
            raise Failure(f"{rail} nodes of the tile's run lie outside the tile's DEF outline")
        worst = int(np.argmax(drops))
        print(f"{rail}: top worst drop {1000 * drops[worst]:.2f} mV at ({xs[worst]:.2f}, {ys[worst]:.2f}) um, "
              f"{names[worst]}; tile worst {1000 * tile_drops.max():.2f} mV")
        results.append(verdict(f"{rail} top drop", 100 * drops[worst] / supply, top_limit, 1))
        top_rows.append({"level": "top, own worst", "rail": rail, "top": percent(drops[worst]), "tile": None,
                         "sum": percent(drops[worst]), "bound": None, "limit": VIRUS_MARGIN * top_limit,
                         "x": xs[worst], "y": ys[worst]})

        layers = [(xs, ys, percent(drops))]
        boxes = [outline]
        for name, (x, y) in tiles:
            scope = name.split(".")[0]
            box = [x, y, x + tile_width, y + tile_height]
            over = (xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])
            own = np.array([node == name for node in names])
            if not own.any():
                raise Failure(f"the top's {rail} file has no node for {name}")
            if not over[own].all():
                raise Failure(f"the top's {rail} node for {name} lies outside its place in the DEF")

            placed_xs = tile_xs + x - tile_outline[0]
            placed_ys = tile_ys + y - tile_outline[1]
            top_drops = interpolate(xs[over], ys[over], drops[over], placed_xs, placed_ys)
            sums = top_drops + tile_drops
            point = int(np.argmax(sums))
            bound = percent(drops[over].max() + tile_drops.max())
            print(f"{rail} {scope}: {percent(sums[point]):.3f}% at ({placed_xs[point]:.2f}, "
                  f"{placed_ys[point]:.2f}) um, top {1000 * top_drops[point]:.2f} mV from {over.sum()} "
                  f"node(s) + tile {1000 * tile_drops[point]:.2f} mV; worst with worst {bound:.3f}%")
            results.append(verdict(f"{rail} total at {scope}", percent(sums[point]), TOTAL_LIMIT_PCT))
            rows.append({"level": scope, "rail": rail, "top": percent(top_drops[point]),
                         "tile": percent(tile_drops[point]), "sum": percent(sums[point]), "bound": bound,
                         "limit": TOTAL_LIMIT_PCT, "x": placed_xs[point], "y": placed_ys[point]})

            placed_keepouts = [tile_box(x, y, tile_outline, keepout) for keepout in tile_keepouts]
            layers.append((placed_xs, placed_ys, percent(sums)))
            boxes += [box] + placed_keepouts
            if images:
                worst_map = raster(box, arguments.bin_um, [(placed_xs, placed_ys, percent(sums))])
                marker = [placed_xs[point] - 1, placed_ys[point] - 1, placed_xs[point] + 1, placed_ys[point] + 1]
                caption = (f"{scope} {rail} drop, top and tile, at {VIRUS_MARGIN}x virus power\n"
                           f"worst {percent(sums[point]):.2f}% at ({placed_xs[point]:.1f}, "
                           f"{placed_ys[point]:.1f}) um, bound {bound:.2f}%\n"
                           f"top: {run / 'ir'}\ntile: {tile_run / 'ir'}")
                picture = images / f"{arguments.name}_{TILE_SCOPE}_{scope[len(TILE_SCOPE) + 1:-1]}_ir_{rail.lower()}.png"
                write_picture(picture, worst_map, TOTAL_LIMIT_PCT, box, arguments.bin_um,
                              [box] + placed_keepouts + [marker], caption)
                print(f"{rail} {scope}: map {picture}, voltages from {run / 'ir'} "
                      f"and {tile_run / 'ir'}")

        if images:
            worst_map = raster(outline, arguments.bin_um, layers)
            caption = (f"{arguments.name} {rail} static drop, top and tile, at {VIRUS_MARGIN}x virus power\n"
                       f"top: {run / 'ir'}, tile: {tile_run / 'ir'}")
            picture = images / f"{arguments.name}_ir_{rail.lower()}.png"
            write_picture(picture, worst_map, TOTAL_LIMIT_PCT, outline, arguments.bin_um, boxes, caption)
            print(f"{rail}: map {picture}")

    header = f"{'level':<16}{'rail':<6}{'top':>8}{'tile':>8}{'sum':>8}{'bound':>8}{'limit':>8}"
    print(f"percent of supply at {VIRUS_MARGIN}x the virus power\n{header}")
    for row in rows + top_rows:
        figures = "".join(f"{row[key]:8.3f}" if row[key] is not None else f"{'':8}"
                          for key in ("top", "tile", "sum", "bound", "limit"))
        print(f"{row['level']:<16}{row['rail']:<6}{figures}")
    if images:
        write_table(images / "ir_table.rst", rows, top_rows, VIRUS_MARGIN * top_limit, run, tile_run)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--tile-run", help="the tile's own run, for a top")
    parser.add_argument("--block", default="vxu_tile")
    parser.add_argument("--tiles", type=int, default=8, help="tiles placed in the top")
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
