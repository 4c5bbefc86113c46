# ============================================================================
# steps.sh : logged steps and their summary, for test.sh and signoff_all.sh
# ============================================================================

# Each step writes its log, its exit code and its start and end times under
# $logs; later steps run even when one fails.
step() {
    local name=$1
    shift
    date +%s > "$logs/$name.time"
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
    date +%s >> "$logs/$name.time"
}

# One line a step with its start, counted from the first step, and its wall
# time, the given number of log lines under each failure, and a last line
# "LABEL: N passed, N failed"; returns 1 on any failure.
summarize() {
    local label=$1 tail_lines=$2 passed=0 failed=0 rc name first start end times
    first=$(cat "$logs"/*.time | sort -n | head -n 1)
    for rc in "$logs"/*.rc; do
        name=$(basename "$rc" .rc)
        read -r start end < <(paste -s -d ' ' "$logs/$name.time")
        times=$(printf 'start %5d s  wall %5d s' $((start - first)) $((end - start)))
        if [ "$(cat "$rc")" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS  $(printf '%-16s' "$name") $times"
        else
            failed=$((failed + 1))
            echo "FAIL  $(printf '%-16s' "$name") $times  (see $logs/$name.log)"
            tail -n "$tail_lines" "$logs/$name.log" | sed 's/^/      /'
        fi
        grep -h -E '^SIGNOFF ' "$logs/$name.log" | tail -n 1 | sed 's/^/      /'
    done
    echo "$label: $passed passed, $failed failed"
    [ "$failed" = 0 ]
}
