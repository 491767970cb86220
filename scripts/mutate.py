#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

TABLE = Path("tests/mutation/table.csv")
EQUIVALENT = Path("tests/mutation/equivalent.txt")
GONE = Path("tests/mutation/gone.txt")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check"]

# fixed operator list: name, pattern, replacement
RTL_OPERATORS = [
    ("equal_to_not_equal", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("not_equal_to_equal", re.compile(r"!=(?!=)"), "=="),
    ("and_to_or", re.compile(r"&&"), "||"),
    ("or_to_and", re.compile(r"\|\|"), "&&"),
    ("negate_condition", re.compile(r"\bif \((.*)\)"), r"if (!(\1))"),
    ("increment_constant", re.compile(r"\b(\d+)'d(\d+)\b"), None),
    ("flip_bit_constant", re.compile(r"1'b([01])"), None),
]
CONSTRAINT_OPERATORS = [
    ("change_io_type", re.compile(r"IO_TYPE=LVDS\b"), "IO_TYPE=LVCMOS25"),
    ("halve_frequency", re.compile(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([\d.]+) MHZ", re.I), None),
    ("move_site", re.compile(r"SITE \"([A-Z]+)(\d+)\""), None),
]


def apply(operator, pattern, replacement, text):
    if operator == "increment_constant":
        return pattern.sub(lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}", text, count=1)
    if operator == "flip_bit_constant":
        return pattern.sub(lambda m: "1'b" + ("1" if m.group(1) == "0" else "0"), text, count=1)
    if operator == "halve_frequency":
        return pattern.sub(lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ",
                           text, count=1)
    if operator == "move_site":
        return pattern.sub(lambda m: f"SITE \"{m.group(1)}{int(m.group(2)) + 1}\"", text, count=1)
    return pattern.sub(replacement, text, count=1)


def candidates(path, operators):
    lines = path.read_text().splitlines()
    found = []
    for number, line in enumerate(lines, 1):
        code = line.split("//", 1)[0]
        if not code.strip() or code.lstrip().startswith(("`", "import", "localparam", "parameter")):
            continue
        for operator, pattern, replacement in operators:
            if pattern.search(code):
                mutated = apply(operator, pattern, replacement, code)
                if mutated != code:
                    found.append((str(path), number, operator, line, mutated + line[len(code):]))
    return found


def load():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def listed(path):
    ids = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                ids.add(line.split()[0])
    return ids


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["line"]) for row in rows}
    pools = [("rtl", [p for p in sorted(Path("rtl").rglob("*.sv")) if p.name != "rrs_pkg.sv"],
              RTL_OPERATORS, args.rtl),
             ("constraints", [Path("constraints/rrs.lpf")], CONSTRAINT_OPERATORS, args.constraints)]
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for check, files, operators, count in pools:
        pool = [c for path in files for c in candidates(path, operators)
                if (c[0], str(c[1])) not in taken]
        for choice in rng.sample(pool, min(count, len(pool))):
            rows.append(dict(zip(FIELDS, [str(next_id), choice[0], str(choice[1]), choice[2],
                                          choice[3], choice[4], check])))
            next_id += 1
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} rows in {TABLE}")


def run(args):
    rows = load()
    if not rows:
        print(f"no rows in {TABLE}")
        return 1
    results = Path(args.results)
    results.mkdir(parents=True, exist_ok=True)
    equivalent = listed(EQUIVALENT)
    gone = listed(GONE)
    failures = 0
    verdicts = []
    jobs = []
    for row in rows:
        name = f"mutant-{row['id']}"
        if row["id"] in equivalent:
            print(f"{name} ({row['operator']} at {row['file']}:{row['line']}): shown equivalent, not run")
            continue
        if row["id"] in gone:
            lines = Path(row["file"]).read_text().splitlines() if Path(row["file"]).exists() else []
            if row["original"] in lines:
                print(f"FAIL {name}: listed as gone, but its line is still in {row['file']}")
                verdicts.append(f"FAIL {name}")
                failures += 1
            else:
                print(f"{name} ({row['operator']} at {row['file']}:{row['line']}): line gone, not run")
            continue
        work = Path(args.work) / name
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        for item in ("rtl", "tb", "model", "constraints", "scripts", "tests", "Makefile"):
            source = Path(item)
            if source.is_dir():
                shutil.copytree(source, work / item)
            elif source.exists():
                shutil.copy2(source, work / item)
        target = work / row["file"]
        lines = target.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].rstrip("\n") != row["original"]:
            print(f"FAIL {name}: line {row['line']} of {row['file']} no longer matches the table")
            verdicts.append(f"FAIL {name}")
            failures += 1
            continue
        lines[index] = row["mutated"] + "\n"
        target.write_text("".join(lines))
        log = (results / f"{name}.log").open("w")
        # a mutant is caught by its first failing test, so the rest of the set is not run
        command = ["make", "-C", str(work), "mutant-check-" + row["check"], f"BUILD={work}/build",
                   f"TB_JOBS={args.jobs}", "FIRST_FAILURE=1"]
        jobs.append((name, row, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    # mutants run side by side
    for name, row, log, process in jobs:
        killed = process.wait() != 0
        log.close()
        verdict = "PASS" if killed else "FAIL"
        print(f"{verdict} {name} ({row['operator']} at {row['file']}:{row['line']}): "
              f"{'caught' if killed else 'not caught'}")
        failures += 0 if killed else 1
        verdicts.append(f"{verdict} {name}")
    (results / "mutation.result").write_text("\n".join(verdicts) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--rtl", type=int, default=2)
    d.add_argument("--constraints", type=int, default=1)
    r = sub.add_parser("run")
    r.add_argument("--work", required=True)
    r.add_argument("--results", required=True)
    r.add_argument("--jobs", type=int, default=5, help="simulation jobs per mutant")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
