#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Design description of the ECO's patched copy, with paths from the project's root.")
    parser.add_argument("--source", required=True, type=pathlib.Path, help="patched copy of the sources")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads((args.source / "design.json").read_text())

    def moved(path):
        copied = args.source / path
        if not copied.exists():
            sys.exit(f"eco design: {path} is not in {args.source}")
        return str(copied)

    # sources, bench, cases and model come from the copy; the specification, the flow's
    # settings and the constraints are the project's own
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])

    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
