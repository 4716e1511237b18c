#!/usr/bin/env bash
# Prove the points that the sign-off command's rtl check leaves undecided.
#
# The check writes the miter outputs that it could not settle within its
# conflict limit to rtl/abc.rest.aig. This script runs ABC's SAT solver on
# every output of that file with a higher limit, and passes only when each
# output that is not constant is proved equal (UNSAT): a difference (SAT),
# an undecided output or a line that cannot be read fails.
#
# Usage: scripts/rtl_rest_proof.sh [AIG] [CONFLICTS]
set -uo pipefail

aig=${1:-build/signoff/mps_top/rtl/abc.rest.aig}
conflicts=${2:-2000000}

fail() {
  echo "RTL REST FAIL: $1"
  exit 1
}

command -v yosys-abc >/dev/null || fail "yosys-abc is not installed"
[ -r "$aig" ] || fail "missing $aig"

log=$(yosys-abc -c "&r $aig; &st; &ps; &sat -a -v -C $conflicts" 2>&1)
status=$?
echo "$log"
[ $status -eq 0 ] || fail "yosys-abc exited with $status"

# Calls of one kind from the solver's report, or nothing if not found
count() {
  grep -E "^$1 +calls " <<< "$log" | head -n 1 | awk '{print $3}'
}
unsat=$(count Unsat)
sat=$(count Sat)
undef=$(count Undef)
for value in "$unsat" "$sat" "$undef"; do
  case "$value" in
    ''|*[!0-9]*) fail "unread solver report: unsat '$unsat', sat '$sat', undecided '$undef'" ;;
  esac
done

summary="$unsat outputs proved equal, $sat differ, $undef undecided at $conflicts conflicts ($aig)"
if [ "$sat" -ne 0 ] || [ "$undef" -ne 0 ]; then
  fail "$summary"
fi
if [ "$unsat" -eq 0 ]; then
  fail "no output left to prove: $summary"
fi
echo "RTL REST PASS: $summary"
