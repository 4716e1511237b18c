#!/usr/bin/env bash
# Cleome-MPS hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=$HANDOFF_OUT
logs=$out/logs
threads=$HANDOFF_THREADS
slots=$HANDOFF_JOBS
corners=($HANDOFF_CORNERS)
flat_corners=($HANDOFF_FLAT_CORNERS)
levels=(mps_part mps_top)
declare -A odb=([mps_part]=$HANDOFF_PART_ODB [mps_top]=$HANDOFF_TOP_ODB)
declare -A gds=([mps_part]=$HANDOFF_PART_GDS [mps_top]=$HANDOFF_TOP_GDS)
declare -A sdc=([mps_part]=$HANDOFF_PART_SDC [mps_top]=$HANDOFF_TOP_SDC)
declare -A signoff=([mps_part]=$HANDOFF_PART_SIGNOFF [mps_top]=$HANDOFF_TOP_SIGNOFF)
declare -A config=([mps_part]=$HANDOFF_PART_CONFIG [mps_top]=$HANDOFF_TOP_CONFIG)
declare -A role=([SS]=slow [TT]=typical [FF]=fast)
abstract=$HANDOFF_ABSTRACT
sdc_procs=$HANDOFF_SDC_PROCS

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

echo "handoff: run $HANDOFF_RUN into $out"

# Remove the manifest first, so that only a hand-off that passed has one
rm -f "$out/MANIFEST.txt" "$out/MANIFEST.txt.new"

# Check every input before any view is written
missing=0
need() {
  if [ ! -s "$2" ]; then
    echo "HANDOFF FAIL: missing $1 $2"
    missing=1
  fi
}
for level in "${levels[@]}"; do
  need database "${odb[$level]}"
  need layout "${gds[$level]}"
done
for level in "${levels[@]}"; do
  need report "${signoff[$level]}/report.json"
  for corner in "${corners[@]}"; do
    need extraction "${signoff[$level]}/parasitics/$corner.spef"
  done
done
need "partition view" "$abstract/mps_part.lef"
for name in slow typical fast; do
  need "partition view" "$abstract/mps_part_$name.lib"
done
need constraints "${sdc[mps_part]}"
need constraints "${sdc[mps_top]}"
need constraints "$sdc_procs"
need "flow settings" "${config[mps_part]}"
need "flow settings" "${config[mps_top]}"
[ $missing -eq 0 ] || exit 1

