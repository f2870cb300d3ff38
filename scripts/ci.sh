#!/usr/bin/env bash
# the project's test command: every step runs, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL (build/ci/$name.log)"
        tail -n 20 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

step lock signoff lock
step function make bench
step model-test make model-test
step fourstate make fourstate
step place make place
step check-floorplan make check-floorplan
step scan-flush make scan-flush
step early make early

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
