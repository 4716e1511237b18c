#!/usr/bin/env bash
# Cleome-MPS release run of releases 1.0 and 1.1
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cores=${NUM_CORES:-8}
run=${RELEASE_RUN:-unnamed}
out=build/reports
mkdir -p "$out"
status=0

# Build and sign off both levels from the sources
echo "release: make signoff ($cores threads a run)"
NUM_CORES="$cores" scripts/signoff_1_1.sh 2>&1 | tee "$out/release_signoff.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
if ! grep -q -E '^VERDICT build +PASS' "$out/release_signoff.log"; then
  echo "RELEASE FAIL: the build did not finish, so nothing can be released"
  exit 1
fi

# Judge the release bars of each level and of ECO 1, each in a folder of its own
verdicts=()
for level in mps_part mps_top mps_top_eco1; do
  echo "release: signoff run signoff/$level.toml --release"
  signoff run "signoff/$level.toml" --release -j "${RELEASE_JOBS:-14}" --out "build/release/$level" \
    > "$out/release_$level.log" 2>&1
  line=$(grep -E '^SIGNOFF ' "$out/release_$level.log" | tail -n 1)
  verdicts+=("$(printf '%-22s %s' "release $level" "${line:-no verdict (log $out/release_$level.log)}")")
  [[ "$line" == "SIGNOFF PASS"* ]] || status=1
done

# Write the hand-off views from the signed-off databases
echo "release: make handoff"
if make --no-print-directory handoff-1.1 HANDOFF_RUN="$run" > "$out/release_handoff.log" 2>&1; then
  verdicts+=("$(printf '%-22s %s' handoff PASS)")
else
  verdicts+=("$(printf '%-22s %s' handoff "FAIL (log $out/release_handoff.log)")")
  status=1
fi

# Print one line an item
echo
grep -E '^VERDICT ' "$out/release_signoff.log"
for line in "${verdicts[@]}"; do
  echo "RELEASE $line"
done
exit $status
