#!/usr/bin/env bash
# usage: rgmii_seeds.sh LPF BUILD COMMITTED_SEED SEED...
set -uo pipefail
usage="usage: rgmii_seeds.sh LPF BUILD COMMITTED_SEED SEED..."
lpf=${1:?$usage}
build=${2:?$usage}
committed=${3:?$usage}
shift 3
[ $# -gt 0 ] || { echo "$usage"; exit 2; }

# budgets of all seeds side by side
for seed in "$@"; do
  work=$build/rgmii/seed$seed
  mkdir -p "$work"
  rm -f "$work/budget.txt" "$work/budget.rc"
  { python3 scripts/rgmii_budget.py --lpf "$lpf" --work "$work" "$build/pnr/seed$seed" > "$work/budget.txt"
    echo $? > "$work/budget.rc"; } &
done
wait

# port 4's clock reaches its buffer through general routing, so the budget holds only for the
# routes it was computed on: the committed seed and every seed that meets every clock are judged
status=0
for seed in "$@"; do
  run=$build/pnr/seed$seed
  work=$build/rgmii/seed$seed
  python3 scripts/pnr_report.py --committed "$seed" "$run" > "$work/pnr-report.txt"
  if ! grep -q "^runs meeting every clock" "$work/pnr-report.txt"; then
    echo "seed $seed: no place-and-route report"
    status=1
    continue
  fi
  claimed=no
  grep -q "^runs meeting every clock with no hold violation: seed$seed\$" "$work/pnr-report.txt" && claimed=yes
  [ "$seed" = "$committed" ] && claimed=yes
  cat "$work/budget.txt"
  verdict=$(cat "$work/budget.rc" 2> /dev/null || echo missing)
  if [ "$verdict" = 0 ]; then
    echo "seed $seed: budget met (judged: $claimed)"
  elif [ $claimed = yes ]; then
    echo "seed $seed: budget FAILED"
    status=1
  else
    echo "seed $seed: budget not met, not judged because the seed misses a clock"
  fi
done
exit $status
