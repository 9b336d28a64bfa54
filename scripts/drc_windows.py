#!/usr/bin/env python3
"""Which die windows the sampled sign-off DRC read, per run and over all runs given.

Usage: drc_windows.py --def DEF [--gds GDS] --over PATTERN --lef LEF [--lef LEF ...]
                      [--unfinished] [--windows] RUN [RUN ...]

RUN is the output folder of a sign-off run that included drc. Its clipped
windows (drc/window*.gds) hold every shape that touches the window grown by
the margin, each shape whole, plus one tap cell, so a file's bounding box is
usually the whole die. Each file is placed instead on the grid square whose
grown box every shape but the tap touches. PATTERN (fnmatch) selects the
instances of the DEF, by instance or master name, whose windows are counted
apart. The grid spans the GDS's bounding box, as in the sign-off, when
--gds is given, and the DEF's die otherwise. Exit status 1 when a run, a
window file, the DEF or the GDS cannot be read or a window cannot be placed.
A run with no report.json fails too, unless --unfinished is given, which
takes its windows and leaves its markers uncounted.
"""
import argparse
import collections
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

# sign-off window grid
WINDOW_UM = 10.0
MARGIN_UM = 0.6
OUTLINE_SLACK_UM = 0.05
TAP_SPAN_UM = 2.0

ROTATED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# DEF and LEF

def macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing LEF {path}")
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, pattern, sizes):
    """(die box in um, boxes of the selected instances in um)."""
    if not Path(path).is_file():
        fail(f"missing DEF {path}")
    units, die, boxes = None, None, {}
    in_components, statement = False, ""
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    fail(f"{path}: only rectangular die areas are read")
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                words, statement = statement.split(), ""
                if len(words) < 3 or words[0] != "-":
                    continue
                name, master = words[1].replace("\\", ""), words[2]
                if not (fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(master, pattern)):
                    continue
                place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
                if not place:
                    fail(f"{path}: {name} is not placed")
                if master not in sizes:
                    fail(f"no LEF given holds the size of {master} ({name})")
                width, height = sizes[master]
                if place.group(3) in ROTATED:
                    width, height = height, width
                left, bottom = int(place.group(1)) / units, int(place.group(2)) / units
                boxes[name] = (left, bottom, left + width, bottom + height)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA line")
    return [value / units for value in die], boxes


# window grid

def gds_outline(path):
    if not Path(path).is_file():
        fail(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    box = layout.top_cell().dbbox()
    return [box.left, box.bottom, box.right, box.top]


def grid(outline):
    left, bottom, right, top = outline
    columns = math.ceil((right - left) / WINDOW_UM - 1e-9)
    lines = math.ceil((top - bottom) / WINDOW_UM - 1e-9)
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, lines + 1)


def squares_over(xs, ys, boxes):
    """Grid squares whose area overlaps any of the boxes."""
    over = set()
    for left, bottom, right, top in boxes:
        for i in range(len(xs) - 1):
            if xs[i] < right and xs[i + 1] > left:
                for j in range(len(ys) - 1):
                    if ys[j] < top and ys[j + 1] > bottom:
                        over.add((i, j))
    return over


def net_length_read(def_path, nets_path, xs, ys, squares):
    """Routed length of the named nets, and the part of it inside the squares."""
    names = {line.strip() for line in open(nets_path) if line.strip()}
    if not names:
        fail(f"{nets_path}: no net names")
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not block:
        fail(f"{def_path}: no NETS section")
    found = set()
    inside = 0.0
    length = 0.0
    step = 0.05
    for entry in block.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in names:
            continue
        found.add(words[1].replace("\\", ""))
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                span = math.hypot(x1 - x0, y1 - y0)
                length += span
                count = max(1, int(span / step))
                for k in range(count):
                    x = x0 + (x1 - x0) * (k + 0.5) / count
                    y = y0 + (y1 - y0) * (k + 0.5) / count
                    i = int(np.searchsorted(xs, x)) - 1
                    j = int(np.searchsorted(ys, y)) - 1
                    if (i, j) in squares:
                        inside += span / count
    missing = names - found
    if missing:
        fail(f"{def_path}: no net {', '.join(sorted(missing)[:5])}")
    if length == 0:
        fail(f"{def_path}: the nets of {nets_path} have no routed wire")
    return inside, length


