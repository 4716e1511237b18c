#!/usr/bin/env bash
# Cleome-MPS sign-off of releases 1.0 and 1.1
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cores=${NUM_CORES:-8}
out=build/reports
verdict_width=22
source scripts/signoff_steps.sh

# Build both levels to GDS
echo "signoff: building mps_part and mps_top to GDS"
if ! make -j2 --no-print-directory NUM_CORES="$cores" mps_part-abstract mps_top-eco > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "VERDICT build FAIL (log $out/build.log)"
  exit 1
fi
verdict build "PASS"

# Judge the partition, since the top's levels check reads its run, while
# ECO 1 is made on the top. The sign-off command's results do not depend
# on its job count.
level_run mps_part "${SIGNOFF_JOBS_PART:-10}" &
part_pid=$!
echo "signoff: building ECO 1 on the top"
if make --no-print-directory NUM_CORES="$cores" mps_top-eco1 > "$out/build_eco1.log" 2>&1; then
  verdict build_eco1 "PASS"
else
  tail -n 40 "$out/build_eco1.log"
  verdict build_eco1 "FAIL  (log $out/build_eco1.log)"
fi
wait "$part_pid"
level_verdict mps_part

# The runs of the top and of its ECO, beside the own checks that read only
# the flow's databases
level_run mps_top "${SIGNOFF_JOBS_TOP:-7}" &
top_pid=$!
level_run mps_top_eco1 "${SIGNOFF_JOBS_TOP:-7}" &
eco1_pid=$!
own reset_x scripts/reset_x.sh
own scan_mps_part make --no-print-directory scan-sim-mps_part
own scan_mps_top make --no-print-directory scan-sim-mps_top
own function_mps_part make --no-print-directory check-function-mps_part
own function_mps_top make --no-print-directory check-function-mps_top
own targets_mps_part make --no-print-directory check-targets-mps_part
own targets_mps_top make --no-print-directory check-targets-mps_top
own clocks_mps_part make --no-print-directory clock-report-mps_part
own clocks_mps_top make --no-print-directory clock-report-mps_top

# The same checks on the ECO's database, with its reports apart
eco1_odb=build/flow/mps_top/results/asap7/mps_top/eco1/6_final.odb
eco1_netlist=${eco1_odb%.odb}.v
eco1_reports=build/reports/eco1
own reset_x_eco1 env RESET_X_RTL=build/eco1/src/rtl RESET_X_OUT=build/reset_x_eco1 scripts/reset_x.sh
own scan_mps_top_eco1 env SCAN_SIM_OUT=build/scan-sim/mps_top_eco1 scripts/scan_sim.sh mps_top "$eco1_netlist" \
  build/flow/mps_part/results/asap7/mps_part/eco/6_final.v
own function_mps_top_eco1 make --no-print-directory check-function-mps_top FUNCTION_TOP_NETLIST="$eco1_netlist" CHECK_REPORTS="$eco1_reports"
own targets_mps_top_eco1 make --no-print-directory check-targets-mps_top CHECK_TOP_ODB="$eco1_odb" CHECK_REPORTS="$eco1_reports"
own clocks_mps_top_eco1 make --no-print-directory clock-report-mps_top CHECK_TOP_ODB="$eco1_odb" CHECK_REPORTS="$eco1_reports"
wait "$top_pid"
level_verdict mps_top
wait "$eco1_pid"
level_verdict mps_top_eco1

# Flat timing reads the parasitics that the sign-off runs extracted. Both
# designs are timed side by side, each into its own log, with scan_en free
# in mode shift, so that its paths to every scan-enable pin are checked for
# setup and hold.
echo "signoff: running flat_timing_eco1"
make --no-print-directory flat-sta FLAT_TOP=build/signoff/mps_top_eco1 FLAT_WORK=build/flat_eco1 FLAT_SCAN_EN_TIMED=1 > "$out/flat_timing_eco1.log" 2>&1 &
flat_pid=$!
own flat_timing make --no-print-directory flat-sta FLAT_SCAN_EN_TIMED=1
wait "$flat_pid"
own_verdict flat_timing_eco1 $?

# Print one verdict line an item
echo
for line in "${verdicts[@]}"; do
  echo "VERDICT $line"
done
exit $failed
