#!/bin/bash
# the project's own target checks on the final databases of both levels
#
#   scripts/signoff_checks.sh            every check, then the summary
#   scripts/signoff_checks.sh databases  the checks that read only the final
#                                        databases, side by side
#   scripts/signoff_checks.sh ir         the IR sum, which reads both levels'
#                                        sign-off reports, then the summary
#
# make signoff runs the databases phase beside the top's sign-off run and the
# ir phase after it. The summary expects every check's status: a check with
# no status (not run, or stopped) counts as failed.
cd "$(dirname "$0")/.."
phase=${1:-all}
case $phase in all|databases|ir) ;; *) echo "unknown phase $phase" >&2; exit 2;; esac
out=${SIGNOFF_CHECKS_OUT:-build/signoff_checks}
mkdir -p $out

checks="tile_slices tile_utilization tile_vt_mix tile_scan top_slices top_floorplan top_vt_mix top_scan tile_clock_pins flat_timing four_state ir_sum"

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    echo "pass $((SECONDS - start))" > $out/$name.status
  else
    echo "FAIL $((SECONDS - start))" > $out/$name.status
  fi
  echo "== $name: $(cat $out/$name.status) s"
}

tile_final=${TILE_FINAL:-build/skarn_tile/results/asap7/skarn_tile/hold}
top_final=${TOP_FINAL:-build/skarn_mle/results/asap7/skarn_mle/hold}

if [ $phase != ir ]; then
  rm -f $out/*.status
  # the long checks (scan shift, flat timing, four-state reset) run side by
  # side; each has a work folder of its own
  check top_scan make top-scan TOP_FINAL=$top_final TILE_FINAL=$tile_final &
  check flat_timing make flat-timing TOP_FINAL=$top_final TILE_FINAL=$tile_final &
  check four_state scripts/four_state_reset.sh &
  # tile
  check tile_slices env DB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_slices.tcl
  check tile_utilization env ODB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_utilization.tcl
  check tile_vt_mix env ODB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_vt_mix.tcl
  check tile_scan env SCAN_WORK=$PWD/build/scan_shift/tile scripts/scan_shift.sh tile $tile_final/6_final.v $tile_final/scan_chains.txt
  # top
  check top_slices env DB=$top_final/6_final.odb TABLE=flow/top/slices.tcl openroad -exit -no_splash -no_init scripts/check_slices.tcl
  check top_floorplan env ODB=$top_final/6_final.odb TILE_ODB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
  check top_vt_mix env ODB=$top_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_vt_mix.tcl
  check tile_clock_pins env TOP_FINAL=$top_final scripts/tile_clock_pins.sh
  wait
fi

if [ $phase = databases ]; then
  failed=0
  for name in $checks; do
    [ $name = ir_sum ] && continue
    grep -q '^pass' $out/$name.status 2>/dev/null || failed=$((failed + 1))
  done
  echo "databases phase: $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# across the levels, from both sign-off runs
rm -f $out/ir_sum.status
check ir_sum make ir-sum TILE_REPORT=${TILE_REPORT:-build/signoff/skarn_tile/report.json} TOP_REPORT=${TOP_REPORT:-build/signoff/skarn_mle-eco/report.json}

passed=0
failed=0
for name in $checks; do
  if grep -q '^pass' $out/$name.status 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [ -f $out/$name.status ]; then
      echo "failed: $name, last lines of $out/$name.log:"
      tail -15 $out/$name.log | sed 's/^/  /'
    else
      echo "failed: $name has no status (not run, or stopped)"
    fi
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
