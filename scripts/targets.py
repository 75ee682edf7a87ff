#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ("malva_tile", "malva_attn")
# utilization is given in whole percent and read to the nearest point
UTILIZATION_TOLERANCE = 0.5
IR_DROP_SUM_LIMIT = 3.0

# The plan places only the chain ends of the tile: inputs west, outputs east.
TILE_EDGES = {"scan_in": "west", "scan_out": "east"}
SIDES = {"west": "left", "east": "right", "north": "top", "south": "bottom"}


def pending_rows(path):
    # the project's own rows of the pending list: "targets:NAME" with the target's name,
    # its first space written as a colon and the others as underscores
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            match = re.match(r"\s*(targets:\S+)\s*(.*)", line)
            if match:
                rows[match.group(1)] = match.group(2)
    return rows


def row_key(name):
    return "targets:" + name.replace(" ", ":", 1).replace(" ", "_")


class Results:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.skipped = 0
        self.pending = pending
        self.seen = set()

    def judge(self, name, ok, text):
        key = row_key(name)
        self.seen.add(key)
        if key in self.pending and ok:
            print(f"FAIL {name}: {text}; it passes, so its row {key} must leave signoff/pending")
            self.failed += 1
        elif ok:
            print(f"PASS {name}: {text}")
            self.passed += 1
        elif key in self.pending:
            print(f"OPEN {name}: {text} (listed in signoff/pending: {self.pending[key]})")
            self.open += 1
        else:
            print(f"FAIL {name}: {text}")
            self.failed += 1

    def skip(self, name, reason):
        # a check that can't run fails
        self.seen.add(row_key(name))
        print(f"NOT RUN {name}: {reason}")
        self.skipped += 1

    def unmatched(self):
        for key in sorted(set(self.pending) - self.seen):
            print(f"FAIL {key}: a row in signoff/pending that names no target of this run")
            self.failed += 1


def settings(level):
    # flow settings as the layout scripts see them
    script = "\n".join([
        "source flow/settings/common.tcl",
        f"source flow/settings/{level}.tcl",
        "puts \"utilization_target $utilization_target\"",
        "puts \"slvt_share_limit $slvt_share_limit\"",
        "if {[info exists tile_channel_limit]} { puts \"tile_channel_limit $tile_channel_limit\" }",
        "foreach {side patterns} $pin_sides { puts \"side $side $patterns\" }",
    ])
    env = dict(os.environ, LEVEL=level, BUILD_DIR=f"build/{level}")
    text = subprocess.run(["tclsh"], input=script, env=env, capture_output=True, text=True, check=True).stdout
    values = {"sides": []}
    for line in text.splitlines():
        name, *rest = line.split()
        if name == "side":
            values["sides"].append((rest[0], rest[1:]))
        else:
            values[name] = float(rest[0])
    return values


def interface_edges(path):
    # rows of the port table: port, dir, width, edge, function
    rows = []
    row = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\*\s+)?- (.*)", line)
        if not match:
            continue
        if match.group(1):
            row = [match.group(2).strip()]
            rows.append(row)
        elif row is not None:
            row.append(match.group(2).strip())
    return {row[0].strip("`"): row[3] for row in rows if len(row) >= 4 and row[3] in SIDES}


def side_of(port, sides):
    for side, patterns in sides:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return side
    return None


