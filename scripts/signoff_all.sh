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
# views, then on the top beside the own checks that read only the layouts.
# A level whose build failed is not judged, so that no older database of
# it is, and the checks that read its layout are listed as not run, since
# make would otherwise build it again.
declare -a background=()
port_built=0
top_built=0
if step build_port make port-gds port-views PORT_VIEW_DB=6_final.odb; then
    port_built=1
    step_start signoff_fcu_port make signoff-port
    step_start scan_shift_fcu_port make port-scan-shift
    background+=(scan_shift_fcu_port)
fi
if [ "$port_built" -eq 1 ] && step build_top make top-gds; then
    top_built=1
fi
# The top's check 'levels' reads the partition's run, which empties its
# folder when it starts, so the top is judged once that run has ended.
# Started together, the top read an empty folder and failed 'levels'.
if [ "$port_built" -eq 1 ]; then
    step_finish signoff_fcu_port
fi
if [ "$top_built" -eq 1 ]; then
    step_start signoff_fcu_top make signoff-top
    step_start scan_shift_fcu_top make top-scan-shift
    background+=(signoff_fcu_top scan_shift_fcu_top)
    step reset_sim_final make reset-sim-final
    step slvt_share make slvt-share-final
    step top_sources make top-sources
fi
for name in "${background[@]}"; do
    step_finish "$name"
done

# The checks that read the command's extraction and reports, and the
# hand-off views
not_run() {
    for name in "$@"; do
        failed=$((failed + 1))
        echo "FAIL  $name  (not run: a level's build failed)"
    done
}
if [ "$port_built" -eq 0 ]; then
    not_run signoff_fcu_port scan_shift_fcu_port build_top
fi
if [ "$top_built" -eq 0 ]; then
    not_run signoff_fcu_top scan_shift_fcu_top reset_sim_final slvt_share top_sources
    not_run flat_timing gray_report clock_report ir_sum handoff
else
    step flat_timing make flat-timing
    step gray_report make gray-report
    step clock_report make clock-report
    step ir_sum make ir-sum
    # The top's three timing views measure their check arcs for about 16
    # minutes each, so they are written side by side.
    step handoff make -j 3 handoff
fi

echo "$passed passed, $failed failed"
grep -h "^SIGNOFF" build/signoff_all/signoff_fcu_*.log 2>/dev/null
[ "$failed" -eq 0 ]
