#!/usr/bin/env bash
# Scan shift simulation of one level
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_sim.sh mps_part NETLIST | mps_top NETLIST PART_NETLIST"
level=${1:-}
netlist=${2:-}
part_netlist=${3:-}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${SCAN_SIM_OUT:-build/scan-sim/$level}
build_limit=${SCAN_SIM_BUILD_LIMIT:-3600}
run_limit=${SCAN_SIM_RUN_LIMIT:-1800}

fail() {
  echo "scan_sim: $*"
  echo "SCAN FAIL"
  exit 1
}

# Check the arguments and inputs
case $level in
  mps_part) [ $# -eq 2 ] || fail "$usage" ;;
  mps_top) [ $# -eq 3 ] || fail "$usage" ;;
  *) fail "$usage" ;;
esac
for file in "$netlist" ${part_netlist:+"$part_netlist"}; do
  [ -s "$file" ] || fail "no netlist $file"
done
for tool in yosys python3 verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.v "$out"/*.sv "$out"/*.vlt "$out"/*.log
start=$(date +%s)

# Build the cell models from the typical Liberty of every Vt. The clock
# gates have no function there, so they are left out and modeled by hand.
echo "scan_sim: cell models from Liberty"
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz \
  "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_*.lib 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 15 ] || fail "expected 15 Liberty files in $platform/lib/NLDM"
script=""
for library in $libraries; do
  script="$script read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "yosys could not read the Liberty files, see $out/cells.log"

# Trace the chains and write the bench
echo "scan_sim: tracing $level chains in $netlist"
python3 scripts/scan_sim_tb.py --level "$level" --netlist "$netlist" \
  ${part_netlist:+--part-netlist "$part_netlist"} \
  --cells "$out/cells.v" --lef-dir "$platform/lef" --out "$out" 2>&1 | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "could not write the bench"

# Keep the partition as one module, so that its four copies share code
cat > "$out/scan.vlt" <<EOF
\`verilator_config
no_inline -module "mps_part"
lint_off
EOF

# Compile with Verilator, two jobs and one thread
echo "scan_sim: compiling (limit $build_limit s)"
sources=("$out/cells.v" "$out/extra_models.v" "$netlist")
[ -n "$part_netlist" ] && sources+=("$part_netlist")
timeout "$build_limit" verilator --binary -j 2 --threads 1 --top-module scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH \
  --x-initial unique -CFLAGS -O1 -Mdir "$out/obj" \
  "$out/scan.vlt" "${sources[@]}" "$out/scan_tb.sv" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile ran past $build_limit s, see $out/compile.log"
[ $status -eq 0 ] || { tail -n 20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }
echo "scan_sim: compiled in $(( $(date +%s) - start )) s"

# Shift from a random start state
echo "scan_sim: simulating (limit $run_limit s)"
timeout "$run_limit" "$out/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+${SCAN_SIM_SEED:-7} \
  2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "simulation ran past $run_limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
echo "scan_sim: $level done in $(( $(date +%s) - start )) s"

# Read the verdict
if grep -q "^SCAN PASS" "$out/sim.log" && ! grep -q "FAIL" "$out/sim.log"; then
  exit 0
fi
grep -q "^SCAN FAIL" "$out/sim.log" || echo "SCAN FAIL"
exit 1