def check_layout(results, level, log_path, interface):
    if not log_path.exists():
        results.skip(f"{level} layout", f"no floorplan check in {log_path}")
        return
    text = log_path.read_text()
    layout = re.search(r"^layout (\S+)", text, re.M).group(1)
    failures = re.findall(r"^FAIL (.*)$", text, re.M)
    finished = re.search(r"^floorplan check: ", text, re.M) is not None
    values = settings(level)

    # utilization over the core, macros included
    match = re.search(r"utilization ([0-9.]+)%", text)
    if match:
        utilization = float(match.group(1))
        target = values["utilization_target"]
        results.judge(f"{level} utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                      f"{utilization:.2f}% in {layout}, target {target:g}% to the nearest point")
    else:
        results.skip(f"{level} utilization", f"no utilization in {log_path}")

    # threshold mix
    match = re.search(r"^SLVT cells ([0-9]+), ([0-9.]+)% of ([0-9]+) logic cells, ([0-9.]+)% of all ([0-9]+) cells",
                      text, re.M)
    if match:
        share = float(match.group(2))
        limit = values["slvt_share_limit"]
        results.judge(f"{level} SLVT share", share <= limit,
                      f"{share:.1f}% of {match.group(3)} logic cells ({match.group(1)} SLVT) in {layout}, "
                      f"limit {limit:g}%; {match.group(4)}% of all {match.group(5)} cells with taps")
    else:
        results.skip(f"{level} SLVT share", f"no SLVT count in {log_path}")

    # The rest is read from the failures of the floorplan check, which are complete only
    # if it ran to its end.
    if not finished:
        results.skip(f"{level} channels and pin sides", f"the floorplan check in {log_path} stopped early")
        return

    if "tile_channel_limit" in values:
        wide = [failure for failure in failures if "beside tile" in failure]
        limit = values["tile_channel_limit"]
        results.judge(f"{level} tile channels", not wide,
                      "; ".join(wide) if wide else f"none wider than {limit:g} um in {layout}")

    # pins against the settings (floorplan check) and the settings against the documents
    misplaced = [failure for failure in failures if failure.startswith("pin ")]
    if level == "malva_tile":
        expected = TILE_EDGES
    else:
        expected = interface
        misplaced += [f"the settings put pins on the {side} side" for side, _ in values["sides"]
                      if side in ("top", "bottom")]
    for port, edge in sorted(expected.items()):
        side = side_of(port, values["sides"])
        if side != SIDES[edge]:
            misplaced.append(f"{port} is on the {side} side in the settings, not {edge}")
    results.judge(f"{level} pin sides", not misplaced,
                  "; ".join(misplaced[:5]) if misplaced else f"{len(expected)} ports on their edges in {layout}")


def check_bench(results, bench_dir, goals):
    logs = sorted(bench_dir.glob("run.*.log"))
    if not logs:
        results.skip("bench figures", f"no bench runs in {bench_dir}")
        return
    figures = {}
    for log in logs:
        for name, value in re.findall(r"\bFIGURE (\w+) ([-0-9.]+)", log.read_text()):
            figures.setdefault(name, []).append(float(value))

    # goals on other figures than the bench's are the sign-off's own goals check
    for goal in [goal for goal in goals if goal["figure"].startswith("bench_")]:
        name = goal["figure"].removeprefix("bench_")
        values = figures.get(name)
        if not values:
            results.skip(name, f"no FIGURE line in the {len(logs)} runs of {bench_dir}")
        elif "max" in goal:
            results.judge(name, max(values) <= goal["max"],
                          f"{max(values):g}, the highest of {len(values)} runs, against at most {goal['max']:g}")
        else:
            results.judge(name, min(values) >= goal["min"],
                          f"{min(values):g}, the lowest of {len(values)} runs, against at least {goal['min']:g}")
    if "stall_cycles" in figures:
        print(f"note: stall_cycles {min(figures['stall_cycles']):g} to {max(figures['stall_cycles']):g} "
              f"over {len(figures['stall_cycles'])} runs")


def check_ir_drop(results, reports, limits, folders):
    drops = {}
    for level in LEVELS:
        path = reports / folders[level][1] / "report.json"
        figure = json.loads(path.read_text())["figures"].get("ir_drop_pct") if path.exists() else None
        if figure is None:
            results.skip(f"{level} IR drop", f"no ir_drop_pct in {path}")
            continue
        drops[level] = figure
        limit = limits[level]["limits"]["ir_drop_pct"]
        results.judge(f"{level} IR drop", figure <= limit, f"{figure:.2f}% of the supply, limit {limit:g}%")
    if len(drops) == len(LEVELS):
        total = sum(drops.values())
        results.judge("IR drop of both levels", total <= IR_DROP_SUM_LIMIT,
                      f"{total:.2f}% of the supply, limit {IR_DROP_SUM_LIMIT:g}%")
    else:
        results.skip("IR drop of both levels", "a level has no figure")


def main():
    parser = argparse.ArgumentParser(description="Targets of Malva-ATTN that the sign-off does not judge.")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--checks", type=Path, default=Path("build/checks"),
                        help="folder of LEVEL/floorplan.log (default build/checks)")
    parser.add_argument("--bench", type=Path, default=Path("build/signoff/malva_attn/bench"),
                        help="folder of the bench runs' logs (default build/signoff/malva_attn/bench)")
    parser.add_argument("--reports", type=Path, default=Path("build/signoff"),
                        help="folder of LEVEL/report.json (default build/signoff)")
    parser.add_argument("--top", nargs=2, metavar=("CHECKS", "REPORT"), default=("malva_attn", "malva_attn"),
                        help="folder names of the top's floorplan check and sign-off report, for the ECO'd "
                             "top malva_attn_eco malva_attn-eco (default malva_attn malva_attn)")
    args = parser.parse_args()
    folders = {"malva_tile": ("malva_tile", "malva_tile"), "malva_attn": tuple(args.top)}

    limits = {level: tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text()) for level in LEVELS}
    interface = interface_edges(Path("doc/interface.rst"))
    results = Results(pending_rows(Path("signoff/pending")))

    for level in args.levels:
        check_layout(results, level, args.checks / folders[level][0] / "floorplan.log", interface)
    check_bench(results, args.bench, limits["malva_attn"].get("goal", []))
    check_ir_drop(results, args.reports, limits, folders)

    if args.levels == list(LEVELS):
        results.unmatched()
    print(f"targets: {results.passed} passed, {results.open} open (listed), {results.failed} failed, "
          f"{results.skipped} not run")
    return 1 if results.failed or results.skipped else 0


if __name__ == "__main__":
    sys.exit(main())
