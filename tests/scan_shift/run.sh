#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Scan shift simulation of a level's netlist
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
build=${SCAN_SHIFT_BUILD:-$root/build/scan_shift}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
  level=${1:-xae_slice}
else
  level=${1:-}
fi

# Icarus sees X and Z at the scan outputs and takes about two minutes on the
# partition. On the top it ran past an hour, so Verilator is used there.
case $level in
  xae_slice) default_simulator=icarus ;;
  xae_top)   default_simulator=verilator ;;
  *)
    echo "usage: $0 [--self-test] xae_slice|xae_top"
    exit 1
    ;;
esac

slice_netlist=${XAE_SLICE_NETLIST:-$root/build/xae_slice/results/asap7/xae_slice/base/6_final.v}
top_netlist=${XAE_TOP_NETLIST:-$root/build/xae_top/results/asap7/xae_top/base/6_final.v}
slice_chains=${XAE_SLICE_CHAINS:-$root/build/xae_slice/reports/asap7/xae_slice/base/scan_chains.txt}
top_chains=${XAE_TOP_CHAINS:-$root/build/xae_top/reports/asap7/xae_top/base/scan_chains.txt}
simulator=${SCAN_SHIFT_SIMULATOR:-$default_simulator}
time_limit=${SCAN_SHIFT_TIMEOUT:-3600}
build_jobs=${SCAN_SHIFT_JOBS:-4}

liberty_dir=${XAE_LIBERTY_DIR:-$root/build/platform/asap7/lib/NLDM}
if [ ! -d "$liberty_dir" ]; then
  liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
fi

# ============================================================================
# Self-test
# ============================================================================

