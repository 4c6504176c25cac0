#!/usr/bin/env bash
# runs every CI step, keeps going after a failure, and ends with the counts
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# verdict line of a signoff run: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    signoff run "$@"
}

step model python3 -m pytest -q -p no:cacheprovider model
step function-badajoz signoff_step signoff/badajoz.toml --only lock,design,bench,coverage,mutants -j 8
step faults-badajoz signoff_step signoff/badajoz.toml --only faults -j 8 --out build/signoff/badajoz_faults
step function-sdi_link signoff_step signoff/sdi_link.toml --only lock,design,bench,coverage -j 8
step partition-place make ci-place
step floorplan-check make check-floorplan FLOORPLAN_LEVELS=sdi_link
step async-pins-synth make async-pins ASYNC_PINS_NETLIST=build/flow/sdi_link/synth.v
step async-pins-bad-input make async-pins-bad
step reset-reach-synth make build/flow/badajoz/synth.v build/flow/sdi_link/synth.v reset-reach RESET_REACH_STAGE=synth
step reset-reach-bad-input make reset-reach-bad
step check-bad-inputs make test-checks
step floorplan-top-bad-inputs make test-floorplan-top
step xcheck make xcheck
step xcheck-bad-input make xcheck-bad
step clock-gating make clock-gating
step clock-gating-bad-inputs make clock-gating-bad
step reset-known make reset-known
step reset-known-bad-inputs make reset-known-bad
step antenna-strict-bad-input make antenna-strict-bad
step diode-sites make test-diode-sites
step strengthen-two-edits make test-strengthen
step early-sdi_link make early-sdi_link
step early-badajoz make early-badajoz

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
