#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read_run(path):
    if not path.exists():
        return None
    text = path.read_text(errors="replace")
    return {
        "passed": re.search(r"^BENCH PASS", text, re.M) is not None,
        "figures": re.findall(r"^FIGURE (\w+) (\S+)", text, re.M),
        "errors": re.findall(r"^error: .*$", text, re.M),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Testbench runs on release 1.2's top and on the ECO'd top, compared.")
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--runs", required=True, help="run names, as the bench figures name them")
    parser.add_argument("--changed", required=True, help="the run that holds the ECO's new case")
    args = parser.parse_args()

    failures = 0
    print(f"{'run':28} {'1.2':>5} {'1.3':>5}  figures")
    for run in args.runs.split():
        old = read_run(args.dir / "release_1_2" / "netlist" / f"{run}.log")
        new = read_run(args.dir / "release_1_3" / "netlist" / f"{run}.log")
        if old is None or new is None:
            print(f"{run:28} missing log")
            failures += 1
            continue
        same = old["figures"] == new["figures"]
        verdict = "equal" if same else "DIFFER"
        if not old["passed"] or not new["passed"]:
            verdict += ", a run failed"
            failures += 1
        elif not same and run != args.changed:
            failures += 1
        figures = " ".join(f"{name}={value}" for name, value in new["figures"]) or "none printed"
        print(f"{run:28} {'pass' if old['passed'] else 'FAIL':>5} {'pass' if new['passed'] else 'FAIL':>5}  "
              f"{verdict}: {figures}")

    # the new case on release 1.2's top must fail in its own phase alone
    case = read_run(args.dir / "case_on_1_2" / "netlist" / f"{args.changed}.log")
    if case is None:
        print("case on release 1.2: missing log")
        failures += 1
    else:
        foreign = [line for line in case["errors"] if "case saturate" not in line]
        print(f"case on release 1.2: {'passed' if case['passed'] else 'failed'}, "
              f"{len(case['errors'])} error lines, {len(foreign)} outside the saturate phase")
        for line in case["errors"]:
            print(f"  {line}")
        if case["passed"] or not case["errors"] or foreign:
            failures += 1

    print(f"eco bench: {'PASS' if not failures else 'FAIL'} ({failures} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