# Refuse an extraction corner that the views would leave out
for level in "${levels[@]}"; do
  for spef in "${signoff[$level]}"/parasitics/*.spef; do
    corner=$(basename "$spef" .spef)
    [[ " ${corners[*]} " == *" $corner "* ]] || fail "sign-off extracted $level at $corner, which HANDOFF_CORNERS leaves out"
  done
done

# Hash the inputs once, for the sign-off comparison and the manifest
declare -A sha
inputs=()
for level in "${levels[@]}"; do
  inputs+=("${odb[$level]}" "${gds[$level]}" "${sdc[$level]}" "${signoff[$level]}/report.json")
  for corner in "${corners[@]}"; do
    inputs+=("${signoff[$level]}/parasitics/$corner.spef")
  done
done
inputs+=("$abstract/mps_part.lef" "$abstract"/mps_part_{slow,typical,fast}.lib "$sdc_procs")
echo "handoff: hashing ${#inputs[@]} inputs"
while read -r hash path; do
  sha[$path]=$hash
done < <(sha256sum "${inputs[@]}")

# Take only what sign-off judged, by name and hash in its report
judged() {
  local report=$1 path=$2 listing
  listing=$(python3 -c 'import json, sys; print("\n".join(f"{k} {v}" for k, v in json.load(open(sys.argv[1]))["inputs"].items()))' "$report") \
    || fail "cannot read the inputs of $report"
  grep -q -E "(^|/)$(basename "$path") ${sha[$path]}\$" <<< "$listing" \
    || fail "$path is not what sign-off judged in $report (sha256 ${sha[$path]:0:16}...)"
}
for level in "${levels[@]}"; do
  for path in "${odb[$level]}" "${gds[$level]}" "${sdc[$level]}"; do
    judged "${signoff[$level]}/report.json" "$path"
  done
done
for path in "$abstract/mps_part.lef" "$abstract"/mps_part_{slow,typical,fast}.lib "${gds[mps_part]}"; do
  judged "${signoff[mps_top]}/report.json" "$path"
done
declare -A verdict
for level in "${levels[@]}"; do
  verdict[$level]=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("SIGNOFF", r["verdict"], "(signoff " + r["version"] + ")")' "${signoff[$level]}/report.json") \
    || fail "cannot read the verdict of ${signoff[$level]}/report.json"
  echo "handoff: $level ${verdict[$level]}, its databases and constraints are the ones judged"
done

# Start from an empty set of views, so that no earlier view stays behind
rm -rf "$out"/{gds,netlist,spef,sdc,lef,lib,logs}
mkdir -p "$out"/{gds,netlist,spef,sdc,lef,lib} "$logs" || fail "cannot make $out"

# Read the libraries of each level as its flow sets them. The top's
# libraries take the partition views that it was signed off on.
abstract_dir=$(realpath "$abstract")
for level in "${levels[@]}"; do
  settings=$(MAKEFLAGS= make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/${config[$level]}" \
    PART_ABSTRACT_DIR="$abstract_dir" print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES \
    print-ADDITIONAL_LIBS print-PLATFORM_DIR | sed -n "s/^\([A-Z_]*\): \(.*\)\$/${level}_\1='\2'/p")
  eval "$settings"
done
declare -A libs
for level in "${levels[@]}"; do
  eval "libs[$level,SS]=\$${level}_SLOW_LIB_FILES"
  eval "libs[$level,FF]=\$${level}_FAST_LIB_FILES"
  eval "libs[$level,TT]=\"\$${level}_TC_NLDM_LIB_FILES \$${level}_ADDITIONAL_LIBS\""
done

# The top's additional libraries carry the partition's slow view
libs[mps_top,TT]=${libs[mps_top,TT]//mps_part_slow.lib/mps_part_typical.lib}
for corner in SS TT FF; do
  [[ "${libs[mps_top,$corner]}" == *"$abstract_dir/mps_part_${role[$corner]}.lib"* ]] \
    || fail "the top's $corner libraries lack $abstract_dir/mps_part_${role[$corner]}.lib"
done

# Sign-off also reads the partition's banks at the top, where the
# constraints derate them for flat timing
banks=${mps_part_PLATFORM_DIR}/lib/NLDM/fakeram7_256x32.lib

# Run the sessions side by side, a few at a time
declare -A job_of job_outputs
failures=()
running=()
stop_all() {
  for pid in "${running[@]}"; do
    kill "$pid" 2>/dev/null
  done
}
trap 'stop_all; exit 1' INT TERM

finish_one() {
  local pid status name
  wait -n -p pid "${running[@]}"
  status=$?
  name=${job_of[$pid]}
  running=($(for other in "${running[@]}"; do [ "$other" = "$pid" ] || echo "$other"; done))
  if [ $status -ne 0 ] || ! grep -q '^HANDOFF DONE' "$logs/$name.log"; then
    failures+=("$name (exit $status, log $logs/$name.log)")
    return
  fi
  for output in ${job_outputs[$name]}; do
    if [ ! -s "$output" ]; then
      failures+=("$name wrote no $output (log $logs/$name.log)")
    fi
  done
  echo "handoff: $name done"
}

start() {
  local name=$1 outputs=$2
  shift 2
  while [ ${#running[@]} -ge "$slots" ]; do
    finish_one
  done
  if [ ${#failures[@]} -gt 0 ]; then
    return
  fi
  echo "handoff: $name"
  "$@" > "$logs/$name.log" 2>&1 &
  job_of[$!]=$name
  job_outputs[$name]=$outputs
  running+=($!)
}

# Arguments: script, then its settings
openroad_run() {
  env "${@:2}" openroad -no_init -no_splash -exit -threads "$threads" "$1"
}

# Take a kit library as sign-off amended it, where it did. Its copies of
# the sequential libraries leave out the clock gate's when condition, which
# stops the clock at a gate whose SE is held at 1 in mode shift.
amended() {
  local level=$1 file
  shift
  for file in "$@"; do
    if [ -s "${signoff[$level]}/liberty$file" ]; then
      echo "${signoff[$level]}/liberty$file"
    else
      echo "$file"
    fi
  done
}

# Constraints of each mode as sign-off reads them, at every sign-off corner.
# Where the release times scan_en in mode shift, its shift constraints are
# read with SCAN_EN_TIMED=1, as its sign-off configurations give them.
declare -A mode_settings=([func]="" [shift]="")
[ "${HANDOFF_SCAN_EN_TIMED:-0}" = 1 ] && mode_settings[shift]="SCAN_EN_TIMED=1"
[ -n "${HANDOFF_PART_OUTPUT_MIN:-}" ] || fail "HANDOFF_PART_OUTPUT_MIN is not set"
[ -n "${HANDOFF_PART_OUTPUT_LOAD:-}" ] || fail "HANDOFF_PART_OUTPUT_LOAD is not set"
declare -A level_settings=([mps_part]="PART_OUTPUT_MIN=$HANDOFF_PART_OUTPUT_MIN PART_OUTPUT_LOAD=$HANDOFF_PART_OUTPUT_LOAD" [mps_top]="")
for level in mps_part mps_top; do
  corner_settings=()
  for corner in "${corners[@]}"; do
    corner_libs=$(amended $level ${libs[$level,$corner]} $([ $level = mps_top ] && echo "$banks"))
    echo "handoff: $level at $corner reads $(grep -c "^${signoff[$level]}/liberty/" <<< "$corner_libs") libraries as sign-off amended them"
    corner_settings+=("HANDOFF_LIBS_$corner=$(echo $corner_libs)" "HANDOFF_SPEF_$corner=${signoff[$level]}/parasitics/$corner.spef")
  done
  for mode in func shift; do
    view=$out/sdc/$level.$mode.sdc
    start sdc_${level}_$mode "$view" openroad_run scripts/handoff_sdc.tcl HANDOFF_ODB="${odb[$level]}" HANDOFF_SDC="${sdc[$level]}" \
      HANDOFF_CORNERS="${corners[*]}" "${corner_settings[@]}" HANDOFF_OUTPUT="$view" \
      SIGNOFF_MODE=$mode SCAN_EN_FREE=0 FLOW_PORT_HOLD_MARGIN= ${mode_settings[$mode]} ${level_settings[$level]}
  done
done

# Timing views of the top, one session a corner, in mode func with scan_en
# free as for the partition's views
for corner in SS TT FF; do
  view=$out/lib/mps_top_${role[$corner]}.lib
  start liberty_mps_top_${role[$corner]} "$view" openroad_run scripts/handoff_liberty.tcl HANDOFF_ODB="${odb[mps_top]}" HANDOFF_SDC="${sdc[mps_top]}" \
    HANDOFF_LIBS="${libs[mps_top,$corner]}" HANDOFF_SPEF="${signoff[mps_top]}/parasitics/$corner.spef" \
    HANDOFF_LIBRARY=mps_top_${role[$corner]} HANDOFF_OUTPUT="$view" \
    SIGNOFF_MODE=func SCAN_EN_FREE=1 FLOW_PORT_HOLD_MARGIN=
done

# Netlists of both levels and the top's abstract
for level in "${levels[@]}"; do
  physical=$out/netlist/$level.with_physical.pg.v
  logic=$out/netlist/$level.without_physical.v
  lef=""
  [ $level = mps_top ] && lef=$out/lef/mps_top.lef
  start netlist_$level "$physical $logic $lef" openroad_run scripts/handoff_netlist.tcl HANDOFF_ODB="${odb[$level]}" \
    HANDOFF_NETLIST_PHYSICAL="$physical" HANDOFF_NETLIST_LOGIC="$logic" HANDOFF_LEF="$lef"
done

# Layout of both levels, the top with the partition in its instances
start gds "$out/gds/mps_top.gds" "$PYTHON_EXE" scripts/handoff_gds.py "${gds[mps_part]}" "${gds[mps_top]}" "$out/gds/mps_top.gds"

# Copy the views that the flow and sign-off wrote while the sessions run
echo "handoff: copying the partition's GDS, abstract and timing views, and the extractions"
cp "${gds[mps_part]}" "$out/gds/mps_part.gds" || failures+=("copy of ${gds[mps_part]}")
cp "$abstract/mps_part.lef" "$out/lef/mps_part.lef" || failures+=("copy of $abstract/mps_part.lef")
for name in slow typical fast; do
  cp "$abstract/mps_part_$name.lib" "$out/lib/mps_part_$name.lib" || failures+=("copy of $abstract/mps_part_$name.lib")
done
for level in "${levels[@]}"; do
  for corner in "${corners[@]}"; do
    cp "${signoff[$level]}/parasitics/$corner.spef" "$out/spef/$level.$corner.spef" || failures+=("copy of $level $corner extraction")
  done
done

while [ ${#running[@]} -gt 0 ]; do
  finish_one
done
[ ${#failures[@]} -eq 0 ] || fail "${failures[*]}"

# Compare the clock-to-output of the slow and fast views of each level
for level in "${levels[@]}"; do
  start liberty_check_$level "" openroad_run scripts/handoff_liberty_check.tcl \
    HANDOFF_SLOW="$out/lib/${level}_slow.lib" HANDOFF_FAST="$out/lib/${level}_fast.lib"
done
while [ ${#running[@]} -gt 0 ]; do
  finish_one
done
[ ${#failures[@]} -eq 0 ] || fail "${failures[*]}"
grep -h -E '^handoff: (clock-to-output|clock tree paths)' "$logs"/liberty_check_*.log

# Give each partition copy the partition's extraction under its instance
# path, as the flat timing reads it
instances=($(grep -o -E '^\s*mps_part\s+\S+' "$out/netlist/mps_top.without_physical.v" | awk '{ print $2 }'))
placed=$(sed -n 's/.* holds mps_part at \([0-9]*\) instances.*/\1/p' "$logs/gds.log" | tail -n 1)
[ ${#instances[@]} -gt 0 ] || fail "$out/netlist/mps_top.without_physical.v holds no mps_part instance"
[ ${#instances[@]} -eq "${placed:-0}" ] || fail "the top netlist holds ${#instances[@]} partitions and the top GDS ${placed:-none}"
for instance in "${instances[@]}"; do
  for corner in "${flat_corners[@]}"; do
    copy=$out/spef/mps_top.$instance.$corner.spef
    ln -f "$out/spef/mps_part.$corner.spef" "$copy" 2>/dev/null || cp "$out/spef/mps_part.$corner.spef" "$copy" \
      || fail "cannot write $copy"
  done
done

# Name the source of each view
declare -A origin
for level in "${levels[@]}"; do
  origin[netlist/$level.with_physical.pg.v]="${odb[$level]}"
  origin[netlist/$level.without_physical.v]="${odb[$level]}"
  for corner in "${corners[@]}"; do
    origin[spef/$level.$corner.spef]="${signoff[$level]}/parasitics/$corner.spef"
  done
  for mode in func shift; do
    origin[sdc/$level.$mode.sdc]="${odb[$level]} ${sdc[$level]} SIGNOFF_MODE=$mode${mode_settings[$mode]:+ ${mode_settings[$mode]}}${level_settings[$level]:+ ${level_settings[$level]}}, corners ${corners[*]}"
  done
done
origin[gds/mps_part.gds]=${gds[mps_part]}
origin[gds/mps_top.gds]="$(tail -n 1 "$logs/gds.log" | grep -q merged && echo "${gds[mps_top]} merged with ${gds[mps_part]}" || echo "${gds[mps_top]}")"
origin[lef/mps_part.lef]=$abstract/mps_part.lef
origin[lef/mps_top.lef]=${odb[mps_top]}
for corner in SS TT FF; do
  name=${role[$corner]}
  origin[lib/mps_part_$name.lib]=$abstract/mps_part_$name.lib
  origin[lib/mps_top_$name.lib]="${odb[mps_top]} ${signoff[mps_top]}/parasitics/$corner.spef $abstract/mps_part_$name.lib"
done
for instance in "${instances[@]}"; do
  for corner in "${flat_corners[@]}"; do
    origin[spef/mps_top.$instance.$corner.spef]="${signoff[mps_part]}/parasitics/$corner.spef, read into mps_top/$instance (read_spef -path $instance)"
  done
done

views=($(cd "$out" && find gds netlist spef sdc lef lib -type f | sort))
for view in "${views[@]}"; do
  [ -n "${origin[$view]:-}" ] || fail "$view has no named source"
done
[ ${#views[@]} -eq ${#origin[@]} ] || fail "${#views[@]} views written for ${#origin[@]} named ones"

# Write the manifest last, under a new name until it is whole
commit=$(git rev-parse HEAD 2>/dev/null) || commit=unknown
changed=$(git status --porcelain 2>/dev/null | wc -l)
state="clean"
[ "$changed" -eq 0 ] || state="dirty, $changed paths differ from the commit (git status --porcelain)"
manifest=$out/MANIFEST.txt
{
  echo "# Cleome-MPS hand-off views"
  echo "release	$HANDOFF_RELEASE"
  echo "run	$HANDOFF_RUN"
  echo "commit	$commit ($state)"
  echo "written	$(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "units	ps and fF in SDC and Liberty, as in the ASAP7 libraries"
  for level in "${levels[@]}"; do
    echo "signoff	$level	${verdict[$level]}	${signoff[$level]}/report.json"
  done
  echo
  echo "# input	bytes	sha256"
  for path in "${inputs[@]}"; do
    echo "input	$path	$(stat -c %s "$path")	${sha[$path]}"
  done
  echo
  echo "# view	bytes	sha256	made from"
  for view in "${views[@]}"; do
    echo "view	$view	$(stat -c %s "$out/$view")	$(sha256sum "$out/$view" | cut -d' ' -f1)	${origin[$view]}"
  done
  echo
  echo "# end: ${#views[@]} views"
} > "$manifest.new" || fail "cannot write $manifest"
mv "$manifest.new" "$manifest" || fail "cannot write $manifest"
echo "HANDOFF PASS: ${#views[@]} views in $out, listed in $manifest"
