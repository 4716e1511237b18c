# Steps shared by the sign-off scripts

# The caller sets out (reports folder) and verdict_width
mkdir -p "$out"
verdicts=()
failed=0

# Keep one verdict line for an item
verdict() {
  verdicts+=("$(printf "%-${verdict_width}s %s" "$1" "$2")")
  case "$2" in
    PASS*|OPEN*) ;;
    *) failed=1 ;;
  esac
}

# Run an own check and take its last PASS or FAIL line
own() {
  local name=$1
  shift
  echo "signoff: running $name"
  "$@" > "$out/$name.log" 2>&1
  own_verdict "$name" $?
}

# Take the verdict of an own check from its exit status and log: its
# first FAIL line if it has one, else its last PASS line
own_verdict() {
  local name=$1 status=$2
  local line
  line=$(grep -E 'FAIL' "$out/$name.log" | head -n 1)
  [ -n "$line" ] || line=$(grep -E 'PASS' "$out/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ -n "$line" ] && ! grep -q FAIL <<< "$line"; then
    verdict "$name" "PASS  $line"
  else
    verdict "$name" "FAIL  ${line:-no verdict} (exit $status, log $out/$name.log)"
  fi
}

# Run the sign-off command on one level, on a given number of jobs
level_run() {
  local name=$1 jobs=$2
  echo "signoff: running signoff on $name (-j $jobs)"
  signoff run "signoff/$name.toml" -j "$jobs" ${SIGNOFF_RECORD:+--record} > "$out/signoff_$name.log" 2>&1
}

# Take the verdict line of a level's run
level_verdict() {
  local name=$1
  local line
  line=$(grep -E '^SIGNOFF ' "$out/signoff_$name.log" | tail -n 1)
  case "$line" in
    "SIGNOFF PASS"*) verdict "signoff $name" "PASS" ;;
    "SIGNOFF OPEN"*) verdict "signoff $name" "OPEN  (every miss is in signoff/pending)" ;;
    *) verdict "signoff $name" "FAIL  ${line:-no verdict} (log $out/signoff_$name.log)" ;;
  esac
}
