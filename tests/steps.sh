#!/usr/bin/env bash
# Runs make targets in lanes side by side, keeps each log, and prints a pass and fail count.
set -u
log_dir=${STEPS_LOG_DIR:-build/ci}
rm -rf "$log_dir"
mkdir -p "$log_dir"

run_lane() {
  local lane=$1
  shift
  for target in "$@"; do
    local start=$(date +%s)
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
      echo "PASS $target $(( $(date +%s) - start )) s" >> "$log_dir/lane$lane.txt"
    else
      echo "FAIL $target $(( $(date +%s) - start )) s" >> "$log_dir/lane$lane.txt"
    fi
  done
}

lane=0
for targets in "$@"; do
  run_lane $lane $targets &
  lane=$((lane + 1))
done
wait

passed=0
failed=0
for file in "$log_dir"/lane*.txt; do
  while read -r result target seconds unit; do
    echo "$result $target ($seconds s, log $log_dir/$target.log)"
    if [ "$result" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
    fi
  done < "$file"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
