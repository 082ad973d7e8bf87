# steps of a long check: each runs to the end with its log in $step_logs, the summary counts them, and
# any failure fails the whole run
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$step_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "$step_logs/$name.log" | sed 's/^/    /'
  fi
}

# a step in the background, beside the next ones; collect waits for each and counts it
background_jobs=()
background() {
  local name=$1
  shift
  (step "$name" "$@" > "$step_logs/$name.result") &
  background_jobs+=("$!:$name")
}

collect() {
  local job name
  for job in "${background_jobs[@]}"; do
    wait "${job%%:*}"
    name=${job#*:}
    cat "$step_logs/$name.result"
    if grep -q "^PASS $name " "$step_logs/$name.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  background_jobs=()
}

summary() {
  if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# a lane: a shell function whose steps run in order, beside other lanes; collect_lanes waits for each
# and counts its steps
lane_jobs=()
lane() {
  local name=$1
  shift
  ("$@" > "$step_logs/$name.lane" 2>&1) &
  lane_jobs+=("$!:$name")
}

collect_lanes() {
  local job name line
  for job in "${lane_jobs[@]}"; do
    wait "${job%%:*}"
    name=${job#*:}
    echo "lane $name"
    cat "$step_logs/$name.lane"
    while IFS= read -r line; do
      case $line in
        "PASS "*) passed=$((passed + 1)) ;;
        "FAIL "*)
          failed=$((failed + 1))
          line=${line#FAIL }
          failures+=("${line%% *}")
          ;;
      esac
    done < "$step_logs/$name.lane"
  done
  lane_jobs=()
}
