#!/bin/bash
# The register clock pins' slew limit at TT, held at the tiles' clock pins of
# the routed top. SS and FF are reported.
cd "$(dirname "$0")/.."
top_final=${TOP_FINAL:-build/skarn_mle/results/asap7/skarn_mle/hold}
tile_views=${TILE_VIEWS:-build/skarn_tile/views}
out=${TILE_CLOCK_PINS_OUT:-build/tile_clock_pins}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
slew_limit=60
session_seconds=900

fail() {
  echo "TILE CLOCK PINS FAIL: $*"
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"
command -v timeout > /dev/null || fail "timeout is not installed"
[ -d "$flow_home" ] || fail "missing $flow_home"
mkdir -p "$out" || fail "cannot write $out"

# libraries of each corner, from the flow's variables as flow/handoff.mk reads them
variable() {
  make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG=$PWD/flow/top/config.mk WORK_HOME=$PWD/build/skarn_mle \
    print-$1 | sed -n "s/^$1: //p"
}
sram_lib=$(variable SRAM_LIB)
[ -n "$sram_lib" ] || fail "the flow gives no SRAM_LIB"
declare -A libs
for corner in slow typical fast; do
  case $corner in
    slow) list=WC_NLDM_LIB_FILES;;
    typical) list=TC_NLDM_LIB_FILES;;
    fast) list=BC_NLDM_LIB_FILES;;
  esac
  cells=$(variable $list)
  [ -n "$cells" ] || fail "the flow gives no $list"
  libs[$corner]="$cells $sram_lib $tile_views/skarn_tile_$corner.lib"
done

# inputs
for path in $top_final/6_final.v $top_final/6_final.spef constraints/skarn_mle/func.sdc constraints/skarn_mle/shift.sdc \
    ${libs[slow]} ${libs[typical]} ${libs[fast]}; do
  [ -r "$path" ] || fail "missing $path"
done
echo "database: $top_final"
echo "tile views: $tile_views"

# one session a mode and corner, since a session with several corners mixes
# their clock latencies
reasons=()
rm -f "$out"/*.log
for corner in slow typical fast; do
  limit=
  [ $corner = typical ] && limit=$slew_limit
  for mode in func shift; do
    log=$out/${mode}_$corner.log
    TOP_NETLIST=$top_final/6_final.v TOP_SPEF=$top_final/6_final.spef SDC=constraints/skarn_mle/$mode.sdc \
    MODE=$mode CORNER=$corner LIBS="${libs[$corner]}" SLEW_LIMIT=$limit \
      timeout $session_seconds sta -threads 1 -no_splash -exit scripts/tile_clock_pins.tcl > "$log" 2>&1
    code=$?
    if grep -q '^TILE CLOCK PINS FAIL: ' "$log"; then
      reasons+=("$(sed -n 's/^TILE CLOCK PINS FAIL: //p' "$log" | head -1)")
    elif [ $code -eq 124 ]; then
      reasons+=("$mode $corner: sta timed out after $session_seconds s (see $log)")
    elif [ $code -ne 0 ] || ! grep -q "^session $mode $corner done: " "$log"; then
      reasons+=("$mode $corner: sta stopped with exit code $code before the end (see $log)")
    fi
  done
done

# one line a pin and corner, the worse of the two modes
table=$out/table.txt
cat "$out"/func_*.log "$out"/shift_*.log 2> /dev/null | awk '
  $1 == "pin" && NF == 13 {
    key = $4 " " $2
    if (!(key in rise)) { order[++count] = key; rise[key] = fall[key] = arrival[key] = 0; verdict[key] = $13 }
    if ($6 > rise[key]) rise[key] = $6
    if ($7 > fall[key]) fall[key] = $7
    if ($8 > arrival[key]) arrival[key] = $8
    clock[key] = $5; wire[key] = $9; driver[key] = $10 " (" $11 ")"; fanout[key] = $12
    if ($13 == "over") verdict[key] = "over"
    modes[key]++
    next
  }
  $1 == "pin" { print "unparsed: " $0 > "/dev/stderr"; bad = 1 }
  END {
    rank["slow"] = 1; rank["typical"] = 2; rank["fast"] = 3
    for (i = 1; i <= count; i++) {
      split(order[i], part, " ")
      printf "%d %-17s %-8s %-9s %9.1f %9.1f %8.1f %9.1f %6d  %-5s %s\n", rank[part[1]], part[2], part[1], clock[order[i]],
        rise[order[i]], fall[order[i]], arrival[order[i]], wire[order[i]], fanout[order[i]], verdict[order[i]], driver[order[i]]
      if (modes[order[i]] != 2) { print "pin " order[i] " is in " modes[order[i]] " of 2 modes" > "/dev/stderr"; bad = 1 }
    }
    exit bad
  }' 2> "$out/table.err" | sort -k1,1n -k2,2V | cut -d' ' -f2- > "$table"
[ -s "$out/table.err" ] && reasons+=("$(head -1 "$out/table.err")")

printf '%-17s %-8s %-9s %9s %9s %8s %9s %6s  %-5s %s\n' pin corner clock "rise (ps)" "fall (ps)" arrival "wire (fF)" fanout limit driver
cat "$table"

# verdict
pins=$(grep -c ' typical ' "$table")
for corner in slow fast; do
  [ "$(grep -c " $corner " "$table")" = "$pins" ] || reasons+=("$corner lists a different set of pins from typical")
done
[ "$pins" -gt 0 ] || reasons+=("no tile clock pin in the table")
if [ ${#reasons[@]} -gt 0 ]; then
  echo "TILE CLOCK PINS FAIL: $(printf '%s; ' "${reasons[@]}" | sed 's/; $//')"
  exit 1
fi
worst=$(awk '$2 == "typical" { slew = $4 > $5 ? $4 : $5; if (slew > max) { max = slew; pin = $1 } } END { printf "%.1f ps at %s", max, pin }' "$table")
echo "TILE CLOCK PINS PASS: $pins pins at most $slew_limit ps at TT in both modes, worst $worst"
