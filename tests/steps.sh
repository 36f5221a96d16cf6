passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 30 "$log_dir/$name.log"
    fi
}

summary() {
    echo
    if [ $failed -gt 0 ]; then
        echo "failed: ${names[*]}"
    fi
    echo "$1: $passed passed, $failed failed"
    [ $failed -eq 0 ]
}
