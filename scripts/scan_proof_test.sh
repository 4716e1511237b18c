#!/usr/bin/env bash
# The scan_in proof of scripts/scan_sim_tb.py on three small netlists: it
# must pass on tests/scan_proof/good.v and fail on the two bad ones.
set -uo pipefail
cd "$(dirname "$0")/.."
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${SCAN_PROOF_OUT:-build/scan-proof-test}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "SCAN PROOF TEST FAIL: no yosys on the path"; exit 1; }
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE}_RVT_TT_nldm_*.lib.gz \
  "$platform"/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 3 ] || { echo "SCAN PROOF TEST FAIL: expected 3 Liberty files"; exit 1; }
script=""
for library in $libraries; do
  script="$script read_liberty -ignore_miss_func $library;"
done
yosys -q -p "$script write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { echo "SCAN PROOF TEST FAIL: yosys could not read the Liberty files"; exit 1; }
status=0
for case in good:PASS bad_cone:FAIL bad_enable:FAIL; do
  name=${case%%:*}
  expected=${case##*:}
  mkdir -p "$out/$name"
  python3 scripts/scan_sim_tb.py --level tiny --netlist "tests/scan_proof/$name.v" --cells "$out/cells.v" \
    --lef-dir "$platform/lef" --out "$out/$name" > "$out/$name.log" 2>&1
  line=$(grep '^proof tiny:' "$out/$name.log")
  verdict=$(echo "$line" | grep -o -E '(PASS|FAIL)$')
  echo "$name: ${line:-no proof line (log $out/$name.log)}"
  grep '^trace error: scan_in proof' "$out/$name.log" || true
  if [ "$verdict" != "$expected" ]; then
    echo "$name: expected $expected"
    status=1
  fi
done
[ $status -eq 0 ] && echo "SCAN PROOF TEST PASS" || echo "SCAN PROOF TEST FAIL"
exit $status
