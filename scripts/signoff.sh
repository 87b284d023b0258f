#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Full build to GDS, sign-off runs and own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p build/signoff_all

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

# Layout of both levels
# A level that does not build stops the run, since everything after it
# reads its results.
step shard_layout make shard-gds shard-views
[ -f build/ctu_shard/final.gds ] || { echo "no shard GDS, stopping"; exit 1; }
step top_layout   make top-gds
[ -f build/ctu_top/final.gds ] || { echo "no top GDS, stopping"; exit 1; }

# Sign-off command, the shard first since the top reads its verdict
step shard_signoff signoff run signoff/ctu_shard.toml
step top_signoff   signoff run signoff/ctu_top.toml

# Own checks of what the command does not measure
step scan_shard    make scan-sim-shard
step scan_top      make scan-sim-top
step scan_faults   make scan-sim-faults
step xcheck        make xcheck
step xcheck_faults make xcheck-faults
step flat_timing   make flat-timing
step clock_report  make clock-report
step targets       make check-targets

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
