#!/usr/bin/env bash
# Cleome-MPS sign-off of release 2.0
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cores=${NUM_CORES:-8}
out=build/reports/compact
verdict_width=26
source scripts/signoff_steps.sh

# Build both levels to GDS
echo "signoff: building mps_part_compact and mps_top_compact to GDS"
if ! make -j2 --no-print-directory NUM_CORES="$cores" mps_part_compact-abstract mps_top_compact-eco > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "VERDICT build FAIL (log $out/build.log)"
  exit 1
fi
verdict build "PASS"

# Databases and views of release 2.0
part_odb=build/flow/mps_part_compact/results/asap7/mps_part/eco/6_final.odb
top_odb=build/flow/mps_top_compact/results/asap7/mps_top/eco/6_final.odb
part_netlist=${part_odb%.odb}.v
top_netlist=${top_odb%.odb}.v
part_checks=(CHECK_REPORTS="$out" CHECK_PART_FLOW=mps_part_compact CHECK_PART_ODB="$part_odb")
top_checks=("${part_checks[@]}" CHECK_TOP_FLOW=mps_top_compact CHECK_TOP_ODB="$top_odb"
  CHECK_TOP_ABSTRACT=build/flow/abstract_compact)

# Judge the partition first, since the top's levels check reads its run.
# The partition's own checks and the reset check read only the sources
# and the flow's databases, so they run beside it.
level_run mps_part_compact "${SIGNOFF_JOBS_PART:-10}" &
part_pid=$!
own reset_x env RESET_X_RTL=build/eco1/src/rtl RESET_X_OUT=build/reset_x_compact scripts/reset_x.sh
own scan_mps_part_compact make --no-print-directory scan-sim-mps_part \
  SCAN_SIM_PART_NETLIST="$part_netlist" SCAN_SIM_PART_OUT=build/scan-sim/mps_part_compact
own function_mps_part_compact make --no-print-directory check-function-mps_part "${part_checks[@]}" \
  FUNCTION_PART_NETLIST="$part_netlist"
own targets_mps_part_compact make --no-print-directory check-targets-mps_part "${part_checks[@]}"
own clocks_mps_part_compact make --no-print-directory clock-report-mps_part "${part_checks[@]}"
wait "$part_pid"
level_verdict mps_part_compact

# The top's run, beside its own checks
level_run mps_top_compact "${SIGNOFF_JOBS_TOP:-10}" &
top_pid=$!
own scan_mps_top_compact make --no-print-directory scan-sim-mps_top \
  SCAN_SIM_TOP_NETLIST="$top_netlist" SCAN_SIM_PART_NETLIST="$part_netlist" SCAN_SIM_TOP_OUT=build/scan-sim/mps_top_compact
own function_mps_top_compact make --no-print-directory check-function-mps_top "${top_checks[@]}" \
  FUNCTION_TOP_NETLIST="$top_netlist"
# The compact band leaves the partitions and SRAMs 75.8% of the top's core
# (run 017), so the top's limit on all placed area is 85% here, against 80%
# for 1.x. The top's cells use about a quarter of the band's rows.
own targets_mps_top_compact make --no-print-directory check-targets-mps_top "${top_checks[@]}" CHECK_UTIL_MAX_mps_top=85
own clocks_mps_top_compact make --no-print-directory clock-report-mps_top "${top_checks[@]}"
own grid_mps_top_compact make --no-print-directory check-grid GRID_REPORTS="$out" GRID_ODB="$top_odb" GRID_PART_ODB="$part_odb"
wait "$top_pid"
level_verdict mps_top_compact

# Flat timing reads the parasitics that the sign-off runs extracted, with
# scan_en timed in mode shift as both levels' sign-off reads it
own flat_timing_compact make --no-print-directory flat-sta FLAT_WORK=build/flat_compact \
  FLAT_PART=build/signoff/mps_part_compact FLAT_TOP=build/signoff/mps_top_compact \
  FLAT_BUDGETS=signoff/mps_part_compact.toml FLAT_SCAN_EN_TIMED=1

# Print one verdict line an item
echo
for line in "${verdicts[@]}"; do
  echo "VERDICT $line"
done
exit $failed
