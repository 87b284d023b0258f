#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export TMPDIR=/tmp
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Model and function
step model_tests     python3 -m pytest -q model
step shard_function  signoff run signoff/ctu_shard.toml --only lock,design,bench,mutants,coverage --out build/ci/ctu_shard.function
step top_function    signoff run signoff/ctu_top.toml --only lock,design,bench,mutants,coverage --out build/ci/ctu_top.function

# Four-state reset simulation, and its run without reset
step xcheck          make xcheck
step xcheck_faults   make xcheck-faults
step targets_faults  make check-targets-faults

# Shard flow through placement, with its own stage checks
step shard_place     make shard-place
step shard_floorplan make shard-check
step check_faults    make shard-check-faults
step shard_early     signoff run signoff/ctu_shard.toml --early build/ctu_shard/place.odb --out build/ci/ctu_shard.early

# Top synthesis against the placed shard's views
step top_synth       make shard-views top-synth VIEW_STAGE=place
step top_early       signoff run signoff/ctu_top.toml --early build/ctu_top/synth.v --out build/ci/ctu_top.early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
