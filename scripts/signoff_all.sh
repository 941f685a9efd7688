#!/usr/bin/env bash
# Rebuild every level to GDS in all three revisions (the base at 1.10 GHz, the
# ECO revision at 1.15 GHz and the 1.20 GHz grade), sign off each, and run our
# own target checks
set -u
cd "$(dirname "$0")/.."

# A release run compares its figures with the committed record, so it can't write it
if [ "${RECORD:-}" = 1 ] && [ "${RELEASE:-}" = 1 ]; then
    echo "signoff: RECORD=1 and RELEASE=1 exclude each other" >&2
    exit 2
fi

passed=0
failed=0
failures=()
mkdir -p build/signoff_all

step() {
    local name=$1
    shift
    local log=build/signoff_all/$(echo "$name" | tr 'A-Z' 'a-z' | tr -c 'a-z0-9\n' '_').log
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

# A long own check that only reads finished layouts runs beside the sign-offs.
# Its output is shown, and it is counted, when collect waits for it.
background_pids=()
background_names=()
background_outputs=()
background() {
    local name=$1
    local output=build/signoff_all/$(echo "$name" | tr 'A-Z' 'a-z' | tr -c 'a-z0-9\n' '_').out
    ( failed=0; step "$@"; test "$failed" -eq 0 ) > "$output" 2>&1 &
    background_pids+=($!)
    background_names+=("$name")
    background_outputs+=("$output")
}

collect() {
    local index
    for index in "${!background_pids[@]}"; do
        if wait "${background_pids[$index]}"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("${background_names[$index]}")
        fi
        cat "${background_outputs[$index]}"
    done
    background_pids=()
    background_names=()
    background_outputs=()
}

# Layout of both levels, the slice first since the top takes its views and GDS
step "slice to GDS" make final-cre_slice views-cre_slice
step "top to GDS" make final-cre_top
background "idle power" make idle-power

# Sign-off, one whole run at a time; the top's levels check needs the slice's
flags=()
if [ "${RECORD:-}" = 1 ]; then
    flags=(--record)
fi

# RELEASE=1 holds every level to the release bars
if [ "${RELEASE:-}" = 1 ]; then
    flags+=(--release)
fi
step "sign-off, slice" signoff run signoff/cre_slice.toml "${flags[@]}"
step "sign-off, top" signoff run signoff/cre_top.toml "${flags[@]}"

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

# ECO revision at 1.15 GHz: the slice's round first, since the top's round
# times the slice's ECO views and merges its GDS
step "ECO round, slice" make eco-cre_slice
step "ECO round, top" make eco-cre_top
step "ECO touched count, slice" make eco-touched-cre_slice
step "ECO touched count, top" make eco-touched-cre_top
step "ECO equivalence, slice" make eco-equiv-cre_slice
step "ECO equivalence, top" make eco-equiv-cre_top
background "idle power, ECO" make idle-power-eco

# The top's levels check reads the slice's run on this very GDS, so nothing
# after this point may rebuild the slice's ECO layout.
step "sign-off, slice ECO" signoff run signoff/cre_slice_eco.toml "${flags[@]}"

# A top round that changes nothing writes the base's DEF again, which the
# frozen check refuses as its own start. Its netlist is then held to the
# base's, cell by cell.
frozen=layout
if cmp -s build/cre_top/final/cre_top.def build/cre_top/eco/cre_top.def; then
    frozen=netlist
fi
step "sign-off, top ECO, frozen $frozen" signoff run signoff/cre_top_eco.toml -D frozen=$frozen "${flags[@]}"

# Targets that sign-off does not measure, on the ECO layouts. The four-state
# reset check runs on the RTL, which the ECO leaves as it is, so the base's
# run covers both revisions.
step "flat timing, own check fails on a bad input" make flat-timing-fails
step "flat timing, ECO" make flat-timing-eco
step "scan shift, ECO slice" make scan-shift-eco-cre_slice
step "scan shift, ECO top" make scan-shift-eco-cre_top
step "Vt share, ECO slice" make vt-share-eco-cre_slice
step "Vt share, ECO top" make vt-share-eco-cre_top
step "clock tree, ECO, flat" make clock-tree-report-eco

# The 1.20 GHz grade: the slice's round first, on the 1.15 GHz revision's
# routed database, since the top's round times the slice's views of the grade
step "1.20 GHz round, slice" make eco1200-cre_slice
step "1.20 GHz round, top" make eco1200-cre_top
step "1.20 GHz touched count, slice" make eco-touched-1200-cre_slice
step "1.20 GHz touched count, top" make eco-touched-1200-cre_top
step "1.20 GHz equivalence, slice" make eco1200-equiv-cre_slice
step "1.20 GHz equivalence, top" make eco1200-equiv-cre_top
background "idle power, 1.20 GHz" make idle-power-1200

# As above, nothing after the slice's sign-off may rebuild its layout
step "sign-off, slice 1.20 GHz" signoff run signoff/cre_slice_1200.toml "${flags[@]}"
step "sign-off, top 1.20 GHz" signoff run signoff/cre_top_1200.toml "${flags[@]}"

step "1.20 GHz round alone, sign-off counts, slice" make eco-frozen-round-1200-cre_slice
step "1.20 GHz round alone, sign-off counts, top" make eco-frozen-round-1200-cre_top
step "flat timing, 1.20 GHz" make flat-timing-1200
step "scan shift, 1.20 GHz slice" make scan-shift-1200-cre_slice
step "scan shift, 1.20 GHz top" make scan-shift-1200-cre_top
step "Vt share, 1.20 GHz slice" make vt-share-1200-cre_slice
step "Vt share, 1.20 GHz top" make vt-share-1200-cre_top
step "clock tree, 1.20 GHz, flat" make clock-tree-report-1200

# The idle power runs that went beside the sign-offs
collect

echo "signoff: $passed passed, $failed failed"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
test "$failed" -eq 0
