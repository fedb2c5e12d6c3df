#!/bin/bash
# the project's own target checks on the final databases of both levels
cd "$(dirname "$0")/.."
out=build/signoff_checks
mkdir -p $out
rm -f $out/*.status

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
top_final=${TOP_FINAL:-build/skarn_mle/results/asap7/skarn_mle/vt}

# tile
check tile_slices env DB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_slices.tcl
check tile_utilization env ODB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_utilization.tcl
check tile_vt_mix env ODB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_vt_mix.tcl
check tile_scan env SCAN_WORK=$PWD/build/scan_shift/tile scripts/scan_shift.sh tile $tile_final/6_final.v $tile_final/scan_chains.txt

# top
check top_slices env DB=$top_final/6_final.odb TABLE=flow/top/slices.tcl openroad -exit -no_splash -no_init scripts/check_slices.tcl
check top_floorplan env ODB=$top_final/6_final.odb TILE_ODB=$tile_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
check top_vt_mix env ODB=$top_final/6_final.odb openroad -exit -no_splash -no_init scripts/check_vt_mix.tcl
check top_scan make top-scan TOP_FINAL=$top_final TILE_FINAL=$tile_final

# across the levels
check flat_timing make flat-timing TOP_FINAL=$top_final TILE_FINAL=$tile_final
check ir_sum make ir-sum TILE_REPORT=${TILE_REPORT:-build/signoff/skarn_tile/report.json} TOP_REPORT=${TOP_REPORT:-build/signoff/skarn_mle/report.json}
check four_state scripts/four_state_reset.sh

passed=0
failed=0
for status in $out/*.status; do
  name=$(basename $status .status)
  if grep -q '^pass' $status; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name, last lines of $out/$name.log:"
    tail -15 $out/$name.log | sed 's/^/  /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
