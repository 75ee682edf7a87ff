#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import pathlib
import re
import sys

# the sign-off's DRC windows: the die cut into squares of about 10 um
WINDOW_UM = 10.0
# routing layers of the kit's GDS (M2 to M9, V1 to V8), and how far their shapes may reach past a window
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
HALO_UM = 1.0


def read_sizes(lef_dirs):
    sizes = {}
    for folder in lef_dirs:
        for path in glob.glob(os.path.join(folder, "*.lef")):
            macro = None
            for line in open(path, errors="replace"):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                            match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    if current is not None:
                        nets[current] = "".join(text)
                    current = words[1]
                    text = [line]
                else:
                    text.append(line)
    if current is not None:
        nets[current] = "".join(text)
    return units, die, components, nets


def route_points(text, units):
    # each routed segment as its points, a star repeating the last coordinate
    segments = []
    text = re.sub(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)", "", text)
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", part):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            points.append((px, py))
        segments.append(points)
    return segments


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def draw_faults(folder, wanted):
    """Why a sign-off DRC folder can't count as a clean draw of the ECO'd top (empty: it counts)."""
    report_path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return [f"no readable report ({error})"]
    faults = []
    drc = report.get("checks", {}).get("drc")
    if not drc:
        faults.append("the report has no drc check")
    elif drc.get("status") != "pass":
        faults.append(f"drc status is {drc.get('status')!r}")
    inputs = report.get("inputs", {})
    for kind, digest in wanted.items():
        if not any(name.endswith(f"final.{kind}") and value == digest for name, value in inputs.items()):
            faults.append(f"the report's inputs hold no final.{kind} equal to the one given")
    if not glob.glob(os.path.join(folder, "window*.gds")):
        faults.append("no window GDS files")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="DRC windows that an ECO changed, and the sign-off draws that checked them.")
    parser.add_argument("--start", required=True, help="final DEF before the ECO")
    parser.add_argument("--final", required=True, help="final DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="folders of the cell LEFs")
    parser.add_argument("--draws", nargs="*", default=[], help="sign-off DRC folders (drc/ of each run)")
    parser.add_argument("--gds", help="the ECO'd top's GDS that every draw must have checked (needed with --draws)")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, start_cells, start_nets = read_def(args.start)
    _, _, final_cells, final_nets = read_def(args.final)
    columns = math.ceil(die[0] / WINDOW_UM)
    rows = math.ceil(die[1] / WINDOW_UM)
    pitch = (die[0] / columns, die[1] / rows)

    def window(x, y):
        return (min(columns - 1, max(0, int(x // pitch[0]))), min(rows - 1, max(0, int(y // pitch[1]))))

    def box_windows(left, bottom, right, top):
        first = window(left, bottom)
        last = window(right, top)
        return {(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)}

    changed = {}

    def mark(windows, why):
        for key in windows:
            changed.setdefault(key, set()).add(why)

    # cells added, removed or changed
    for name in set(start_cells) | set(final_cells):
        old = start_cells.get(name)
        new = final_cells.get(name)
        if old == new:
            continue
        for entry, why in ((old, "cell removed or changed"), (new, "cell added or changed")):
            if entry is None:
                continue
            master, x, y, _ = entry
            width, height = sizes.get(master, (0.0, 0.0))
            mark(box_windows(x, y, x + width, y + height), why)

    # wires of nets that are new or routed differently
    rerouted = 0
    for name in set(start_nets) | set(final_nets):
        old = start_nets.get(name)
        new = final_nets.get(name)
        if old == new:
            continue
        rerouted += 1
        for text in (old, new):
            if text is None:
                continue
            for points in route_points(text, units):
                for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                    mark(box_windows(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "wire")

    # a draw counts only where its run's report shows the DRC check passed on this GDS and DEF
    if args.draws:
        if not args.gds:
            print("eco windows: --draws needs --gds")
            return 1
        wanted = {"gds": sha256(args.gds), "def": sha256(args.final)}
        bad = [f"{folder}: {why}" for folder in args.draws for why in draw_faults(folder, wanted)]
        if bad:
            for line in bad:
                print(f"eco windows: draw not counted, {line}")
            return 1

    # windows that each draw checked
    # A window's GDS holds every cell that reaches into it whole, and every wire and via that
    # touches it grown by about 0.6 um. So the window is the grid square that every shape of
    # the routing layers (M2 and up, V1 and up) reaches to within HALO_UM; it must be one alone.
    drawn = {}
    if args.draws:
        import klayout.db as db
        for folder in args.draws:
            seen = set()
            for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
                layout = db.Layout()
                layout.read(path)
                top = layout.top_cell()
                left_edges, right_edges, bottom_edges, top_edges = [], [], [], []
                for index in layout.layer_indexes():
                    if layout.get_info(index).layer not in ROUTING_LAYERS:
                        continue
                    box = top.dbbox_per_layer(index)
                    if box.empty():
                        continue
                    for shape in top.shapes(index).each():
                        edges = shape.dbbox()
                        left_edges.append(edges.left)
                        right_edges.append(edges.right)
                        bottom_edges.append(edges.bottom)
                        top_edges.append(edges.top)
                if not left_edges:
                    print(f"eco windows: {path} has no routing shapes to place it by")
                    return 1
                column_fits = [column for column in range(columns)
                               if column * pitch[0] - HALO_UM <= min(right_edges)
                               and max(left_edges) <= (column + 1) * pitch[0] + HALO_UM]
                row_fits = [row for row in range(rows)
                            if row * pitch[1] - HALO_UM <= min(top_edges)
                            and max(bottom_edges) <= (row + 1) * pitch[1] + HALO_UM]
                if len(column_fits) != 1 or len(row_fits) != 1:
                    print(f"eco windows: {path} fits columns {column_fits} and rows {row_fits}, not one window")
                    return 1
                key = (column_fits[0], row_fits[0])
                if key in seen:
                    print(f"eco windows: {path} falls on window {key} a second time in {folder}")
                    return 1
                seen.add(key)
                drawn.setdefault(key, []).append(folder)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_windows.py from {args.start} and {args.final}"
                  f"{' and the DRC folders ' + ', '.join(args.draws) if args.draws else ''}\n")
        out.write("column\trow\tx_um\ty_um\tchanges\tdrawn_by\n")
        for key in sorted(changed):
            left = key[0] * pitch[0]
            bottom = key[1] * pitch[1]
            out.write(f"{key[0]}\t{key[1]}\t{left:.2f}\t{bottom:.2f}\t{','.join(sorted(changed[key]))}\t"
                      f"{' '.join(drawn.get(key, [])) or '-'}\n")
    covered = [key for key in changed if key in drawn]
    print(f"eco windows: {len(changed)} of {columns * rows} windows ({pitch[0]:.3f} x {pitch[1]:.3f} um) changed; "
          f"{rerouted} nets rerouted or new; {len(covered)} drawn by {len(args.draws)} draws")
    for folder in args.draws:
        count = sum(1 for key in changed if folder in drawn.get(key, []))
        print(f"  {folder}: {count} of the changed windows")
    missing = sorted(key for key in changed if key not in drawn)
    if args.draws:
        print(f"eco windows: {'all drawn' if not missing else f'{len(missing)} not drawn yet'}")
    return 0 if args.draws and not missing else 1


if __name__ == "__main__":
    sys.exit(main())
