#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh  Flat timing and clock skew of the whole block
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${XAE_FLAT_OUT:-$root/build/flat_timing}
modes=${XAE_FLAT_MODES:-func shift}
corners=${XAE_FLAT_CORNERS:-slow fast}
threads=${XAE_FLAT_THREADS:-4}
time_limit=${XAE_FLAT_TIMEOUT:-7200}
no_spef=${XAE_FLAT_NO_SPEF:-0}
ideal=${XAE_FLAT_IDEAL_CLOCKS:-0}
mkdir -p "$out"

# Development shortcuts are named in every verdict
caveat=""
[ "$no_spef" = 1 ] && caveat+=" [NO SPEF, development only]"
[ "$ideal" = 1 ] && caveat+=" [IDEAL CLOCKS, development only]"

failed=0
fail() {
  echo "flat_timing $1 FAIL$caveat"
  failed=1
}

# ============================================================================
# Inputs
# ============================================================================

# The machine's cores are shared with the flow, so one session runs at a time
# on at most four threads
if [ "$threads" -gt 4 ]; then
  threads=4
fi

for mode in $modes; do
  [[ "$mode" =~ ^(func|shift)$ ]] || fail "inputs: unknown mode $mode"
done
for corner in $corners; do
  [[ "$corner" =~ ^(slow|fast)$ ]] || fail "inputs: unknown corner $corner"
done
if [ "$failed" = 1 ]; then
  exit 1
fi

# Netlists and parasitics
top_netlist=${XAE_FLAT_TOP_NETLIST:-build/signoff/xae_top/layout/final.v}
slice_netlist=${XAE_FLAT_SLICE_NETLIST:-build/signoff/xae_slice/layout/final.v}
top_spef_slow=${XAE_FLAT_TOP_SPEF_SLOW:-build/signoff/xae_top/parasitics/SS.spef}
top_spef_fast=${XAE_FLAT_TOP_SPEF_FAST:-build/signoff/xae_top/parasitics/FF.spef}
slice_spef_slow=${XAE_FLAT_SLICE_SPEF_SLOW:-build/signoff/xae_slice/parasitics/SS.spef}
slice_spef_fast=${XAE_FLAT_SLICE_SPEF_FAST:-build/signoff/xae_slice/parasitics/FF.spef}

# Constraints
sdc_func=${XAE_FLAT_SDC_FUNC:-$root/constraints/xae_top_func.sdc}
sdc_shift=${XAE_FLAT_SDC_SHIFT:-$root/constraints/xae_top_shift.sdc}

# Liberty
kit_libs() {
  make -s -f /opt/orfs/flow/Makefile DESIGN_CONFIG="$root/flow/xae_top/config.mk" \
    WORK_HOME="$root/build/xae_top" PLATFORM_DIR="$root/build/platform/asap7" "print-$1" \
    | sed -n "s/^$1: //p" | tr ' ' '\n' | grep -v -e xae_slice -e fakeram -e '^$' | tr '\n' ' '
}

# Standard cells as the top's flow reads them. The partition is read as a
# netlist, so its own views are dropped. The memories have a typical view
# only, which the constraints derate.
slow_libs=${XAE_FLAT_SLOW_LIBS:-$(kit_libs SLOW_LIB_FILES)}
fast_libs=${XAE_FLAT_FAST_LIBS:-$(kit_libs FAST_LIB_FILES)}
memory_libs=${XAE_FLAT_MEMORY_LIBS:-$(printf "build/platform/asap7/lib/NLDM/%s.lib " \
  fakeram7_64x256 fakeram7_64x28 fakeram_256x64)}
[ -n "$slow_libs" ] || fail "inputs: no slow Liberty files from the top's flow settings"
[ -n "$fast_libs" ] || fail "inputs: no fast Liberty files from the top's flow settings"

# Every input must exist before a session starts
needed="$top_netlist $slice_netlist $memory_libs"
for mode in $modes; do
  sdc=sdc_$mode
  needed+=" ${!sdc}"
done
for corner in $corners; do
  libs=${corner}_libs
  needed+=" ${!libs}"
  if [ "$no_spef" != 1 ]; then
    top_spef=top_spef_$corner
    slice_spef=slice_spef_$corner
    needed+=" ${!top_spef} ${!slice_spef}"
  fi
done
for file in $needed; do
  [ -s "$file" ] || fail "inputs: missing $file"
done
if [ "$failed" = 1 ]; then
  exit 1
fi

# ============================================================================
# Sessions
# ============================================================================

# One sta session a mode and corner. A verdict line that does not read as
# expected fails, and so do a crash, a time-out, an unfinished session and
# any error or warning in the log.
verdict_line='^(flat_timing|clock_skew) [a-z]+ [a-z]+ [a-z ]+: .* (PASS|FAIL|INFO)( \[[A-Z ,]+, development only\])*$'
sessions=""

