#!/usr/bin/env python3
"""Layer density of a level's GDS against the kit's density rules."""

import argparse
import hashlib
import json
import math
import os
import sys
import time

import klayout.db as db

# GDS layers as the kit's density deck reads them: drawing, filler and the
# slits that it takes out of the metals
LAYERS = {
    "Activ": {"add": [(1, 0), (1, 22), (1, 20)], "cut": []},
    "GatPoly": {"add": [(5, 0), (5, 22)], "cut": []},
    "Metal1": {"add": [(8, 0), (8, 22)], "cut": [(8, 24)]},
    "Metal2": {"add": [(10, 0), (10, 22)], "cut": [(10, 24)]},
    "Metal3": {"add": [(30, 0), (30, 22)], "cut": [(30, 24)]},
    "Metal4": {"add": [(50, 0), (50, 22)], "cut": [(50, 24)]},
    "Metal5": {"add": [(67, 0), (67, 22)], "cut": [(67, 24)]},
    "TopMetal1": {"add": [(126, 0), (126, 22)], "cut": [(126, 24)]},
    "TopMetal2": {"add": [(134, 0), (134, 22)], "cut": [(134, 24)]},
}
PR_BOUNDARY = (189, 0)
EDGE_SEAL_BOUNDARY = (39, 4)

# rule keys of the kit's rule values: (rule, key, kind), kind being a global
# or window minimum or maximum
RULES = {
    "Activ": [("AFil.g", "AFil_g", "global min"), ("AFil.g1", "AFil_g1", "global max"),
              ("AFil.g2", "AFil_g2", "window min"), ("AFil.g3", "AFil_g3", "window max")],
    "GatPoly": [("GFil.g", "GFil_g", "global min")],
    "TopMetal1": [("TM1.c", "TM1_c", "global min"), ("TM1.d", "TM1_d", "global max")],
    "TopMetal2": [("TM2.c", "TM2_c", "global min"), ("TM2.d", "TM2_d", "global max")],
}
for number in range(1, 6):
    key = "M1" if number == 1 else "Mn"
    RULES[f"Metal{number}"] = [(f"M{number}.j", f"{key}_j", "global min"), (f"M{number}.k", f"{key}_k", "global max"),
                               (f"M{number}Fil.h", "MFil_h", "window min"), (f"M{number}Fil.k", "MFil_k", "window max")]
WINDOW_KEY = {"Activ": "AFil_g_w", **{f"Metal{number}": "MFil_h_w" for number in range(1, 6)}}


class DensityError(Exception):
    pass


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def read_rules(paths):
    """Rule values of the kit, later files overriding earlier ones, as the deck merges them."""
    values = {}
    for path in paths:
        try:
            with open(path) as handle:
                values.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise DensityError(f"cannot read rule values from {path}: {error}") from error
    return values


def file_digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise DensityError(f"no layout {path}: {error.strerror}") from error


