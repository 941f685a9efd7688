#!/usr/bin/env bash
# Rebuild every level to GDS, sign off each, and run our own target checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff_all

step() {
    local name=$1
    shift
    local log=build/signoff_all/$(echo "$name" | tr -c 'a-z0-9\n' '_').log
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "$log"
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -25 "$log"
        echo "=== $name: FAILED in $((SECONDS - start)) s, log $log"
    fi
}

# Layout of both levels, the slice first since the top takes its views and GDS
step "slice to GDS" make final-cre_slice views-cre_slice
step "top to GDS" make final-cre_top

# Sign-off, one whole run at a time; the top's levels check needs the slice's
record=()
if [ "${RECORD:-}" = 1 ]; then
    record=(--record)
fi
step "sign-off, slice" signoff run signoff/cre_slice.toml "${record[@]}"
step "sign-off, top" signoff run signoff/cre_top.toml "${record[@]}"

# Targets that sign-off does not measure
ROUTED="SCAN_NETLIST_cre_slice=build/cre_slice/final/cre_slice.v SCAN_NETLIST_cre_top=build/cre_top/final/cre_top.v"
ROUTED_DEF="VT_DEF_cre_slice=build/cre_slice/final/cre_slice.def VT_DEF_cre_top=build/cre_top/final/cre_top.def"
step "floorplan, slice" make floorplan-check-cre_slice
step "floorplan, top" make floorplan-check-cre_top
step "scan shift, slice" make scan-shift-cre_slice $ROUTED
step "scan shift, top" make scan-shift-cre_top $ROUTED
step "four-state reset" make reset-xcheck
step "Vt share, slice" make vt-share-cre_slice $ROUTED_DEF
step "Vt share, top" make vt-share-cre_top $ROUTED_DEF
step "flat timing, routed" make flat-timing-routed
step "idle power, own check fails on bad inputs" make idle-power-fails
step "clock tree, flat" make clock-tree-report
step "idle power" make idle-power

echo "signoff: $passed passed, $failed failed"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
test "$failed" -eq 0
