#!/usr/bin/env python3
"""Wall time and peak memory of each flow stage, from the .time files that the stages leave in logs/.

Prints a reStructuredText table for the run records: python3 scripts/stage_times.py [LABEL=]BUILD_DIR [...]
"""

import re
import sys
from pathlib import Path


def stages(build):
    rows = []
    for path in sorted(Path(build).glob("logs/*.time")):
        text = path.read_text()
        match = re.search(r"([\d.]+) s elapsed, (\d+) kB peak", text)
        if not match:
            sys.exit(f"stage_times: no figures in {path}")
        failed = "non-zero status" in text
        rows.append((path.stem, float(match.group(1)), int(match.group(2)) / 1024 / 1024, failed))
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    found = []
    for argument in sys.argv[1:]:
        label, _, build = argument.rpartition("=")
        rows = stages(build)
        if not rows:
            sys.exit(f"stage_times: no stage times under {build}/logs")
        found.append((label or Path(build).name, rows))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Run")
    print("     - Stage")
    print("     - Wall time (s)")
    print("     - Peak memory (GB)")
    total = 0.0
    for label, rows in found:
        for stage, seconds, memory, failed in rows:
            total += seconds
            print(f"   * - {label}")
            print(f"     - {stage}{' (failed)' if failed else ''}")
            print(f"     - {seconds:,.0f}")
            print(f"     - {memory:.1f}")
    print()
    print(f"Total {total:,.0f} s ({total / 3600:.2f} h).")


if __name__ == "__main__":
    main()