def read_layout(path, level):
    if not os.path.isfile(path):
        raise DensityError(f"no layout {path}")
    if os.path.getsize(path) == 0:
        raise DensityError(f"layout {path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DensityError(f"cannot read {path}: {error}") from error
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DensityError(f"{path} has {len(tops)} top cells, not one")
    if tops[0].name != level:
        raise DensityError(f"top cell of {path} is {tops[0].name}, not {level}")
    return layout, tops[0]


def has_shapes(top, index):
    return index is not None and not top.begin_shapes_rec(index).at_end()


def chip_region(layout, top):
    """Density area in the deck's order: prBoundary, else the edge seal boundary, else the layout's extent."""
    for name, (layer, datatype) in (("prBoundary", PR_BOUNDARY), ("EdgeSeal boundary", EDGE_SEAL_BOUNDARY)):
        index = layout.find_layer(layer, datatype)
        if has_shapes(top, index):
            region = db.Region(top.begin_shapes_rec(index))
            region.merge()
            return name, region
    return "layout extent", db.Region(top.bbox())


def window_starts(low, length, size, step):
    """Window starts along one axis, with the extra window that ends on the far edge."""
    count = max(1 + math.floor((length - size) / step), 1)
    starts = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        starts.append(low + length - size)
    return starts


def on_grid(offset, step):
    ratio = offset / step
    return abs(ratio - round(ratio)) < 1e-9


def measure(layout, top, chip, measured, windowed, threads):
    """Area of each layer in each step-sized quarter of the chip, one tiling run per window origin."""
    dbu = layout.dbu
    box = chip.bbox()
    left, bottom = box.left * dbu, box.bottom * dbu
    width, height = box.width() * dbu, box.height() * dbu

    inputs = {}
    expressions = {}
    for name in measured:
        layers = LAYERS[name]
        terms = []
        cuts = []
        for group, target in (("add", terms), ("cut", cuts)):
            for layer, datatype in layers[group]:
                index = layout.find_layer(layer, datatype)
                if index is None:
                    continue
                variable = f"layer_{layer}_{datatype}"
                inputs[variable] = index
                target.append(variable)
        expression = "(" + " + ".join(terms) + ")"
        if cuts:
            expression += " - (" + " + ".join(cuts) + ")"
        expressions[name] = expression

    # windows are twice their step, so each is four quarters of a tiling
    step = None
    for name in windowed:
        step = windowed[name] / 2 if step is None else step
        if windowed[name] / 2 != step:
            raise DensityError("window sizes differ between layers")
    quarter = step if step else max(width, height)

    def run(origin_x, origin_y, columns, rows):
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = threads
        processor.tile_size(quarter, quarter)
        processor.tile_origin(origin_x, origin_y)
        processor.tiles(columns, rows)
        processor.input("chip", chip)
        for variable, index in inputs.items():
            processor.input(variable, layout, top.cell_index(), index)
        receivers = {}
        for name, expression in expressions.items():
            receivers[name] = Areas()
            processor.output(f"out_{name}", receivers[name])
            processor.queue(f"_output(out_{name}, (({expression}) & _tile & chip).area)")
        processor.execute("density")
        for name, receiver in receivers.items():
            if len(receiver.values) != columns * rows:
                raise DensityError(f"{name}: {len(receiver.values)} of {columns * rows} tiles measured")
        return {name: {key: value * dbu * dbu for key, value in receiver.values.items()}
                for name, receiver in receivers.items()}

    # Whole chip on quarters, which gives both the overall areas and the
    # windows of the grid from the lower-left corner. Further runs cover the
    # windows that end on the east and north edges.
    least = 2 if step else 1
    columns = max(math.ceil(width / quarter - 1e-9), least)
    rows = max(math.ceil(height / quarter - 1e-9), least)
    runs = [((left, bottom), run(left, bottom, columns, rows))]
    if step:
        xs = window_starts(left, width, 2 * step, step)
        ys = window_starts(bottom, height, 2 * step, step)
        base_x = [x for x in xs if on_grid(x - left, step)]
        base_y = [y for y in ys if on_grid(y - bottom, step)]
        if xs[-1] not in base_x:
            runs.append(((xs[-1], bottom), run(xs[-1], bottom, 2, len(base_y) + 1)))
        if ys[-1] not in base_y:
            runs.append(((left, ys[-1]), run(left, ys[-1], len(base_x) + 1, 2)))
        if xs[-1] not in base_x and ys[-1] not in base_y:
            runs.append(((xs[-1], ys[-1]), run(xs[-1], ys[-1], 2, 2)))
    return quarter, runs


def window_areas(runs, quarter, windows, chip, dbu):
    """Each window's area and layer areas, as the sum of its four quarters in the run whose grid it lies on."""
    results = []
    for x, y in windows:
        for (origin_x, origin_y), areas in runs:
            if on_grid(x - origin_x, quarter) and on_grid(y - origin_y, quarter) and x >= origin_x and y >= origin_y:
                column, row = round((x - origin_x) / quarter), round((y - origin_y) / quarter)
                cells = [(column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1)]
                if all(cell in next(iter(areas.values())) for cell in cells):
                    break
        else:
            raise DensityError(f"window at {x:.2f}, {y:.2f} lies on no measured grid")
        window = db.Box(round(x / dbu), round(y / dbu), round((x + 2 * quarter) / dbu), round((y + 2 * quarter) / dbu))
        inside = (chip & db.Region(window)).area() * dbu * dbu
        layer_areas = {name: sum(values[cell] for cell in cells) for name, values in areas.items()}
        results.append(((x, y), inside, layer_areas))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--level", required=True, help="top cell name")
    parser.add_argument("--rules", nargs="+", required=True, help="the kit's rule value files, later ones overriding")
    parser.add_argument("--report", required=True)
    parser.add_argument("--absent", nargs="*", default=[], help="layers that this level never draws")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    lines = [f"Density of {args.level}", f"layout: {args.gds}"]

    def finish(verdict, code):
        lines.append(verdict)
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return code

    try:
        unknown = [name for name in args.absent if name not in LAYERS]
        if unknown:
            raise DensityError(f"unknown layers {' '.join(unknown)}")
        rules = read_rules(args.rules)
        missing = sorted({key for name in LAYERS for _, key, _ in RULES[name] if key not in rules}
                         | {WINDOW_KEY[name] for name in WINDOW_KEY if WINDOW_KEY[name] not in rules})
        if missing:
            raise DensityError(f"rule values missing: {' '.join(missing)}")
        lines.append(f"rule values: {' '.join(args.rules)}")

        # The flow can rewrite the layout while it is read, so it is hashed
        # before and after.
        digest = file_digest(args.gds)
        layout, top = read_layout(args.gds, args.level)
        if file_digest(args.gds) != digest:
            raise DensityError(f"{args.gds} changed while it was read")
        lines.append(f"layout sha256: {digest}")
        dbu = layout.dbu

        # Every measured layer must hold shapes, and a layer that the level
        # never draws must hold none.
        drawn = {}
        for name, layers in LAYERS.items():
            drawn[name] = any(has_shapes(top, layout.find_layer(*pair)) for pair in layers["add"])
        empty = [name for name in LAYERS if not drawn[name] and name not in args.absent]
        if empty:
            raise DensityError(f"no shapes on {' '.join(empty)}")
        unexpected = [name for name in args.absent if drawn[name]]
        if unexpected:
            raise DensityError(f"shapes on {' '.join(unexpected)}, which {args.level} should not draw")

        source, chip = chip_region(layout, top)
        chip_area = chip.area() * dbu * dbu
        if chip_area <= 0:
            raise DensityError(f"the {source} has no area")
        box = chip.bbox()
        lines.append(f"density area: {source}, {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                     f"{box.right * dbu:.3f} {box.top * dbu:.3f} um, {chip_area:,.0f} um2")
        if top.bbox().area() > box.area():
            lines.append("note: shapes lie outside the density area and are not counted")

        measured = [name for name in LAYERS if name not in args.absent]
        windowed = {name: float(rules[WINDOW_KEY[name]]) for name in measured if name in WINDOW_KEY}
        quarter, runs = measure(layout, top, chip, measured, windowed, args.threads)
        overall = {name: sum(runs[0][1][name].values()) for name in measured}

        windows = []
        if windowed:
            size = 2 * quarter
            left, bottom = box.left * dbu, box.bottom * dbu
            xs = window_starts(left, box.width() * dbu, size, quarter)
            ys = window_starts(bottom, box.height() * dbu, size, quarter)
            windows = window_areas(runs, quarter, [(x, y) for y in ys for x in xs], chip, dbu)
            lines.append(f"windows: {size:g} x {size:g} um, step {quarter:g} um, {len(windows)} windows")
    except (DensityError, RuntimeError) as error:
        return finish(f"FAIL: {error}", 2)

    lines.append(f"run time: {time.time() - start:.0f} s")
    lines.append("")
    lines.append(f"{'layer':<11}{'rule':<11}{'limit':>9}{'measured':>10}  {'window (lower left, um)':<24}{'verdict':<8}fill to add")

    raise_by = []
    above = []
    met = 0
    for name in LAYERS:
        if name in args.absent:
            lines.append(f"{name:<11}{'':<11}{'':>9}{'':>10}  {'':<24}not drawn at this level")
            continue
        for rule, key, kind in RULES[name]:
            limit = float(rules[key])
            place = ""
            if kind.startswith("global"):
                value = overall[name] / chip_area
                shortfall_area = (limit - value) * chip_area
            else:
                densities = [(layer_areas[name] / inside, origin, inside) for origin, inside, layer_areas in windows]
                value, origin, inside = min(densities) if kind.endswith("min") else max(densities)
                place = f"{origin[0]:.2f}, {origin[1]:.2f}"
                shortfall_area = (limit - value) * inside
            if kind.endswith("min"):
                failed = value < limit
                sign = ">="
            else:
                failed = value > limit
                sign = "<="
            verdict = ("below" if kind.endswith("min") else "above") if failed else "met"
            fill = ""
            if failed and kind.endswith("min"):
                fill = f"+{100 * (limit - value):.2f} points, {shortfall_area:,.0f} um2"
                if kind.startswith("window"):
                    count = sum(1 for density, _, _ in densities if density < limit)
                    fill += f" in the lowest window, {count} of {len(densities)} windows below"
                raise_by.append(f"{name} {rule} by {100 * (limit - value):.2f} points")
            elif failed:
                above.append(f"{name} {rule}")
            else:
                met += 1
            lines.append(f"{name:<11}{rule:<11}{sign + f' {100 * limit:.1f}%':>9}{100 * value:>9.2f}%  "
                         f"{place:<24}{verdict:<8}{fill}")

    lines.append("")
    lines.append("overall area by layer (um2): " + ", ".join(f"{name} {overall[name]:,.0f}" for name in measured))
    if raise_by:
        lines.append("The chip's fill must raise " + "; ".join(raise_by) + ".")
    if above:
        lines.append("Above the maximum, which fill cannot lower: " + ", ".join(above) + ".")
    return finish(f"DENSITY: {met} rules met, {len(raise_by)} below the minimum, {len(above)} above the maximum", 0)


if __name__ == "__main__":
    sys.exit(main())
