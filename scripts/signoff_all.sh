#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_all.sh  every level to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
passed=0
failed=0

# step NAME COMMAND...: runs one step, logs it and counts the outcome
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" >"build/signoff_all/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - started)) s), last lines of build/signoff_all/$name.log:"
        tail -n 15 "build/signoff_all/$name.log"
        return 1
    fi
}

# step_start NAME COMMAND...: runs one step in the background
declare -A step_pid step_started
step_start() {
    local name=$1
    shift
    step_started[$name]=$SECONDS
    "$@" >"build/signoff_all/$name.log" 2>&1 &
    step_pid[$name]=$!
}

# step_finish NAME: waits for a background step and counts its outcome
step_finish() {
    local name=$1
    if wait "${step_pid[$name]}"; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - step_started[$name])) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - step_started[$name])) s), last lines of build/signoff_all/$name.log:"
        tail -n 15 "build/signoff_all/$name.log"
    fi
}

# Layouts, and the command on the partition while the top is built on its
# views, then on the top beside it. A failed partition stops neither: the
# top's build then fails on its own, and both are listed.
# A level whose build failed is not judged, so that no older database of
# it is.
if step build_port make port-gds port-views PORT_VIEW_DB=6_final.odb; then
    step_start signoff_fcu_port make signoff-port
fi
if step build_top make top-gds; then
    step_start signoff_fcu_top make signoff-top
fi
for level in fcu_port fcu_top; do
    if [ -n "${step_pid[signoff_$level]:-}" ]; then
        step_finish "signoff_$level"
    else
        failed=$((failed + 1))
        echo "FAIL  signoff_$level  (not run: its build failed)"
    fi
done

# Own checks
step scan_shift_fcu_port make port-scan-shift
step scan_shift_fcu_top make top-scan-shift
step reset_sim_final make reset-sim-final
step flat_timing make flat-timing
step gray_report make gray-report
step clock_report make clock-report
step slvt_share make slvt-share-final
step ir_sum make ir-sum
step top_sources make top-sources

# Hand-off views
step handoff make handoff

echo "$passed passed, $failed failed"
grep -h "^SIGNOFF" build/signoff_all/signoff_fcu_*.log 2>/dev/null
[ "$failed" -eq 0 ]
