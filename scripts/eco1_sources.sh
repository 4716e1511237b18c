#!/usr/bin/env bash
# ECO 1 sources
set -euo pipefail
cd "$(dirname "$0")/.."
out=${ECO1_SOURCES:-build/eco1/src}

# Copy the frozen sources of release 1.0
echo "eco1: copying rtl, tb, model and tests/cases to $out"
rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl tb model "$out/"
cp -r tests/cases "$out/tests/"
rm -rf "$out"/model/__pycache__ "$out"/model/tests/__pycache__

# Apply the patches in order, and stop on any that does not apply exactly
for patch in eco/decoder.patch eco/bench.patch; do
  [ -f "$patch" ] || { echo "eco1: FAIL: $patch is missing"; exit 1; }
  echo "eco1: applying $patch"
  patch -p1 --batch --forward --no-backup-if-mismatch -F 0 -d "$out" < "$patch"
done
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco1: FAIL: a patch left rejects"
  exit 1
fi
echo "eco1: sources ready in $out"
