#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp_lines(inputs, outputs, tag):
    # the order of the inputs matters to the tools (package files first), so it is kept
    lines = [f"tag {tag}"]
    for path in inputs:
        lines.append(f"in {digest(path)} {path}")
    for path in outputs:
        lines.append(f"out {digest(path)} {path}")
    return lines


def main():
    # a build folder can outlive the checkout that made it, so dates prove nothing
    parser = argparse.ArgumentParser(
        description="content stamps for flow stages",
        epilog="check exits 0 when the stamp matches, 1 when the stage must be redone, "
               "2 on a usage error. Stamps go to $BUILD/stamps (BUILD defaults to build).")
    parser.add_argument("action", choices=("check", "record"))
    parser.add_argument("name")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--tag", default="", help="settings that also select the result")
    parser.add_argument("--output", action="append", default=[], help="a product of the stage")
    parser.add_argument("--stamps", help="stamp folder")
    args = parser.parse_intermixed_args()

    if not args.files:
        print(f"stage.py: stage {args.name} has no input files", file=sys.stderr)
        return 2
    if "\n" in args.tag:
        print(f"stage.py: the tag of {args.name} spans lines, so a stamp could never match it", file=sys.stderr)
        return 2
    if "/" in args.name or args.name.startswith("."):
        print(f"stage.py: bad stage name {args.name}", file=sys.stderr)
        return 2
    stamps = Path(args.stamps or os.path.join(os.environ.get("BUILD", "build"), "stamps"))
    stamp = stamps / args.name

    missing = [path for path in args.files + args.output if not os.path.isfile(path)]

    if args.action == "record":
        if missing:
            print(f"stage.py: cannot record {args.name}, missing: {' '.join(missing)}", file=sys.stderr)
            return 2
        stamps.mkdir(parents=True, exist_ok=True)
        temporary = stamp.with_suffix(".tmp")
        temporary.write_text("\n".join(stamp_lines(args.files, args.output, args.tag)) + "\n")
        temporary.replace(stamp)
        return 0

    if missing:
        print(f"stage {args.name}: redo, missing {' '.join(missing)}")
        return 1
    if not stamp.is_file():
        print(f"stage {args.name}: redo, no stamp")
        return 1
    stored = stamp.read_text().splitlines()
    current = stamp_lines(args.files, args.output, args.tag)
    if stored == current:
        print(f"stage {args.name}: up to date")
        return 0
    changed = sorted(set(current) - set(stored))
    first = changed[0] if changed else "input list"
    print(f"stage {args.name}: redo, {len(changed)} changed, first {first}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
