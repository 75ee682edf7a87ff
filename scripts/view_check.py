#!/usr/bin/env python3
"""Verdict of the view check: each class of a level's boundary, timed through the block's
timing view and timed flat (scripts/view_check.tcl), at each corner.

The difference is view minus flat. A positive difference is a view that reads the
boundary better than the layout it stands for; the check fails where it exceeds the
tolerance. A negative difference is the view's pessimism, which is reported only.

Tolerance, 2.0 ps: the views hold each arc as a table over the clock slew (steps of 20 ps)
and the load or data slew (four to eight points), and the timer interpolates linearly
between them; on the curve of a cell's delay that errs by up to about 2 ps. Anything
larger is a term that the view leaves out or counts twice.

A class with no timed path on either side fails, except the setup of the scan classes,
which the functional constraints make false (scan is timed for setup in the shift mode).
"""

import argparse
import os
import sys

TOLERANCE = 2.0
NOT_TIMED = {
    ("scan", "setup"): "false path for setup in the functional mode, timed in the shift mode",
    ("scan_in", "setup"): "false path for setup in the functional mode, timed in the shift mode",
    ("scan_out", "setup"): "false path for setup in the functional mode, timed in the shift mode",
}
CLASSES = {
    "malva_tile": ["broadcast", "control", "score", "scan"],
    "malva_attn": ["s_axis_in", "s_axis_tready", "m_axis_out", "m_axis_tready", "scan_in", "scan_out", "reset"],
}


def read_side(path):
    """{(class, check): (slack or None, start, end)} of one side at one corner."""
    if not os.path.exists(path):
        sys.exit(f"view check FAIL: {path} is missing")
    found = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 4 and fields[3] == "none":
                found[(fields[0], fields[1])] = (None, "", "")
            elif len(fields) == 6:
                try:
                    slack = float(fields[3])
                except ValueError:
                    sys.exit(f"view check FAIL: unparsed line in {path}: {line.strip()}")
                found[(fields[0], fields[1])] = (slack, fields[4], fields[5])
            else:
                sys.exit(f"view check FAIL: unparsed line in {path}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    args = parser.parse_args()

    rows = []
    failures = []
    for corner in args.corners.split():
        view = read_side(os.path.join(args.dir, f"view_{corner}.txt"))
        flat = read_side(os.path.join(args.dir, f"flat_{corner}.txt"))
        for name in CLASSES[args.level]:
            for check in ("setup", "hold"):
                key = (name, check)
                if key not in view or key not in flat:
                    failures.append(f"{name} {check} {corner}: missing on the {'view' if key not in view else 'flat'} side")
                    continue
                v, f = view[key][0], flat[key][0]
                if v is None and f is None:
                    if key in NOT_TIMED:
                        rows.append((name, check, corner, None, None, None, "not timed: " + NOT_TIMED[key]))
                    else:
                        failures.append(f"{name} {check} {corner}: no path on either side")
                    continue
                if v is None or f is None:
                    failures.append(f"{name} {check} {corner}: timed on one side only (view {v}, flat {f})")
                    continue
                diff = v - f
                if diff > TOLERANCE:
                    verdict = f"FAIL: optimistic by {diff:.2f} ps"
                    failures.append(f"{name} {check} {corner}: view {v:.2f} ps, flat {f:.2f} ps, optimistic by {diff:.2f} ps")
                elif diff > 0:
                    verdict = "within tolerance"
                else:
                    verdict = f"pessimistic by {-diff:.2f} ps"
                rows.append((name, check, corner, v, f, diff, verdict))

    print(f"view check of {args.level}: slack through the view and flat, in ps; difference = view - flat, "
          f"tolerance {TOLERANCE:.1f} ps")
    print(f"{'class':<15} {'check':<6} {'corner':<6} {'view':>9} {'flat':>9} {'diff':>7}  verdict")
    for name, check, corner, v, f, diff, verdict in rows:
        if v is None:
            print(f"{name:<15} {check:<6} {corner:<6} {'-':>9} {'-':>9} {'-':>7}  {verdict}")
        else:
            print(f"{name:<15} {check:<6} {corner:<6} {v:9.2f} {f:9.2f} {diff:+7.2f}  {verdict}")
    if failures:
        for line in failures:
            print(f"view check FAIL {args.level}: {line}")
        sys.exit(1)
    worst = max((r[5] for r in rows if r[5] is not None), default=None)
    print(f"view check PASS {args.level}: {len(rows)} rows, largest difference {worst:+.2f} ps")


if __name__ == "__main__":
    main()
