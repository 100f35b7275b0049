#!/usr/bin/env python3
"""Write the design description of the late-change copy."""

import argparse
import json
from pathlib import Path

# folders that the patched copy holds, everything else stays in the repository
COPIED = ("rtl/", "tb/", "model/", "tests/", "designs/")


def move(value, prefix):
    if isinstance(value, dict):
        return {key: move(item, prefix) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item, prefix) for item in value]
    if isinstance(value, str) and value.startswith(COPIED):
        return prefix + value
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="design description of the base")
    parser.add_argument("output", type=Path)
    parser.add_argument("--src", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    design = move(json.loads(args.design.read_text()), args.src.rstrip("/") + "/")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
