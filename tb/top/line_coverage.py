#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--under", default="rtl/")
    parser.add_argument("--minimum", type=float, default=90.0)
    args = parser.parse_args()

    path = Path(args.info)
    if not path.exists():
        print(f"no coverage file {path}")
        return 1

    files = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            current = line[3:]
            files.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            lines = files[current]
            lines[int(number)] = max(lines.get(int(number), 0), int(hits))
        elif line in ("end_of_record", "") or line.startswith(("TN:", "FN", "BR", "LF:", "LH:", "BRF", "BRH")):
            continue
        else:
            print(f"unparsed line in {path}: {line!r}")
            return 1

    total = hit = 0
    rows = []
    for name, lines in sorted(files.items()):
        if args.under not in name:
            continue
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        rows.append((name[name.find(args.under):], covered, len(lines)))
    if total == 0:
        print(f"no lines under {args.under} in {path}")
        return 1

    for name, covered, count in rows:
        print(f"{100.0 * covered / count:6.1f}%  {covered:5d} of {count:5d}  {name}")
    percent = 100.0 * hit / total
    print(f"line coverage of {args.under}: {hit} of {total} lines, {percent:.1f}% (minimum {args.minimum:.0f}%)")
    return 0 if percent >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
