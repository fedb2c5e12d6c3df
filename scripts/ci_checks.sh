#!/bin/bash
# runs each landing check in turn, keeps going after a failure, and counts them
cd "$(dirname "$0")/.."
mkdir -p build/checks
rm -f build/checks/*.status

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/checks/$name.log 2>&1; then
    echo "pass $((SECONDS - start))" > build/checks/$name.status
  else
    echo "FAIL $((SECONDS - start))" > build/checks/$name.status
  fi
  echo "== $name: $(cat build/checks/$name.status) s"
}

# the bench and its mutants run beside the tile flow
check model make model
check tower_mul make tower-mul
check bench make bench &
bench_job=$!
check tile_place make tile-place
wait $bench_job

# coverage and mutant figures of both levels, from the sign-off reports
for report in build/checks/bench/report.json build/checks/tile_bench/report.json; do
  python3 - "$report" <<'EOF'
import json
import sys

names = ["lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent"]
try:
    with open(sys.argv[1]) as file:
        report = json.load(file)
    figures = report["figures"]
    text = ", ".join(f"{name} {figures[name]:.1f}" if name in figures else f"{name} missing" for name in names)
    print(f"== {report['name']}: {text}")
except (OSError, ValueError, KeyError) as error:
    print(f"== {sys.argv[1]}: no figures ({error})")
EOF
done

check tile_early make tile-early
check floorplan make floorplan-check
check four_state make four-state
check reset_domains make reset-domains
check tile_views make tile-views TILE_VIEW_STAGE=3_place TILE_VIEW_RESULTS=$PWD/build/skarn_tile/results/asap7/skarn_tile/base
check top_synth make top-synth
check top_early make top-early

# release 1.2's tile through placement and its own clock tree
check r12_tile_cts make r12-tile-cts

passed=0
failed=0
for status in build/checks/*.status; do
  name=$(basename $status .status)
  if grep -q '^pass' $status; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name, last lines of build/checks/$name.log:"
    tail -25 build/checks/$name.log | sed 's/^/  /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
