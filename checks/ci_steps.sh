#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh
# Integration steps of the block, with a pass count
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

# Each step runs to the end and its log is kept; a failure does not stop the
# steps that do not depend on it.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-24s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        printf 'FAIL  %-24s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log_dir/$name.log"
        tail -15 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# A check that must fail on its bad input
expect_failure() {
    ! "$@"
}

# Figures that every layout gate report must hold
gate_figures=(setup_wns_ps hold_wns_ps router_violations unrouted_nets
              unplaced_instances placement_errors floating_supply)

#------------------------------------------------------------------------------
# Release 1.0 and ECO 1
#------------------------------------------------------------------------------

release_steps() {
    local threads=$1

    # Layout at full size, through detailed routing
    step layout              make final THREADS="$threads"
    step layout-gate         python3 checks/flow_gate.py build/eco/gate.rpt --config poteau_qkv \
                                 --require "${gate_figures[@]}"
    step layout-gate-fails   expect_failure python3 checks/flow_gate.py tests/cases/gate/negative_slack.rpt \
                                 --config poteau_qkv --pending tests/cases/gate/other_config.pending
    step layout-gate-stale   expect_failure python3 checks/flow_gate.py tests/cases/gate/met_slack.rpt \
                                 --config poteau_qkv --pending tests/cases/gate/stale.pending
    step early               signoff run signoff/poteau_qkv.toml --early build/place/poteau_qkv.def \
                                 --out build/signoff/ci-early -j "$threads"
    step layout-checks       make check-placed check-routed
    step layout-checks-fail  make check-bad-inputs

    # Hand-off views in a parent: placement, GDS notch and timing model
    step handoff             make handoff THREADS="$threads"
    step handoff-fails       make handoff-fails THREADS="$threads"

    # Equivalence of the final netlist with the RTL
    step equivalence         make equivalence NETLIST=build/final/poteau_qkv.v THREADS="$threads"

    # Scan and reset simulations
    step scan-shift          make scan-sim
    step scan-shift-fails    make scan-sim-faults
    step reset-known         make reset-x-sim
    step reset-known-fails   make reset-x-sim-faults

    # ECO 1: its layout through routing on release 1.0's final database
    step eco-layout          make eco1-route THREADS="$threads"
    step eco-layout-gate     python3 checks/flow_gate.py build/eco1/patch/gate.rpt --config poteau_qkv_eco1 \
                                 --require "${gate_figures[@]}"
    step eco-equivalence     make eco1-equivalence THREADS="$threads"
}

#------------------------------------------------------------------------------
# Layouts of release 1.1's sources: 1.5 GHz grade and release 1.3
#------------------------------------------------------------------------------

# Neither reads release 1.0's layout until their layout checks, which hold
# the macros to it and so run after both branches.
new_layout_steps() {
    local threads=$1

    step grade-function      signoff run signoff/poteau_qkv_1p5ghz.toml --only lock,design,bench \
                                 --out build/signoff/ci-grade-function -j "$threads"
    step grade-layout        make grade-final THREADS="$threads"
    step grade-layout-gate   python3 checks/flow_gate.py build/1p5ghz/eco/gate.rpt --config poteau_qkv_1p5ghz \
                                 --require "${gate_figures[@]}"
    step grade-early         signoff run signoff/poteau_qkv_1p5ghz.toml --early build/1p5ghz/place/poteau_qkv.def \
                                 --out build/signoff/ci-grade-early -j "$threads"
    step grade-equivalence   make grade-equivalence THREADS="$threads"

    step spares-function     signoff run signoff/poteau_qkv_spares.toml --only lock,design,bench \
                                 --out build/signoff/ci-spares-function -j "$threads"
    step spares-layout       make spares-final THREADS="$threads"
    step spares-layout-gate  python3 checks/flow_gate.py build/spares/eco/gate.rpt --config poteau_qkv_spares \
                                 --require "${gate_figures[@]}"
    step spares-early        signoff run signoff/poteau_qkv_spares.toml --early build/spares/place/poteau_qkv.def \
                                 --out build/signoff/ci-spares-early -j "$threads"
    step spares-equivalence  make spares-equivalence THREADS="$threads"

    # ECO 2: the metal-only change on release 1.3's final layout, through
    # routing, with its DEF comparison and timing gate, and the equivalence
    # of its routed netlist with the patched RTL. Its layout checks, which
    # hold the macros to release 1.0's, run after the join.
    step eco2-layout         make eco2-route THREADS="$threads"
    step eco2-layout-gate    python3 checks/flow_gate.py build/eco2/patch/gate.rpt --config poteau_qkv_eco2 \
                                 --require "${gate_figures[@]}"
    step eco2-compare-fails  make eco2-compare-fails
    step eco2-equivalence    make eco2-equivalence THREADS="$threads"
    step eco2-proof-fails    make eco2-equivalence-fails
}

#------------------------------------------------------------------------------
# Release 1.5: release 1.4's function with clock gating, laid out anew
#------------------------------------------------------------------------------

