#!/usr/bin/env python3
"""Worst path excerpts from a sign-off run"""

import argparse
import pathlib
import sys


def first_path(report):
    """Return the first full path of a report_checks file, or None."""
    lines = report.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        return None
    for end in range(start, len(lines)):
        if "slack (" in lines[end]:
            return "\n".join(lines[start:end + 1])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    if not timing.is_dir():
        print(f"path excerpts: {timing} does not exist")
        return 1

    # Take the worst setup and hold path of each mode and corner
    sections = []
    missing = 0
    for mode in sorted(path.name for path in timing.iterdir() if path.is_dir()):
        for corner in sorted(path.name for path in (timing / mode).iterdir() if path.is_dir()):
            for side in ("setup", "hold"):
                report = timing / mode / corner / f"{side}.rpt"
                path = first_path(report) if report.is_file() else None
                if path is None:
                    print(f"path excerpts: no path in {report}")
                    missing += 1
                    continue
                print(f"path excerpts: {mode} {corner} {side}")
                sections.append(f"== {mode} {corner} {side}\n\n{path}\n")

    # Write the excerpts
    header = f"Worst setup and hold paths, written by scripts/path_excerpts.py from {args.run}\n\n"
    pathlib.Path(args.out).write_text(header + "\n".join(sections))
    print(f"path excerpts: {len(sections)} paths written to {args.out}, {missing} missing")
    return 1 if missing or not sections else 0


if __name__ == "__main__":
    sys.exit(main())
