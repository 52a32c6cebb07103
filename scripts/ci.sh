#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  landing checks, run through make ci
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# step NAME COMMAND...: runs one check, logs it and counts the outcome
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# Function checks of both levels run beside the partition flow
function_checks="lock,design,bench,coverage,mutants"
(step port_function signoff run signoff/fcu_port.toml --only "$function_checks" -j 3 \
     --out build/ci/fcu_port_function; echo "$passed $failed" >build/ci/port_function.count) &
port_job=$!
(step top_function signoff run signoff/fcu_top.toml --only "$function_checks" -j 4 \
     --out build/ci/fcu_top_function; echo "$passed $failed" >build/ci/top_function.count) &
top_job=$!

# Partition flow through placement, its timing gates, early sign-off and floorplan rules
step port_flow make port-ci THREADS=8

# The top's early check needs the partition's views only for their ports and
# arcs, so they are written before the clock tree, not from the routed
# database. They come from the stitched database, since the top's SDC
# declares false paths through the partitions' scan inputs, which have no
# arcs before the chains are stitched.
step port_scan make port-scan THREADS=8
export PORT_VIEW_DB=3_3_scan.odb
step port_views make port-views THREADS=8

# Top synthesis against the partition's views, and its early sign-off
step top_synth make top-synth TOP_THREADS=8
step top_early make top-early

wait $port_job
wait $top_job
for job in port_function top_function; do
    if [ -f "build/ci/$job.count" ]; then
        read -r job_passed job_failed <"build/ci/$job.count"
        passed=$((passed + job_passed))
        failed=$((failed + job_failed))
    else
        failed=$((failed + 1))
        echo "FAIL  $job  (no result)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
