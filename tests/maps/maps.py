import argparse
import csv
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "density"))
import density  # noqa: E402
from density import CheckFailed, Frame  # noqa: E402
from lettering import HEIGHT, draw_text, width  # noqa: E402

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TILE = 8
BACKGROUND = 40.0
GREY = (150, 150, 150)
LIGHT = (215, 215, 215)
MAGENTA = (255, 0, 255)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
TABLE_HEADER = ["level", "rail", "layer", "quantity", "worst", "unit", "percent", "of", "x (um)", "y (um)"]


# SIGN-OFF'S FILES
def need(path):
    if not Path(path).is_file():
        raise CheckFailed(f"missing {path}")
    return Path(path)


def read_outline(path):
    units = die = None
    macros = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] in ("die", "macro") and len(words) == 7:
                box = tuple(float(value) for value in words[3:7])
                if words[0] == "die":
                    die = box
                else:
                    macros.append((words[1], words[2], box))
            else:
                raise ValueError
        except ValueError:
            raise CheckFailed(f"{path}:{number} cannot be read") from None
    if units is None or die is None:
        raise CheckFailed(f"{path} gives no database unit or no die")
    return units, die, macros


def read_voltages(path):
    """Each node's layer, and its x, y and voltage."""
    with open(need(path), "rb") as stream:
        stream.seek(0, os.SEEK_END)
        if stream.tell() == 0:
            raise CheckFailed(f"{path} is empty")
        stream.seek(-1, os.SEEK_END)
        if stream.read(1) != b"\n":
            raise CheckFailed(f"{path} ends inside a line")
    layers = []
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if [word.strip() for word in next(reader, [])] != VOLTAGE_HEADER:
            raise CheckFailed(f"{path} does not start with the solver's header")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6 or not row[2]:
                    raise ValueError
                points.append((float(row[3]), float(row[4]), float(row[5])))
                layers.append(row[2])
            except ValueError:
                raise CheckFailed(f"{path}:{number} cannot be read") from None
    if not points:
        raise CheckFailed(f"{path} holds no node")
    return numpy.array(layers), numpy.array(points)


