#!/usr/bin/env python3
import pathlib
import re
import sys

COUNT = 3


def read_paths(path):
    paths = []
    start = end = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    sys.exit(f"{path}: slack without a start and an end")
                paths.append((float(match.group(1)) * 1000.0, start, end))
                start = end = None
    if not paths:
        sys.exit(f"{path}: no paths")
    return sorted(paths)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py build/signoff/vam/timing")
    timing = pathlib.Path(sys.argv[1])
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"{report}: missing")
                print(f"{mode} {corner} {check}")
                for slack, start, end in read_paths(report)[:COUNT]:
                    print(f"  {slack:+8.1f} ps  {start}  ->  {end}")


if __name__ == "__main__":
    main()