# Its layout checks hold the macros to release 1.3's and run after the join.
lowpower_steps() {
    local threads=$1

    step lp-function         signoff run signoff/poteau_qkv_lowpower.toml --only lock,design,bench \
                                 --out build/signoff/ci-lp-function -j "$threads"
    step lp-layout           make lowpower-final THREADS="$threads"
    step lp-layout-gate      python3 checks/flow_gate.py build/lowpower/eco/gate.rpt --config poteau_qkv_lowpower \
                                 --require "${gate_figures[@]}"
    step lp-early            signoff run signoff/poteau_qkv_lowpower.toml --early build/lowpower/place/poteau_qkv.def \
                                 --out build/signoff/ci-lp-early -j "$threads"
    step lp-enable-check     make lowpower-enable-check
    step lp-enable-fails     make lowpower-enable-check-fails
    step lp-gated-known      make lowpower-gated-x THREADS="$threads"
    step lp-equivalence      make lowpower-equivalence THREADS="$threads"
}

#------------------------------------------------------------------------------
# Release 1.6: release 1.5's function with the core-reset change, laid out anew
#------------------------------------------------------------------------------

# Its layout checks hold the macros to release 1.3's and run after the join.
corereset_steps() {
    local threads=$1

    step cr-function         signoff run signoff/poteau_qkv_corereset.toml --only lock,design,bench \
                                 --out build/signoff/ci-cr-function -j "$threads"
    step cr-layout           make corereset-final THREADS="$threads"
    step cr-layout-gate      python3 checks/flow_gate.py build/corereset/eco/gate.rpt --config poteau_qkv_corereset \
                                 --require "${gate_figures[@]}"
    step cr-early            signoff run signoff/poteau_qkv_corereset.toml --early build/corereset/place/poteau_qkv.def \
                                 --out build/signoff/ci-cr-early -j "$threads"
    step cr-enable-check     make corereset-enable-check
    step cr-gated-known      make corereset-gated-x THREADS="$threads"
    step cr-clock-pairs      make corereset-clock-pairs
    step cr-equivalence      make corereset-equivalence THREADS="$threads"
}

# A branch of steps in the background, its counts and failures in a file
branch() {
    local name=$1
    shift
    (
        passed=0
        failed=0
        failed_steps=()
        "$@" > "$log_dir/branch-$name.out" 2>&1
        echo "$passed $failed ${failed_steps[*]}" > "$log_dir/branch-$name.count"
    ) &
}

join_branch() {
    local name=$1
    cat "$log_dir/branch-$name.out"
    if ! read -r branch_passed branch_failed branch_steps < "$log_dir/branch-$name.count"; then
        failed=$((failed + 1))
        failed_steps+=("branch-$name")
        return
    fi
    passed=$((passed + branch_passed))
    failed=$((failed + branch_failed))
    if ((branch_failed > 0)); then
        failed_steps+=($branch_steps)
    fi
}

#------------------------------------------------------------------------------
# Steps
#------------------------------------------------------------------------------

# Model
step model-unit          make model-test
step model-cases         python3 tests/cases/generate.py --check

# Function: lock, design, testbench and mutants
step function            signoff run signoff/poteau_qkv.toml --only lock,design,bench,coverage,mutants \
                             --out build/signoff/ci-function -j "$threads"

# Patched copy of ECO 1, the sources of the other layouts, and its function
step eco-source          make eco1-src
step eco-model           bash -c 'cd build/eco1/src && python3 -m pytest -q tests/model \
                             && python3 tests/cases/generate.py --check'
step eco-function        signoff run signoff/poteau_qkv_eco1.toml --only lock,design,bench \
                             --out build/signoff/ci-eco-function -j "$threads"
step grade-source        make grade-src

# Patched copy of ECO 2 on top of ECO 1's, and its function
step eco2-source         make eco2-src
step eco2-function       signoff run signoff/poteau_qkv_eco2.toml --only lock,design,bench \
                             --out build/signoff/ci-eco2-function -j "$threads"

# Patched copies of release 1.5 on top of ECO 2's, and of release 1.6 on top
# of release 1.5's
step lp-source           make lowpower-src
step cr-source           make corereset-src

# Every configuration's views come after the patched copies that they read.
step make-order          make make-order THREADS="$threads"
step make-order-fails    make make-order-fails THREADS="$threads"

# The release's layouts and the new layouts side by side, each at the
# signed-off thread count, so that each builds the signed-off layout
rm -f "$log_dir"/branch-*.count
branch release release_steps "$threads"
branch new new_layout_steps "$threads"
branch lowpower lowpower_steps "$threads"
branch corereset corereset_steps "$threads"
wait
join_branch release
join_branch new
join_branch lowpower
join_branch corereset

# Layout checks of the new layouts, against release 1.0's macro placement
step grade-checks        make grade-layout-checks
step spares-checks       make spares-layout-checks
step spares-check-fails  make spares-check-fails
step lp-checks           make lowpower-layout-checks
step cr-checks           make corereset-layout-checks

# ECO 2's layout and spare checks on its routed layout
step eco2-checks         make eco2-layout-checks

echo
if ((failed > 0)); then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