def read_solver(folder, net, units):
    """The net's own voltage, the solver's worst drop, the supply, and the feed points in microns."""
    log = need(folder / f"{net}.log").read_text()
    supply = re.search(r"^Supply voltage\s*:\s*([-+0-9.e]+) V$", log, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*([-+0-9.e]+) V$", log, re.M)
    if not supply or not worst or "SCRIPT FINISHED" not in log:
        raise CheckFailed(f"{folder / net}.log is not the log of a finished solver run")

    script = need(folder / f"{net}.tcl").read_text()
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', script, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    if not volts or not sources:
        raise CheckFailed(f"{folder / net}.tcl gives no supply voltage or no sources")
    pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    found = re.findall(pattern, sources.group(1))
    rebuilt = " ".join(f'[list "{layer}" [list "{a}" "{b}" "{c}" "{d}"]]' for layer, a, b, c, d in found)
    if rebuilt != sources.group(1).strip():
        raise CheckFailed(f"cannot read the sources in {folder / net}.tcl")
    if not found:
        raise CheckFailed(f"{folder / net}.tcl names no source")
    boxes = [(layer, tuple(int(value) / units for value in corners)) for layer, *corners in found]
    return float(supply.group(1)), float(worst.group(1)), float(volts.group(1)), boxes


def ir_limit(name):
    """The level's drop limit in % of the supply, from its sign-off configuration and what that includes."""
    limits = []
    pending = [Path("signoff", f"{name}.toml")]
    while pending:
        path = pending.pop()
        if not path.is_file():
            continue
        config = tomllib.loads(path.read_text())
        if "ir_drop_pct" in config.get("limits", {}):
            limits.append(float(config["limits"]["ir_drop_pct"]))
        included = config.get("include", [])
        pending.extend(Path(item) for item in ([included] if isinstance(included, str) else included))
    return min(limits) if limits else None


# PICTURES
def palette():
    """density.colour at 256 steps from 0 to the limit, then white above it."""
    return numpy.array([density.colour(step / 255) for step in range(256)] + [[255, 255, 255]], dtype=float)


def coloured(values, colours):
    """RGB of a map of 0 to 1 (above 1 is over the limit, below 0 is empty)."""
    index = numpy.where(values > 1.0, 256, numpy.clip(numpy.rint(values * 255), 0, 255)).astype(int)
    pixels = colours[index]
    pixels[values < 0] = BACKGROUND
    return pixels


def tile_map(frame, points, values):
    """Worst value of the points in each tile, drawn tile by tile."""
    rows = numpy.clip(((frame.y1 - points[:, 1]) * frame.scale).astype(int), 0, frame.rows - 1) // TILE
    columns = numpy.clip(((points[:, 0] - frame.x0) * frame.scale).astype(int), 0, frame.columns - 1) // TILE
    tiles = numpy.full((frame.rows // TILE + 1, frame.columns // TILE + 1), -1.0)
    numpy.maximum.at(tiles, (rows, columns), values)
    return numpy.repeat(numpy.repeat(tiles, TILE, axis=0), TILE, axis=1)[:frame.rows, :frame.columns]


def grown(values, radius):
    """Each pixel takes the worst value within radius, so that a hot strap one pixel wide shows."""
    padded = numpy.pad(values, radius, constant_values=-1.0)
    result = values.copy()
    for down in range(2 * radius + 1):
        for across in range(2 * radius + 1):
            numpy.maximum(result, padded[down:down + values.shape[0], across:across + values.shape[1]], out=result)
    return result


def rectangle(pixels, frame, box, rgb, thickness):
    top, left = frame.spot(box[0], box[3])
    bottom, right = frame.spot(box[2], box[1])
    pixels[top:top + thickness, left:right + 1] = rgb
    pixels[bottom - thickness + 1:bottom + 1, left:right + 1] = rgb
    pixels[top:bottom + 1, left:left + thickness] = rgb
    pixels[top:bottom + 1, right - thickness + 1:right + 1] = rgb


def diamond(pixels, row, column, radius, thickness, rgb):
    rows, columns = numpy.ogrid[:pixels.shape[0], :pixels.shape[1]]
    distance = numpy.abs(rows - row) + numpy.abs(columns - column)
    pixels[(distance <= radius) & (distance > radius - thickness)] = rgb


def ring(pixels, row, column, radius, thickness, rgb):
    rows, columns = numpy.ogrid[:pixels.shape[0], :pixels.shape[1]]
    distance = numpy.hypot(rows - row, columns - column)
    pixels[(distance <= radius) & (distance > radius - thickness)] = rgb


def source_marker(pixels, row, column, size):
    """A hollow diamond, so that the metal under the source stays in sight."""
    diamond(pixels, row, column, 9 * size, 4 * size, BLACK)
    diamond(pixels, row, column, 8 * size, 2 * size, MAGENTA)


def annotate(pixels, frame, die, macros, sources, worst, size):
    """Macros, die, sources and the worst point over the map."""
    for name, _, box in macros:
        rectangle(pixels, frame, box, GREY, size)
        top, left = frame.spot(box[0], box[3])
        bottom, right = frame.spot(box[2], box[1])
        label = name.split("/")[0]
        if width(label, size) + 4 * size < right - left and (HEIGHT + 2) * size < bottom - top:
            draw_text(pixels, top + 2 * size, left + 2 * size, label, LIGHT, size)
    rectangle(pixels, frame, die, LIGHT, size)
    for _, box in sources:
        top, left = frame.spot(box[0], box[3])
        bottom, right = frame.spot(box[2], box[1])
        if bottom - top >= 8 * size and right - left >= 8 * size:
            rectangle(pixels, frame, box, MAGENTA, 2 * size)
        else:
            source_marker(pixels, (top + bottom) // 2, (left + right) // 2, size)
    row, column = frame.spot(*worst)
    ring(pixels, row, column, 15 * size, 4 * size, BLACK)
    ring(pixels, row, column, 14 * size, 2 * size, WHITE)


def picture(path, values, frame, die, macros, sources, worst, title, scale, size):
    """The map between a title band and a legend with its colour scale, written as a PNG."""
    colours = palette()
    band = (HEIGHT + 6) * size
    legend = 3 * band + 6 * size
    pixels = numpy.full((band + frame.rows + legend, frame.columns, 3), BACKGROUND)
    draw_text(pixels, 3 * size, 4 * size, title, WHITE, size)
    body = pixels[band:band + frame.rows]
    body[:] = coloured(values, colours)
    annotate(body, frame, die, macros, sources, worst, size)

    # COLOUR SCALE
    top = band + frame.rows + 2 * size
    left = 4 * size
    length = frame.columns // 2
    over = any(fraction > 1.0 for fraction, _, _ in scale)
    for column in range(length):
        pixels[top:top + band, left + column] = colours[round(255 * column / (length - 1))]
    if over:
        pixels[top:top + band, left + length:left + length + 4 * band] = WHITE
    # The limit is marked across the bar and labelled on a second line, clear of the steps' labels.
    for fraction, label, line in scale:
        column = left + (length + 2 * band if fraction > 1.0 else round(fraction * (length - 1)))
        if line:
            pixels[top:top + band, column:column + size] = WHITE
        else:
            pixels[top + band:top + band + 2 * size, column:column + size] = LIGHT
        start = min(max(column - width(label, size) // 2, 0), frame.columns - width(label, size))
        draw_text(pixels, top + band + 3 * size + line * band, start, label, LIGHT, size)

    # MARKERS
    column = left + length + 4 * band + 16 * size
    source_marker(pixels, top + band // 2, column, size)
    draw_text(pixels, top + band // 2 - HEIGHT * size // 2, column + 10 * size, "power source", LIGHT, size)
    column += width("power source", size) + 30 * size
    ring(pixels, top + band // 2, column, 6 * size, 2 * size, WHITE)
    draw_text(pixels, top + band // 2 - HEIGHT * size // 2, column + 10 * size, "worst point", LIGHT, size)
    density.write_png(path, pixels)


# ONE LEVEL
def read_level(name, folder, layout, layers, limits, args):
    """The level's rows of the table and the values of its maps, which are drawn once every level has been read."""
    out = Path(args.out, name)
    out.mkdir(parents=True, exist_ok=True)
    folder = Path(folder)
    if not folder.is_dir():
        raise CheckFailed(f"missing {folder}")
    if layout.endswith(".tsv"):
        table = need(layout)
        outline = table.with_name("outline.tsv")
    else:
        table = density.dump_shapes(need(layout), out, args.time_limit)
        outline = out / "outline.tsv"
    shapes = density.read_shapes(table)
    units, die, macros = read_outline(outline)
    if not shapes:
        raise CheckFailed(f"{layout} has no supply net")
    limit = ir_limit(name)

    extent_x, extent_y = die[2] - die[0], die[3] - die[1]
    frame = Frame(die, min(3600, max(1200, int(math.sqrt(2.4e6 * extent_x / extent_y)))))
    size = max(2, frame.columns // 900)
    rows = []
    pictures = []
    for net in sorted(shapes):
        supply, logged, volts, sources = read_solver(folder, net, units)
        names, points = read_voltages(folder / f"{net}.voltage.csv")
        currents = density.read_currents(need(folder / f"{net}.current.csv"))

        # STATIC DROP
        drop = numpy.abs(points[:, 2] - supply)
        worst = int(numpy.argmax(drop))
        # The log gives the worst drop to three digits. A file cut at a line's end still passes the line checks.
        if abs(drop[worst] - logged) > 0.5 * 10 ** (math.floor(math.log10(max(logged, 1e-12))) - 2) + 1e-9:
            raise CheckFailed(f"{folder / net}.voltage.csv gives a worst drop of {1e3 * drop[worst]:.3f} mV, "
                              f"its log {1e3 * logged:.3f} mV")
        for layer in sorted(set(names)):
            index = numpy.flatnonzero(names == layer)
            point = index[numpy.argmax(drop[index])]
            rows.append([name, net, layer, "static drop", f"{1e3 * drop[point]:.2f}", "mV",
                         f"{100 * drop[point] / volts:.3f}", f"supply {volts:g} V",
                         f"{points[point, 0]:.1f}", f"{points[point, 1]:.1f}"])
        at = (points[worst, 0], points[worst, 1])
        print(f"{name} {net}: worst drop {1e3 * drop[worst]:.2f} mV, {100 * drop[worst] / volts:.3f}% of {volts:g} V, "
              f"at ({at[0]:.1f}, {at[1]:.1f}) on {names[worst]}, fed at {len(sources)} source boxes")
        title = (f"{name} {net}: static drop, worst {1e3 * drop[worst]:.2f} mV ({100 * drop[worst] / volts:.2f}% of "
                 f"{volts:g} V{'' if limit is None else f', limit {limit:g}%'}) at ({at[0]:.0f}, {at[1]:.0f}) um")
        top = drop[worst] if drop[worst] > 0 else 1.0
        scale = [(step / 4, f"{1e3 * top * step / 4:.2f} mV", 0) for step in range(5)]
        if limit is not None and 1e-2 * limit * volts <= top:
            scale.append((1e-2 * limit * volts / top, f"limit {limit:g}%", 1))
        values = tile_map(frame, points, drop / top).astype(numpy.float32)
        pictures.append((net, "static drop", out / f"{net}.drop.png", values, sources, at, title, scale))

        # TAP CURRENTS
        # Each feed point's current leaves its box through the segments with one node inside it.
        power = re.search(r"^Total power\s*:\s*([-+0-9.e]+) W$", need(folder / f"{net}.log").read_text(), re.M)
        for layer, box in sources:
            def inside(node_layer, x, y):
                return node_layer == layer and box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3
            tap = sum(row[6] for row in currents if inside(row[0], row[1], row[2]) != inside(row[3], row[4], row[5]))
            share = f"{100 * tap * volts / float(power.group(1)):.1f}" if power else ""
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            rows.append([name, net, layer, "tap current", f"{1e3 * tap:.2f}", "mA", share, "rail current",
                         f"{centre[0]:.1f}", f"{centre[1]:.1f}"])
            print(f"{name} {net}: tap at ({centre[0]:.1f}, {centre[1]:.1f}) carries {1e3 * tap:.2f} mA"
                  + (f", {share}% of the rail's {1e3 * float(power.group(1)) / volts:.1f} mA" if power else ""))

        # CURRENT DENSITY
        worst_layers, drawn = density.judge_net(net, currents, shapes[net], layers, limits, args.share)
        order = [layer for layer, _ in layers]
        for layer in sorted(worst_layers, key=lambda key: order.index(key.split()[0])):
            utilisation, value, unit, x, y = worst_layers[layer]
            rows.append([name, net, layer, "current density", f"{value:.3g}", unit, f"{100 * utilisation:.0f}",
                         f"{args.share:g} x LEF limit", f"{x:.1f}", f"{y:.1f}"])
        layer = max(worst_layers, key=lambda key: worst_layers[key][0])
        utilisation, value, unit, x, y = worst_layers[layer]
        print(f"{name} {net}: worst density {layer} {value:.3g} {unit}, {100 * utilisation:.0f}% of {args.share:g} "
              f"times the LEF limit, at ({x:.1f}, {y:.1f})")
        title = (f"{name} {net}: current density against {100 * args.share:g}% of the LEF's DC limits, "
                 f"worst {layer} {100 * utilisation:.0f}% at ({x:.0f}, {y:.0f}) um")
        scale = [(step / 4, f"{25 * step}%", 0) for step in range(5)] + [(1.1, "over", 0)]
        values = grown(density.paint(frame, drawn), size).astype(numpy.float32)
        pictures.append((net, "current density", out / f"{net}.density.png", values, sources, (x, y), title, scale))
    return rows, (frame, die, macros, size), pictures


# TABLE AND PAGE
def write_page(out, rows, pictures):
    table = out / "worst.csv"
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(TABLE_HEADER)
        writer.writerows(rows)
    lines = ["Power-integrity maps", "====================", "",
             "Written by tests/maps/maps.py from sign-off's ir folders and final databases.", ""]
    for name, items in pictures:
        lines += [name, "-" * len(name), ""]
        for net, quantity, path, *_ in items:
            lines += [f".. figure:: {path.relative_to(out)}", "   :width: 100%", "", f"   {net}, {quantity}.", ""]
    lines += ["Worst points", "------------", "", ".. csv-table::", f"   :file: {table.name}", "   :header-rows: 1", ""]
    (out / "maps.rst").write_text("\n".join(lines))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "IR_FOLDER", "LAYOUT"), default=[],
                        help="a level's name, sign-off's ir folder, and its final.odb or a shapes table")
    parser.add_argument("--lef", default=None)
    parser.add_argument("--share", type=float, default=0.7)
    parser.add_argument("--out", default="build/maps")
    parser.add_argument("--time-limit", type=int, default=1800)
    args = parser.parse_args()
    try:
        if not args.level:
            raise CheckFailed("no level given")
        layers, limits = density.read_limits(density.technology_lef(args.lef))
        rows = []
        levels = []
        for name, folder, layout in args.level:
            level_rows, level_frame, level_pictures = read_level(name, folder, layout, layers, limits, args)
            rows += level_rows
            levels.append((name, level_frame, level_pictures))
    except CheckFailed as error:
        print(f"MAPS FAIL: {error}")
        sys.exit(1)

    for name, (frame, die, macros, size), items in levels:
        for net, quantity, path, values, sources, worst, title, scale in items:
            picture(path, values, frame, die, macros, sources, worst, title, scale, size)
            print(f"{name} {net}: {quantity} map {path}")
    table = write_page(Path(args.out), rows, [(name, items) for name, _, items in levels])
    print(f"MAPS DONE: {table} and {Path(args.out, 'maps.rst')}")


if __name__ == "__main__":
    main()