# window files

def shape_boxes(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        for item in tops[0].begin_shapes_rec(index).each():
            box = item.shape().bbox().transformed(item.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path}: no shapes")
    return np.array(boxes, float) * layout.dbu


def place(path, xs, ys, tolerance):
    """The grid square (column, row) that a window file was cut from."""
    boxes = shape_boxes(path)
    low, high = boxes[:, :2].min(0), boxes[:, 2:].max(0)
    if min(low[0] - xs[0], low[1] - ys[0], xs[-1] - high[0], ys[-1] - high[1]) < -OUTLINE_SLACK_UM:
        fail(f"{path}: shapes reach past the outline, so the grid would not be the sign-off's")

    # squares each shape touches
    reach = MARGIN_UM + tolerance
    columns, lines = len(xs) - 1, len(ys) - 1
    first_i = np.searchsorted(xs[1:] + reach, boxes[:, 0], "left")
    last_i = np.searchsorted(xs[:-1] - reach, boxes[:, 2], "right") - 1
    first_j = np.searchsorted(ys[1:] + reach, boxes[:, 1], "left")
    last_j = np.searchsorted(ys[:-1] - reach, boxes[:, 3], "right") - 1
    first_i, first_j = np.clip(first_i, 0, columns - 1), np.clip(first_j, 0, lines - 1)
    last_i, last_j = np.clip(last_i, 0, columns - 1), np.clip(last_j, 0, lines - 1)

    # count per square by a summed difference table
    table = np.zeros((columns + 1, lines + 1), np.int64)
    np.add.at(table, (first_i, first_j), 1)
    np.add.at(table, (last_i + 1, first_j), -1)
    np.add.at(table, (first_i, last_j + 1), -1)
    np.add.at(table, (last_i + 1, last_j + 1), 1)
    touched = table.cumsum(0).cumsum(1)[:columns, :lines]

    best = np.unravel_index(np.argmax(touched), touched.shape)
    if (touched == touched[best]).sum() > 1:
        fail(f"{path}: {(touched == touched[best]).sum()} squares fit equally well")
    i, j = int(best[0]), int(best[1])

    # only the tap may lie outside
    outside = (first_i > i) | (last_i < i) | (first_j > j) | (last_j < j)
    if outside.any():
        stray = boxes[outside]
        span = max(stray[:, 2].max() - stray[:, 0].min(), stray[:, 3].max() - stray[:, 1].min())
        if span > TAP_SPAN_UM:
            fail(f"{path}: {outside.sum()} shapes over {span:.1f} um miss square ({i}, {j})")
    return i, j


# runs

def read_run(folder, xs, ys, tolerance, unfinished):
    folder = Path(folder)
    report_path, drc = folder / "report.json", folder / "drc"
    if not folder.is_dir():
        fail(f"no run folder {folder}")
    check = None
    if report_path.is_file():
        try:
            check = json.loads(report_path.read_text())["checks"]["drc"]
        except (ValueError, KeyError) as error:
            fail(f"{report_path}: no drc check ({error})")
    elif not unfinished:
        fail(f"{folder}: no report.json, so the run did not finish")
    files = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not files:
        fail(f"{drc}: no window files")

    squares = {}
    for path in files:
        square = place(path, xs, ys, tolerance)
        if square in squares:
            fail(f"{path} and {squares[square]} are both square {square}")
        squares[square] = path.name

    if check is None:
        return {"name": folder.name, "status": "none", "seconds": None,
                "squares": set(squares), "markers": None, "judged": set()}

    # against the run's own note
    total = (len(xs) - 1) * (len(ys) - 1)
    for note in check.get("notes", []):
        ran = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if ran and (int(ran.group(1)), int(ran.group(2))) != (len(files), total):
            fail(f"{folder}: the run read {ran.group(1)} of {ran.group(2)} windows, "
                 f"the folder holds {len(files)} of {total}")

    violations = drc / "violations.txt"
    if not violations.is_file():
        fail(f"{violations}: missing")
    markers = collections.Counter(line.split()[0] for line in violations.read_text().splitlines() if line.strip())
    judged = {item["name"][5:] for item in check.get("items", [])
              if item["name"].startswith("rule/") and item["status"] != "pass"}
    return {"name": folder.name, "status": check.get("status", "?"), "seconds": check.get("seconds"),
            "squares": set(squares), "markers": markers, "judged": judged}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", help="the level's final GDS, for the sign-off's exact outline")
    parser.add_argument("--over", required=True, help="instance or master pattern, e.g. 'fakeram*'")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--unfinished", action="store_true",
                        help="take the windows of runs with no report, and no markers from them")
    parser.add_argument("--windows", action="store_true", help="also list the squares each run read")
    parser.add_argument("--nets", help="file of net names, one a line, such as a fix's changed nets: the share "
                        "of their routed length that lies in windows read")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    try:
        die, instances = read_def(args.def_path, args.over, macro_sizes(args.lef))
        if not instances:
            fail(f"{args.def_path}: no instance matches {args.over}")
        outline = gds_outline(args.gds) if args.gds else die
        xs, ys = grid(outline)
        over = squares_over(xs, ys, instances.values())
        # A DEF die can differ from the GDS outline by the straps' overhang.
        tolerance = 0.002 if args.gds else OUTLINE_SLACK_UM
        runs = [read_run(folder, xs, ys, tolerance, args.unfinished) for folder in args.runs]
    except CheckError as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1

    # windows read
    total = (len(xs) - 1) * (len(ys) - 1)
    source = "GDS" if args.gds else "DEF die"
    print(f"{source} {xs[-1] - xs[0]:.3f} x {ys[-1] - ys[0]:.3f} um, {len(xs) - 1} x {len(ys) - 1} = {total} windows "
          f"of {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um; {len(over)} overlap {len(instances)} instances of {args.over}")
    width = max(24, *(len(run["name"]) for run in runs))
    print(f"{'run':<{width}} {'drc':<6} {'seconds':>8} {'read':>6} {'over':>6} {'judged':>7} {'stock':>8}")
    union = set()
    for run in runs:
        union |= run["squares"]
        judged, stock, seconds = "-", "-", "-"
        if run["markers"] is not None:
            judged = sum(run["markers"][rule] for rule in run["judged"])
            stock = sum(run["markers"].values()) - judged
            seconds = f"{run['seconds']:.0f}"
        print(f"{run['name']:<{width}} {run['status']:<6} {seconds:>8} {len(run['squares']):>6} "
              f"{len(run['squares'] & over):>6} {judged:>7} {stock:>8}")
    print(f"{'union':<{width}} {'':<6} {'':>8} {len(union):>6} {len(union & over):>6}")
    print(f"union reads {len(union) / total:.1%} of all windows and "
          f"{len(union & over) / max(len(over), 1):.1%} of the {len(over)} over {args.over}")

    if args.nets:
        try:
            inside, length = net_length_read(args.def_path, args.nets, xs, ys, union)
        except CheckError as error:
            print(f"drc_windows: {error}", file=sys.stderr)
            return 1
        print(f"nets of {args.nets}: {inside:.1f} of {length:.1f} um routed length in windows read "
              f"({inside / length:.1%})")

    # markers by rule
    counted = [run for run in runs if run["markers"] is not None]
    if counted:
        rules = sorted(set().union(*(run["markers"] for run in counted)))
        columns = max(8, *(len(run["name"]) for run in counted))
        print()
        print(f"{'rule':<22}" + "".join(f" {run['name']:>{columns}}" for run in counted))
        for rule in rules:
            flag = " judged" if any(rule in run["judged"] for run in counted) else ""
            print(f"{rule:<22}" + "".join(f" {run['markers'][rule]:>{columns}}" for run in counted) + flag)

    if args.windows:
        print()
        for run in runs:
            print(f"{run['name']}: " + " ".join(f"{i},{j}" for i, j in sorted(run["squares"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
