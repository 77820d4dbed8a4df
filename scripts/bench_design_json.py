#!/usr/bin/env python3
"""Writes the patched copy's design.json with its bench paths under the copy's folder; the RTL stays in rtl/."""
import json
import pathlib
import sys


def main():
    source, folder = pathlib.Path(sys.argv[1]), sys.argv[2].rstrip("/")
    design = json.loads(source.read_text())
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [f"{folder}/{name}" for name in bench[key]]
    for name in bench["files"]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"design_json: {name} is not in the patched copy")
    for name in design["files"]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"design_json: {name} is missing")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
