#!/usr/bin/env bash
# The project's own sign-off scripts, one table row each
set -u
cd "$(dirname "$0")/.."

netlist=build/sundress_rre/final.v
floorplan=build/sundress_rre/floorplan.odb
placed=build/sundress_rre/place.odb
layout=build/sundress_rre/final.odb
spef_slow=build/signoff/sundress_rre/parasitics/SS.spef
spef_fast=build/signoff/sundress_rre/parasitics/FF.spef
out=build/own_checks
threads=${THREADS:-2}

usage() {
  echo "usage: $0 [--netlist V] [--floorplan ODB] [--placed ODB] [--layout ODB]"
  echo "          [--spef-slow SPEF --spef-fast SPEF] [--out DIR] [--threads N]"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --netlist) netlist=$2 ;;
    --floorplan) floorplan=$2 ;;
    --placed) placed=$2 ;;
    --layout) layout=$2 ;;
    --spef-slow) spef_slow=$2 ;;
    --spef-fast) spef_fast=$2 ;;
    --out) out=$2 ;;
    --threads) threads=$2 ;;
    *) usage ;;
  esac
  shift 2
done
export THREADS=$threads
mkdir -p "$out" || exit 2

keys=()
declare -A results figures

record() {
  keys+=("$1")
  results[$1]=$2
  figures[$1]=$3
}

last_line() {
  grep -v '^[[:space:]]*$' "$1" | tail -n 1
}

# Scan shift through every chain
log=$out/scan_shift.log
if [ ! -f "$netlist" ]; then
  record scan_shift FAIL "netlist $netlist not found"
else
  make --no-print-directory scan-shift NETLIST="$netlist" SCAN_BUILD="$out/scan" >"$log" 2>&1
  status=$?
  if grep -q "No rule to make target 'scan-shift'" "$log"; then
    record scan_shift FAIL "no make target scan-shift"
  elif [ "$status" -eq 0 ] && grep -qx "SCAN SHIFT PASS" "$log"; then
    chains=$(grep -c '^chain ' "$log")
    cycles=$(sed -n 's/^shift: \([0-9]*\) cycles.*/\1/p' "$log")
    record scan_shift PASS "$(grep -c '^chain .* pass$' "$log") of $chains chains shift through in $cycles cycles"
  else
    record scan_shift FAIL "exit $status: $(last_line "$log")"
  fi
fi

# Four-state simulation after reset
log=$out/four_state.log
FOUR_STATE_OUT=$out/four_state bash scripts/four_state.sh >"$log" 2>&1
status=$?
line=$(grep -E '^(PASS|FAIL) four_state: ' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$(last_line "$log")" = PASS ] && [ "${line%% *}" = PASS ]; then
  record four_state PASS "${line#PASS four_state: }"
else
  record four_state FAIL "exit $status: ${line:-$(last_line "$log")}"
fi

# SLVT share of the layout
log=$out/slvt_share.log
openroad -python -exit -no_splash scripts/vt_share.py "$layout" >"$log" 2>&1
status=$?
share=$(sed -n 's/^SLVT share *\([0-9.]*%\) *(limit \(.*\))$/\1 of instances (limit \2)/p' "$log")
banned=$(sed -n 's/^banned total *\([0-9]*\)$/\1/p' "$log")
if [ "$status" -eq 0 ] && [ "$(last_line "$log")" = "VT SHARE PASS" ] && [ -n "$share" ]; then
  record slvt_share PASS "$share, $banned banned instances"
elif [ -n "$share" ]; then
  record slvt_share FAIL "$share, $banned banned instances"
else
  record slvt_share FAIL "exit $status: $(grep -v 'VT SHARE' "$log" | last_line /dev/stdin)"
fi

# Starting utilization, from the floorplan check. Its other checks do not decide this row.
log=$out/utilization.log
openroad -python -exit -no_splash scripts/check_floorplan.py --floorplan "$floorplan" --placed "$placed" >"$log" 2>&1
status=$?
line=$(grep -E '^(ok|FAIL) +utilization at the floorplan ' "$log" | head -n 1)
figure=$(echo "$line" | sed 's/^[a-zA-Z]* *utilization at the floorplan //')
if [ "${line%% *}" = ok ]; then
  record utilization PASS "$figure"
elif [ -n "$line" ]; then
  record utilization FAIL "$figure"
else
  record utilization FAIL "exit $status, no utilization line from scripts/check_floorplan.py"
fi

# Clock insertion and macro clock pins against the registers
log=$out/clock_skew.log
spefs=()
if [ -f "$spef_slow" ] && [ -f "$spef_fast" ]; then
  spefs=(SPEF_SLOW="$spef_slow" SPEF_FAST="$spef_fast")
fi
env DATABASE="$layout" ${spefs[@]+"${spefs[@]}"} openroad -exit -no_init -no_splash -threads "$threads" scripts/clock_report.tcl >"$log" 2>&1
status=$?
worst=$(awk '$1 == "clk" && $3 == "macros" && $4 == "worst_offset" && (!found || $5 > max) {max = $5; found = 1} END {if (found) print max}' "$log")
parasitics=$([ ${#spefs[@]} -gt 0 ] && echo extracted || echo estimated)
if [ "$status" -eq 0 ] && [ "$(last_line "$log")" = "CLOCK REPORT PASS" ] && [ -n "$worst" ]; then
  record clock_skew PASS "macro clock pins within $worst ps of the register mean (limit 59), $parasitics parasitics"
elif [ -n "$worst" ]; then
  record clock_skew FAIL "macro clock pins within $worst ps of the register mean (limit 59), $parasitics parasitics"
else
  record clock_skew FAIL "exit $status: $(grep -v 'CLOCK REPORT' "$log" | last_line /dev/stdin)"
fi

# Table
failed=0
printf '%-12s %-6s %s\n' key result figure
for key in "${keys[@]}"; do
  printf '%-12s %-6s %s\n' "$key" "${results[$key]}" "${figures[$key]}"
  [ "${results[$key]}" = PASS ] || failed=1
done
echo "logs in $out"
exit $failed
