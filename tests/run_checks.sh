#!/usr/bin/env bash
# Run the check steps in lanes side by side
#
# Usage: run_checks.sh LOG_DIR "LANE: STEP STEP ..." ...; CHECK_MAKE_ARGS goes on every make command line
# Steps of a lane run one after another and every step runs whatever the others give. Each lane has its own
# log, and the summary counts the steps.
set -u
log_dir=$1
shift
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.result

run_lane() {
    local lane=$1
    shift
    local step start status
    for step in "$@"; do
        start=$(date +%s)
        echo "check: $step" >> "$log_dir/$lane.log"
        make --no-print-directory "$step" ${CHECK_MAKE_ARGS:-} >> "$log_dir/$lane.log" 2>&1
        status=$?
        if [ $status -eq 0 ]; then
            echo "$step passed $(( $(date +%s) - start ))" >> "$log_dir/$lane.result"
        else
            echo "$step FAILED $(( $(date +%s) - start ))" >> "$log_dir/$lane.result"
        fi
        echo "check: $step $(tail -n 1 "$log_dir/$lane.result" | cut -d' ' -f2) in $(( $(date +%s) - start )) s" | tee -a "$log_dir/$lane.log"
    done
}

start=$(date +%s)
for spec in "$@"; do
    lane=${spec%%:*}
    read -r -a steps <<< "${spec#*:}"
    echo "check: lane $lane, ${#steps[@]} steps: ${steps[*]}"
    run_lane "$lane" "${steps[@]}" &
done
wait

# Every step of every lane must have a result line
expected=0
for spec in "$@"; do
    read -r -a steps <<< "${spec#*:}"
    expected=$(( expected + ${#steps[@]} ))
done
passed=$(cat "$log_dir"/*.result 2>/dev/null | awk '$2 == "passed"' | wc -l)
failed=$(cat "$log_dir"/*.result 2>/dev/null | awk '$2 == "FAILED" { print $1 }')
counted=$(cat "$log_dir"/*.result 2>/dev/null | wc -l)
[ -z "$failed" ] || echo "check: failed steps: $(echo $failed)"
if [ "$counted" -ne "$expected" ]; then echo "check: $counted of $expected steps have a result"; fi
echo "check: lanes done in $(( $(date +%s) - start )) s"
echo "$passed passed, $(( expected - passed )) failed"
[ "$passed" -eq "$expected" ]
