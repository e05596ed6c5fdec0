#!/usr/bin/env bash
# CI steps in order; each failure is counted and the run goes on
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -40 "$log" | sed 's/^/      /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
    grep -E '^(PASS|FAIL|OPEN|SIGNOFF|note:)' "$log" | head -40 | sed 's/^/      /' || true
}

# Reference model and own checks' self-tests
step model_self_test python3 model/bvh_reference.py --self-test

# Function: lock, design, bench and mutants at each level
step function_partition signoff run signoff/bvh_partition.toml -j 8 --only lock,design,bench,mutants --out $out/signoff_partition
step function_top signoff run signoff/bvh_top.toml -j 8 --only lock,design,bench,mutants --out $out/signoff_top

# Partition flow through global placement, with its own checks
step partition_flow make partition-ci
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-bad

# Early sign-off on each level
step early_partition signoff run signoff/bvh_partition.toml -j 8 --early build/bvh_partition/ci/3_place_gp.odb --out $out/early_partition
step early_top signoff run signoff/bvh_top.toml -j 8 --early build/bvh_top/ci/synth.v --out $out/early_top

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
((failed == 0))
