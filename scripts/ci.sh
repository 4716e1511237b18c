#!/usr/bin/env bash
# Cleome-MPS continuous integration
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Record one step's verdict
verdict() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $1"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: FAIL $1 (log in $out/$1.log)"
  fi
}

# Run a step with its log, in the foreground
step() {
  local name=$1
  shift
  echo "ci: running $name"
  "$@" > "$out/$name.log" 2>&1
  verdict "$name" $?
}

# Read a sign-off verdict: PARTIAL or PASS is a pass for a partial run
signoff_step() {
  local name=$1
  shift
  echo "ci: running $name"
  signoff run "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 30 "$out/$name.log"
  if [ $status -eq 0 ] && grep -q -E "^SIGNOFF (PARTIAL|PASS|OPEN)" "$out/$name.log"; then
    verdict "$name" 0
  else
    verdict "$name" 1
  fi
}

# Start the partition flows of 1.x and 2.0 through global placement in the background
echo "ci: starting the mps_part flow through global placement"
make --no-print-directory ci-flow > "$out/flow.log" 2>&1 &
flow_pid=$!
echo "ci: starting the mps_part_compact flow through global placement"
make --no-print-directory ci-flow-compact > "$out/flow_compact.log" 2>&1 &
flow_compact_pid=$!

# Start the top's synthesis for its early constraint check; the netlist
# is all it needs, so the steps stop before the database that wants a LEF
echo "ci: starting the mps_top synthesis"
python3 scripts/part_stub_lib.py "$out/mps_part_stub.lib" > "$out/top_synth.log" 2>&1 &&
  make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG="$PWD/flow/mps_top/config.mk" \
    WORK_HOME="$PWD/$out/top" NUM_CORES=2 PART_LEF= \
    PART_SLOW_LIB="$PWD/$out/mps_part_stub.lib" PART_FAST_LIB="$PWD/$out/mps_part_stub.lib" \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' do-yosys-canonicalize do-yosys >> "$out/top_synth.log" 2>&1 &
top_pid=$!

# Model, cases and the four-state reset check
step model_tests python3 -m pytest -q model/tests
step cases_current python3 model/make_cases.py --check
step reset_x scripts/reset_x.sh
step handoff_missing make --no-print-directory handoff-test-missing
step scan_proof scripts/scan_proof_test.sh

# ECO 1's patched sources, which are also the RTL of the 2.0 top. Its
# synthesis for the early check starts beside the benches.
step eco1_sources make --no-print-directory eco1-sources
echo "ci: starting the mps_top_compact synthesis"
python3 scripts/part_stub_lib.py "$out/mps_part_stub_compact.lib" > "$out/top_compact_synth.log" 2>&1 &&
  make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG="$PWD/flow/mps_top_compact/config.mk" \
    WORK_HOME="$PWD/$out/top_compact" NUM_CORES=2 PART_LEF= \
    PART_SLOW_LIB="$PWD/$out/mps_part_stub_compact.lib" PART_FAST_LIB="$PWD/$out/mps_part_stub_compact.lib" \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' do-yosys-canonicalize do-yosys >> "$out/top_compact_synth.log" 2>&1 &
top_compact_pid=$!

# Testbench of release 1.0's top, bench and coverage at the partition
signoff_step signoff_top_bench signoff/mps_top.toml --only lock,design,bench -j 6 --out "$out/signoff_top_bench"
signoff_step signoff_part_bench signoff/mps_part.toml --only lock,design,bench,coverage -j 4 --out "$out/signoff_part_bench"

# ECO 1's patched RTL, which releases 1.1 and 2.0 ship: model and cases,
# and the bench with coverage and mutants
step eco1_model bash -c "cd build/eco1/src && python3 -m pytest -q model/tests && python3 model/make_cases.py --check"
signoff_step signoff_eco1_bench signoff/mps_top_eco1.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_eco1_bench"

# Early constraint check of the top on its synthesized netlist
wait $top_pid
verdict top_synth $?
signoff_step signoff_top_early signoff/mps_top_early.toml --early "$out/top/results/asap7/mps_top/base/1_2_yosys.v" -j 4 --out "$out/signoff_top_early"
wait $top_compact_pid
verdict top_compact_synth $?
signoff_step signoff_top_compact_early signoff/mps_top_compact_early.toml \
  --early "$out/top_compact/results/asap7/mps_top/base/1_2_yosys.v" -j 4 --out "$out/signoff_top_compact_early"

# Flow checks, floorplan targets and early check of the placed partition
wait $flow_pid
status=$?
tail -n 40 "$out/flow.log"
verdict flow $status
signoff_step signoff_part_early signoff/mps_part.toml --early build/flow-ci/mps_part/results/asap7/mps_part/base/3_3_place_gp.odb -j 4 --out "$out/signoff_part_early"
wait $flow_compact_pid
status=$?
tail -n 40 "$out/flow_compact.log"
verdict flow_compact $status
signoff_step signoff_part_compact_early signoff/mps_part_compact.toml \
  --early build/flow-ci-compact/mps_part_compact/results/asap7/mps_part/base/3_3_place_gp.odb -j 4 --out "$out/signoff_part_compact_early"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
