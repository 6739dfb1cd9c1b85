#!/usr/bin/env python3
"""Best routed seed of each grade"""

import re
import sys
from pathlib import Path

CLOCK_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")


def worst_ratio(log_path):
    """Lowest achieved-to-target ratio over the clocks of the routed report."""
    clocks = {}
    for name, fmax, target in CLOCK_LINE.findall(log_path.read_text(errors="replace")):
        clocks[name] = float(fmax) / float(target)
    return min(clocks.values()) if clocks else None


def main(pnr_dir):
    chosen = []
    for speed in (8, 7):
        runs = []
        for run in sorted(Path(pnr_dir).glob(f"grade{speed}-seed*")):
            log, report = run / "nextpnr.log", run / "report.json"
            ratio = worst_ratio(log) if log.exists() else None
            if ratio is None or not report.exists():
                print(f"best_seed: {run} has no routed report", file=sys.stderr)
                continue
            print(f"best_seed: {run.name} worst clock at {ratio:.3f} of its target", file=sys.stderr)
            runs.append((ratio, report))
        if not runs:
            print(f"best_seed: no routed run at grade {speed}", file=sys.stderr)
            return 1
        chosen.append(max(runs)[1])
    for report in chosen:
        print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
