#!/usr/bin/env python3
import sys
from pathlib import Path

results = Path(sys.argv[1])
expected = sys.argv[2:]
known = set()
known_file = Path("tests/known_misses.txt")
if known_file.exists():
    for line in known_file.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            known.add(line)

passed, failed, known_failed, unexpected_pass = [], [], [], []
files = sorted(results.glob("*.result"))
if not files:
    print(f"no results in {results}")
    sys.exit(1)
# a check whose rule stopped before it could record a verdict counts as failed
for stem in expected:
    if not (results / f"{stem}.result").exists():
        failed.append(f"{stem} (no result recorded)")
for path in files:
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        verdict, _, name = line.partition(" ")
        if verdict not in ("PASS", "FAIL") or not name:
            print(f"unparsed result line in {path}: {line!r}")
            sys.exit(1)
        if verdict == "PASS":
            (unexpected_pass if name in known else passed).append(name)
        else:
            (known_failed if name in known else failed).append(name)

for name in failed:
    print(f"failed: {name}")
for name in unexpected_pass:
    print(f"listed as a known miss but passed, update tests/known_misses.txt: {name}")
for name in known_failed:
    print(f"known miss, failed as listed: {name}")
total_failed = len(failed) + len(unexpected_pass)
print(f"{len(passed)} passed, {total_failed} failed")
sys.exit(1 if total_failed or not passed else 0)
