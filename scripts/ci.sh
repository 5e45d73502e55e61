#!/bin/sh
# ----------------------------------------------------------------------------
# ci.sh : continuous integration steps and their count
# ----------------------------------------------------------------------------
# The testbench, mutants and coverage of both levels run beside the lane flow,
# which goes through global placement and stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply. The
# lane is then routed for the timing views on which the top is placed. The placed
# netlist is then proved equal to the RTL, the placed lane is held to the floorplan
# and scan targets, and each level's constraints go through the early sign-off on
# the placed level. The routed lane is held to release 1.2's and takes the parity
# blanking change in metal. The 1100 MHz grade goes through its lane's routing and the
# early sign-off of its lane and its placed top beside them. The six-lane derivative's
# function checks run beside them too, on the locked bench. Its directed test runs in
# both simulators, and its top is placed on the delivered lane's views and goes through
# the early sign-off. The first steps keep the design tools' names and messages to
# tools/. The bench includes the test of BIST runs stopped in their drain, whose fault
# run follows it.

cd "$(dirname "$0")/.." || exit 2
mkdir -p build/ci

passed=0
failed=0
step() {
    name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        echo "=== $name: FAIL"
    fi
}

step "tool names outside tools/" sh tools/check_tool_names.sh
step "tool names outside tools/, fault run" sh tools/check_tool_names.sh --fault

# The sign-off configurations name the changed sources, which the patch writes first.
# The derivative's copy comes first, from the empty build folder, so that its rule is
# seen to make the changed sources that it copies.
step "derivative's sources, from an empty build folder" make DERIVATIVE=buc6 buc6-sources
step "changed sources" make eco-sources

# Function checks of each level, in the background
function_checks() {
    level=$1
    signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 4 \
        --out build/ci/function_$level > build/ci/function_$level.log 2>&1
    status=$?
    tail -n 20 build/ci/function_$level.log
    grep -q '^SIGNOFF PARTIAL' build/ci/function_$level.log && [ "$status" -eq 0 ]
}
function_checks buc_lane > build/ci/function_buc_lane.out 2>&1 &
lane_pid=$!
function_checks buc > build/ci/function_buc.out 2>&1 &
top_pid=$!
function_checks buc6 > build/ci/function_buc6.out 2>&1 &
buc6_pid=$!

# The 1100 MHz grade, in the background: its lane through routing, for the timing views
# on which its top is placed, and the early sign-off of both its levels.
grade_early() {
    for target in lane lane-gds lane-views top early-lane early-top; do
        echo "=== grade: make GRADE=1100 $target"
        make GRADE=1100 $target || return 1
    done
}
grade_early > build/ci/grade_early.log 2>&1 &
grade_pid=$!

# Sign-off's bench takes no bind, so the knot store checkers run in the project's own
# bench build, in both simulators.
step "testbench with its checkers" make bench
step "BIST stop test, fault run" make bench-bist-stop-fault
step "lane through placement" make lane
step "floorplan check" make check-floorplan
step "equivalence" make equivalence
step "top synthesis" make top-synth
step "early sign-off, lane" make early-lane
# The top is placed on the lane's timing views, taken from the lane's routed database,
# and its constraints are read on the placed top.
step "lane views" make lane-views
# The routed lane is release 1.2's, and the change is made on it in metal.
step "base lane against release 1.2" make check-base-lane
step "metal-only change" make lane-gds
step "top through placement" make top
step "early sign-off, top" make early-top
step "derivative: directed test" make DERIVATIVE=buc6 bench-directed
step "derivative: top through placement" make DERIVATIVE=buc6 top
step "derivative: early sign-off, top" make DERIVATIVE=buc6 early-top

wait_step() {
    wait "$1"
    status=$?
    cat "$2"
    return $status
}
step "1100 MHz grade: lane and top through placement, early sign-off of both" wait_step $grade_pid build/ci/grade_early.log
step "function checks, lane" wait_step $lane_pid build/ci/function_buc_lane.out
step "function checks, top" wait_step $top_pid build/ci/function_buc.out
step "function checks, derivative" wait_step $buc6_pid build/ci/function_buc6.out

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
