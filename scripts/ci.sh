#!/usr/bin/env bash
# Landing checks, each run to the end so that one report shows every failure
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

signoff_verdict() {
    local config=$1
    shift
    local log=build/ci/$(basename "$config" .toml)_$(echo "$*" | tr -c 'a-z0-9' '_').log
    mkdir -p build/ci
    signoff run "$config" "$@" > "$log" 2>&1
    local status=$?
    tail -25 "$log"
    return $status
}

mkdir -p build/ci

step "bench, mutants and coverage, slice" signoff_verdict signoff/cre_slice.toml --only lock,design,bench,mutants,coverage
step "bench, mutants and coverage, top" signoff_verdict signoff/cre_top.toml --only lock,design,bench,mutants,coverage
step "configurations of the 1.20 GHz grade" signoff_verdict signoff/cre_slice_1200.toml --only design
step "configurations of the 1.20 GHz grade, top" signoff_verdict signoff/cre_top_1200.toml --only design
step "two engines exchanging in every order, across restarts and a reset, with forwarding and local work, and its check failing on a bad beat" \
    make exchange exchange-plain exchange-parts exchange-restart exchange-reset exchange-local-b exchange-forward \
        exchange-between exchange-ready exchange-fails
step "doorbells around the core reset release, with the crossing's reset synchronizers an edge apart" make release-race
step "the bench's drain latency check failing on a drain that leaves reset with its drop flag set" make drain-reset-fails
step "slice synthesis" make synth-slice
step "slice placement" make place-cre_slice
step "constraint check, slice" make constraint-check-cre_slice
step "floorplan check, slice" make floorplan-check-cre_slice
step "floorplan check fails on a bad input" make floorplan-check-fails
step "ECO touched count fails on a round over 4%" make eco-touched-fails
step "flat timing fails on a missed hold" make flat-timing-fails
step "slice equivalence" make equiv-slice
step "early sign-off, slice" signoff_verdict signoff/cre_slice.toml --early build/cre_slice/pnr/9_legalize.def
step "top synthesis" make synth-top
step "early sign-off, top" signoff_verdict signoff/cre_top.toml --early build/cre_top/synth/cre_top.v
step "portrait sources" make portrait-sources
step "configurations of the portrait outline, slice" signoff_verdict signoff/cre_slice_portrait.toml --only design
step "configurations of the portrait outline, top" signoff_verdict signoff/cre_top_portrait.toml --only design
step "portrait netlists equal the frozen ones, and the proof fails on a changed gate" \
    make rename-equiv-cre_slice_portrait rename-equiv-cre_top_portrait rename-equiv-fails
step "portrait name check fails on a landscape name" make portrait-names-fails
step "portrait slice placement and floorplan" make place-cre_slice_portrait floorplan-check-cre_slice_portrait
step "portrait top placement and floorplan, and the check failing on a wide channel" \
    make place-cre_top_portrait floorplan-check-cre_top_portrait floorplan-column-fails

echo "ci: $passed passed, $failed failed"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
test "$failed" -eq 0
