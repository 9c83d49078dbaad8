#!/bin/bash
# Runs each named check, logs it under build/check/, and tallies the results.
# A failing check whose key stands in signoff/pending counts as open, not failed.
# A check that printed a line starting with "ERROR: " could not run, and
# fails whether it is listed or not. A passing check may still print OPEN
# lines for items that its own script found listed; those are shown too.
set -u
cd "$(dirname "$0")/.."

log_dir=build/check
mkdir -p "$log_dir"
pending=signoff/pending
passed=0
failed=0
open=0
open_items=0
failures=()

is_pending() {
  [ -f "$pending" ] && grep -Eq "^$1([[:space:]]|$)" "$pending"
}

# Tallies one step that has ended with the given status.
tally() {
  local key=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    result=pass
    passed=$((passed + 1))
  elif is_pending "$key" && ! grep -q '^ERROR: ' "$log_dir/$key.log"; then
    result=open
    open=$((open + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$key")
  fi
  echo "--- $key: $result ($(( $(date +%s) - start )) s)"
  tail -n 5 "$log_dir/$key.log" | sed 's/^/    /'
  items=$(grep -c '^OPEN ' "$log_dir/$key.log")
  if [ "$items" -gt 0 ]; then
    open_items=$((open_items + items))
    grep '^OPEN ' "$log_dir/$key.log" | sed 's/^/    /'
  fi
}

# STEPS
# Each argument is KEY=COMMAND; the command runs in bash from the project root.
# A command that begins with "& " starts in the background and is tallied
# after the last step.
background_keys=()
background_pids=()
background_starts=()
for step in "$@"; do
  key=${step%%=*}
  command=${step#*=}
  start=$(date +%s)
  if [ "${command:0:2}" = "& " ]; then
    command=${command:2}
    echo "=== $key (background): $command"
    bash -o pipefail -c "$command" >"$log_dir/$key.log" 2>&1 &
    background_keys+=("$key")
    background_pids+=("$!")
    background_starts+=("$start")
    continue
  fi
  echo "=== $key: $command"
  bash -o pipefail -c "$command" >"$log_dir/$key.log" 2>&1
  tally "$key" $? "$start"
done

for index in "${!background_pids[@]}"; do
  wait "${background_pids[$index]}"
  tally "${background_keys[$index]}" $? "${background_starts[$index]}"
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
[ "$open" -gt 0 ] && echo "open (listed in $pending): $open"
[ "$open_items" -gt 0 ] && echo "open items inside passing checks (listed in $pending): $open_items"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
