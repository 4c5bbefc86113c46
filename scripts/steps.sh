# ============================================================================
# steps.sh : logged steps and their summary, for test.sh and signoff_all.sh
# ============================================================================

# Each step writes its log and exit code under $logs; later steps run even
# when one fails.
step() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
}

# One line a step, the given number of log lines under each failure, and a
# last line "LABEL: N passed, N failed"; returns 1 on any failure.
summarize() {
    local label=$1 tail_lines=$2 passed=0 failed=0 rc name
    for rc in "$logs"/*.rc; do
        name=$(basename "$rc" .rc)
        if [ "$(cat "$rc")" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS  $name"
        else
            failed=$((failed + 1))
            echo "FAIL  $name (see $logs/$name.log)"
            tail -n "$tail_lines" "$logs/$name.log" | sed 's/^/      /'
        fi
        grep -h -E '^SIGNOFF ' "$logs/$name.log" | tail -n 1 | sed 's/^/      /'
    done
    echo "$label: $passed passed, $failed failed"
    [ "$failed" = 0 ]
}