# Each broken copy must fail in the simulation itself, not only in the
# netlist trace, so the wrong-bit count is read from its log.
if [ "$self_test" -eq 1 ]; then
  work=$build/self_test/$level
  rm -rf "$work"
  mkdir -p "$work"
  if [ "$level" = xae_slice ]; then
    netlist=$slice_netlist
    break_chains="3 1 2"
  else
    netlist=$top_netlist
    break_chains="19 16 17"
  fi
  model_netlists=("$netlist")
  [ "$level" = xae_top ] && model_netlists+=("$slice_netlist")
  for file in "${model_netlists[@]}"; do
    [ -r "$file" ] || { echo "scan_shift self-test $level: FAIL, no netlist $file"; exit 1; }
  done
  python3 "$here/cell_models.py" --liberty "$liberty_dir"/*_TT_*.lib* --netlist "${model_netlists[@]}" \
    --source "$root"/sim/*.sv --output "$work/cells.v" --kinds "$work/cells.json" > "$work/models.log" 2>&1 \
    || { cat "$work/models.log"; echo "scan_shift self-test $level: FAIL, no cell models"; exit 1; }

  status=0
  summary=""
  for case_name in invert float swap; do
    broken=$work/$case_name.v
    # shellcheck disable=SC2086
    note=$(python3 "$here/scan_chains.py" --level "$level" --netlist "$netlist" --kinds "$work/cells.json" \
      --break-case "$case_name" --break-chains $break_chains --broken "$broken" 2>&1) \
      || { echo "$note"; echo "scan_shift self-test $level: FAIL, cannot break a chain"; exit 1; }
    echo "$note"
    if [ "$level" = xae_slice ]; then
      XAE_SLICE_NETLIST=$broken SCAN_SHIFT_BUILD=$work/$case_name "$BASH" "$0" "$level"
    else
      XAE_TOP_NETLIST=$broken SCAN_SHIFT_BUILD=$work/$case_name "$BASH" "$0" "$level"
    fi
    case_status=$?
    read -r wrong unknown < <(awk '/^chain / {wrong += $9; unknown += $11} END {print wrong + 0, unknown + 0}' \
      "$work/$case_name/$level/sim.log" 2>/dev/null)
    if [ "$case_status" -ne 0 ] && [ $(( ${wrong:-0} + ${unknown:-0} )) -gt 0 ]; then
      summary="$summary $case_name caught ($wrong wrong, $unknown unknown),"
    else
      summary="$summary $case_name MISSED,"
      status=1
    fi
  done
  if [ "$status" -eq 0 ]; then
    echo "scan_shift self-test $level: PASS,${summary%,}"
  else
    echo "scan_shift self-test $level: FAIL,${summary%,}"
  fi
  exit $status
fi

# ============================================================================
# Inputs
# ============================================================================

work=$build/$level
mkdir -p "$work"
rm -f "$work"/{inputs.txt,chains.txt,trace.log,scan_shift_chains.svh,sim.log,report.txt}
problems=()

verdict() {
  local result=$1
  local detail=$2
  local line="scan_shift $level: $result, $detail"
  {
    echo "$line"
    echo
    for problem in "${problems[@]}"; do
      echo "problem: $problem"
    done
    [ "${#problems[@]}" -gt 0 ] && echo
    cat "$work/inputs.txt" 2>/dev/null
    echo
    cat "$work/chains.txt" 2>/dev/null
    echo
    grep -e "^chain " -e "^ERROR " -e "^SCAN SHIFT " "$work/sim.log" 2>/dev/null
  } > "$work/report.txt"
  for problem in "${problems[@]}"; do
    echo "  $problem"
  done
  echo "$line"
  [ "$result" = PASS ]
  exit $?
}

cannot_run() {
  problems+=("$1")
  verdict FAIL "cannot run"
}

for tool in python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "no $tool"
done
case $simulator in
  icarus)    command -v iverilog > /dev/null && command -v vvp > /dev/null || cannot_run "no iverilog or vvp" ;;
  verilator) command -v verilator > /dev/null || cannot_run "no verilator" ;;
  *)         cannot_run "unknown simulator $simulator" ;;
esac

netlists=("$slice_netlist")
if [ "$level" = xae_top ]; then
  netlists=("$top_netlist" "$slice_netlist")
fi
for file in "${netlists[@]}" "$slice_chains" "$root"/sim/fakeram7_64x256.sv "$root"/sim/fakeram7_64x28.sv \
            "$root"/sim/fakeram_256x64.sv; do
  [ -r "$file" ] || cannot_run "missing $file"
done
[ "$level" = xae_top ] && { [ -r "$top_chains" ] || cannot_run "missing $top_chains"; }
compgen -G "$liberty_dir/*_TT_*.lib*" > /dev/null || cannot_run "no Liberty files in $liberty_dir"

{
  printf "%-18s %s\n" "netlist" "${netlists[*]}"
  printf "%-18s %s\n" "chain reports" "$slice_chains$([ "$level" = xae_top ] && echo " $top_chains")"
  printf "%-18s %s\n" "Liberty" "$liberty_dir"
  printf "%-18s %s\n" "simulator" "$simulator"
} > "$work/inputs.txt"

seconds() {
  echo $(( $(date +%s) - $1 ))
}

# ============================================================================
# Cell models and chains
# ============================================================================

start=$(date +%s)
python3 "$here/cell_models.py" --liberty "$liberty_dir"/*_TT_*.lib* --netlist "${netlists[@]}" \
  --source "$root"/sim/*.sv --output "$work/cells.v" --kinds "$work/cells.json" > "$work/models.log" 2>&1 \
  || { cat "$work/models.log"; cannot_run "cell models could not be generated"; }

chain_arguments=(--level "$level" --netlist "${netlists[0]}" --kinds "$work/cells.json"
                 --include "$work/scan_shift_chains.svh" --table "$work/chains.txt")
if [ "$level" = xae_slice ]; then
  chain_arguments+=(--report "$slice_chains")
else
  chain_arguments+=(--report "$top_chains" --partition-netlist "$slice_netlist" --partition-report "$slice_chains")
fi
python3 "$here/scan_chains.py" "${chain_arguments[@]}" > "$work/trace.log" 2>&1
trace_status=$?
cat "$work/trace.log"
case $trace_status in
  0) ;;
  2) problems+=("netlist trace disagrees with the chain reports") ;;
  *) cannot_run "chain reports or netlist unreadable" ;;
esac
printf "%-18s %s s\n" "models and trace" "$(seconds "$start")" >> "$work/inputs.txt"

# ============================================================================
# Simulation
# ============================================================================

defines=()
[ "$level" = xae_top ] && defines=(-DXAE_TOP)
sources=("$here/xae_scan_shift_tb.sv" "${netlists[@]}" "$work/cells.v" "$root"/sim/*.sv)

start=$(date +%s)
if [ "$simulator" = icarus ]; then
  timeout "$time_limit" iverilog -g2012 -s xae_scan_shift_tb -I "$work" "${defines[@]}" \
    -o "$work/sim.vvp" "${sources[@]}" > "$work/build.log" 2>&1
  build_status=$?
else
  # Each partition is verilated once as its own block, else the eight copies
  # take over a quarter of an hour to convert. Unknowns start random, because
  # Verilator has no X, so a cell that never loads shows as wrong bits.
  hierarchy=()
  makefile=Vxae_scan_shift_tb.mk
  target=default
  if [ "$level" = xae_top ]; then
    printf '`verilator_config\nhier_block -module "xae_slice"\n' > "$work/hierarchy.vlt"
    hierarchy=(--hierarchical "$work/hierarchy.vlt")
    makefile=Vxae_scan_shift_tb_hier.mk
    target=hier_build
  fi

  # Verilation runs with one make job and the C++ build after it with
  # several. Verilator's hierarchical makefile has one rule for two targets
  # of the block, so a parallel make verilates the partition twice into the
  # same folder, rewrites it while it is being compiled, and holds up to
  # three Verilator processes of over 1 GB each. The caller's make flags are
  # cleared so that the build is the same inside make signoff as alone.
  rm -rf "$work/verilator"
  deadline=$(( $(date +%s) + time_limit ))
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL timeout "$time_limit" \
    verilator --cc --exe --main --timing --threads 1 --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module xae_scan_shift_tb -Mdir "$work/verilator" -o sim \
    -I"$work" "${defines[@]}" "${hierarchy[@]}" "${sources[@]}" > "$work/build.log" 2>&1
  build_status=$?
  if [ "$build_status" -eq 0 ]; then
    remaining=$(( deadline - $(date +%s) ))
    [ "$remaining" -gt 0 ] || remaining=1
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL timeout "$remaining" \
      make -C "$work/verilator" -j "$build_jobs" -f "$makefile" "$target" >> "$work/build.log" 2>&1
    build_status=$?
  fi
  [ "$build_status" -eq 0 ] && [ ! -x "$work/verilator/sim" ] && build_status=1
fi
[ "$build_status" -eq 124 ] && cannot_run "build timed out after $time_limit s"
if [ "$build_status" -ne 0 ]; then
  # The failing step's own lines, which a parallel build can print long
  # before its last ones
  grep -E -m 20 '%Error|[Ee]rror:|\*\*\*|No rule to make' "$work/build.log" || tail -20 "$work/build.log"
  cannot_run "simulation build failed (status $build_status), log $work/build.log"
fi
printf "%-18s %s s\n" "build" "$(seconds "$start")" >> "$work/inputs.txt"

start=$(date +%s)
if [ "$simulator" = icarus ]; then
  timeout "$time_limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
else
  timeout "$time_limit" "$work/verilator/sim" +verilator+rand+reset+2 +verilator+seed+1931 > "$work/sim.log" 2>&1
fi
sim_status=$?
printf "%-18s %s s\n" "simulation" "$(seconds "$start")" >> "$work/inputs.txt"
[ "$simulator" = verilator ] && printf "%-18s %s\n" "unknowns" "not seen, two-state simulation" >> "$work/inputs.txt"
grep -m 20 "^ERROR " "$work/sim.log"
[ "$sim_status" -eq 124 ] && cannot_run "simulation timed out after $time_limit s"

# ============================================================================
# Verdict
# ============================================================================

result_line=$(grep "^SCAN SHIFT " "$work/sim.log" | tail -1)
[ -n "$result_line" ] || cannot_run "simulation ended without a result (status $sim_status)"
read -r _ _ result _ cycles _ errors <<< "$result_line"

chain_count=$(grep -c "^chain " "$work/sim.log")
lengths=$(awk '/^chain /{printf "%s%s", separator, $4; separator=" "}' "$work/sim.log")
unchecked=$(awk '/^chain / && $7 == 0 {print $2}' "$work/sim.log")
[ -n "$unchecked" ] && problems+=("chains never compared: $unchecked")
[ "$result" = PASS ] && [ "$errors" -eq 0 ] && [ "$sim_status" -eq 0 ] || problems+=("$errors wrong or unknown bits")

detail="$chain_count chains, lengths $lengths ($simulator, $cycles cycles)"
[ "${#problems[@]}" -eq 0 ] && verdict PASS "$detail"
verdict FAIL "$detail"
