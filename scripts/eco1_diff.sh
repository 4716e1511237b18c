#!/usr/bin/env bash
# ECO 1 register difference
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
patched=${ECO1_SOURCES:-build/eco1/src}/rtl
out=${ECO1_DIFF:-build/eco1/diff.txt}
work=$(dirname "$out")/diff
mkdir -p "$work"
: > "$out.new"

# List the RTL files that the patches change
changed_files=()
for file in rtl/*.sv; do
  [ -f "$patched/$(basename "$file")" ] || { echo "ECO1 DIFF FAIL: $patched/$(basename "$file") is missing"; exit 1; }
  cmp -s "$file" "$patched/$(basename "$file")" || changed_files+=("$(basename "$file")")
done
for file in "$patched"/*.sv; do
  [ -f "rtl/$(basename "$file")" ] || { echo "ECO1 DIFF FAIL: the patches add $(basename "$file"), which this comparison does not cover"; exit 1; }
done
if [ ${#changed_files[@]} -eq 0 ]; then
  echo "ECO1 DIFF FAIL: the patches change no RTL file"
  exit 1
fi

# Compare each changed module's signals, register outputs included, by SAT
# with the registers cut. An unproven register output is a changed next state.
for file in "${changed_files[@]}"; do
  module=${file%.sv}
  echo "eco1: comparing $module of release 1.0 and of the patched RTL"
  cat > "$work/$module.ys" <<SCRIPT
read_slang rtl/mps_pkg.sv rtl/$file --top $module --ignore-assertions
proc; flatten; opt_clean
tee -q -o $work/$module.registers select -list t:\$dff %x:+[Q] w:* %i
rename $module gold
design -stash gold
read_slang $patched/mps_pkg.sv $patched/$file --top $module --ignore-assertions
proc; flatten; opt_clean
rename $module gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
equiv_status
SCRIPT
  if ! yosys -q -l "$work/$module.log" -s "$work/$module.ys" > /dev/null 2>&1; then
    echo "ECO1 DIFF FAIL: yosys stopped on $module, see $work/$module.log"
    exit 1
  fi
  if ! grep -q "Found a total of" "$work/$module.log" && ! grep -q "Equivalence successfully proven" "$work/$module.log"; then
    echo "ECO1 DIFF FAIL: no equiv_status result for $module, see $work/$module.log"
    exit 1
  fi
  signals=$(grep -F 'Unproven $equiv' "$work/$module.log" | awk '{print $4}' | sed -e 's/^\\//' -e 's/_gold$//' | sort -u)
  for name in $signals; do
    if grep -q -x "$module/$name" "$work/$module.registers"; then
      echo "changed register $name" >> "$out.new"
      echo "eco1: $module: next state of register $name changes"
    else
      echo "changed signal $name" >> "$out.new"
      echo "eco1: $module: signal $name changes"
    fi
  done
done
mv "$out.new" "$out"
echo "ECO1 DIFF PASS: $(grep -c . "$out") changed signals in ${changed_files[*]}"