for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    sessions+=" $session"
    work=$out/$session
    mkdir -p "$work"
    rm -f "$work/results.txt" "$work/report.txt" "$work/report.unannotated"
    libs=${corner}_libs
    top_spef=top_spef_$corner
    slice_spef=slice_spef_$corner
    sdc=sdc_$mode

    XAE_FLAT_MODE=$mode XAE_FLAT_CORNER=$corner \
    XAE_FLAT_LIBERTY="${!libs} $memory_libs" \
    XAE_FLAT_TOP_NETLIST=$top_netlist XAE_FLAT_SLICE_NETLIST=$slice_netlist \
    XAE_FLAT_TOP_SPEF=${!top_spef} XAE_FLAT_SLICE_SPEF=${!slice_spef} \
    XAE_FLAT_SDC=${!sdc} \
    XAE_FLAT_NO_SPEF=$no_spef XAE_FLAT_IDEAL_CLOCKS=$ideal \
    XAE_FLAT_PATHS=${XAE_FLAT_PATHS:-10} \
    XAE_FLAT_REPORT=$work/report.txt XAE_FLAT_RESULTS=$work/results.txt \
      /usr/bin/time -f "%e %M" -o "$work/time.txt" \
      timeout --kill-after=60 "$time_limit" \
      sta -no_init -no_splash -threads "$threads" -exit "$root/flow/signoff/flat_timing.tcl" \
      > "$work/sta.log" 2>&1
    status=$?
    read -r seconds kilobytes < <(tail -n 1 "$work/time.txt" 2>/dev/null || echo "0 0")
    echo "$seconds $kilobytes" > "$work/usage.txt"

    while read -r line; do
      [ "$line" = complete ] && continue
      if [[ "$line" =~ $verdict_line ]]; then
        echo "$line"
        [[ "$line" =~ \ FAIL( \[|$) ]] && failed=1
      else
        fail "$mode $corner results: unparsed line '$line'"
      fi
    done < <(cat "$work/results.txt" 2>/dev/null)

    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
      fail "$mode $corner session: timed out after $time_limit s"
    elif [ "$status" != 0 ]; then
      fail "$mode $corner session: sta exited with status $status"
    elif ! grep -qx complete "$work/results.txt" 2>/dev/null; then
      fail "$mode $corner session: stopped before the end, see $work/sta.log"
    fi
    messages=$(grep -c -E '^(Error|Warning)' "$work/sta.log")
    if [ "$messages" != 0 ]; then
      first=$(grep -m 1 -E '^(Error|Warning)' "$work/sta.log")
      fail "$mode $corner messages: $messages errors or warnings in $work/sta.log, first: $first"
    fi
    echo "flat_timing $mode $corner run: $seconds s, $((kilobytes / 1024)) MB peak INFO"
  done
done

# ============================================================================
# Report
# ============================================================================

# First figure of a verdict line
figure() {
  sed -n "s/^$2 [a-z]* [a-z]* $3: [^-0-9]*\(-\{0,1\}[0-9.]*\).*/\1/p" "$1" 2>/dev/null | head -n 1
}

report=$out/flat_timing.rpt
{
  echo "Flat timing of xae_top with its eight xae_slice partitions"
  [ -n "$caveat" ] && echo "Development run:$caveat"
  for session in $sessions; do
    echo
    echo "=============================================================================="
    cat "$out/$session/report.txt" 2>/dev/null || echo "$session: no report"
  done

  echo
  echo "=============================================================================="
  echo "Summary"
  echo
  echo "Slack is the worst of each kind in ps, level slack that of paths between"
  echo "levels, and skew the spread of clock latency in ps. Unclocked counts the"
  echo "register clock pins that no clock reaches at the active edge."
  echo
  format="%-6s %-6s %9s %9s %11s %11s %9s %9s %9s %6s %7s  %s\n"
  printf "$format" Mode Corner Setup Hold "Level setup" "Level hold" Unclocked "clk" "pclk" "Run s" "Peak MB" Result
  for session in $sessions; do
    results=$out/$session/results.txt
    result=PASS
    grep -q ' FAIL' "$results" 2>/dev/null && result=FAIL
    grep -qx complete "$results" 2>/dev/null || result=FAIL
    read -r seconds kilobytes < "$out/$session/usage.txt"
    printf "$format" "${session%_*}" "${session#*_}" \
      "$(figure "$results" flat_timing setup)" "$(figure "$results" flat_timing hold)" \
      "$(figure "$results" flat_timing 'crossing setup')" "$(figure "$results" flat_timing 'crossing hold')" \
      "$(figure "$results" flat_timing 'clocked registers')" \
      "$(figure "$results" clock_skew clk)" "$(figure "$results" clock_skew pclk)" \
      "${seconds%.*}" "$((kilobytes / 1024))" "$result"
  done
} > "$report"

if [ "$failed" = 1 ]; then
  echo "flat_timing: FAIL, see $report$caveat"
  exit 1
fi
echo "flat_timing: PASS, see $report$caveat"
