#!/usr/bin/env bash
# Four-state reset simulation of mps_top in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${RESET_X_RTL:-rtl}
out=${RESET_X_OUT:-build/reset_x}
mkdir -p "$out"

# Compile the RTL with the macro and cell models
echo "reset_x: compiling $rtl"
files=$(ls "$rtl"/*.sv | grep -v mps_pkg.sv)
iverilog -g2012 -o "$out/sim" -s reset_x_tb "$rtl/mps_pkg.sv" $files tb/models/*.sv tests/reset_x/reset_x_tb.sv

# Run and read the verdict line
echo "reset_x: simulating"
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
if grep -q "^RESET_X PASS" "$out/sim.log" && ! grep -q "^RESET_X FAIL\|^ERROR" "$out/sim.log"; then
  echo "reset_x: pass"
else
  echo "reset_x: fail"
  exit 1
fi
