#!/usr/bin/env bash
# Rebuild every revision of both outlines to GDS, sign off each, and run our own target checks
set -u
cd "$(dirname "$0")/.."

# A release run compares its figures with the committed record, so it can't write it
if [ "${RECORD:-}" = 1 ] && [ "${RELEASE:-}" = 1 ]; then
    echo "signoff: RECORD=1 and RELEASE=1 exclude each other" >&2
    exit 2
fi

# Threads of each sign-off run and of each layout stage
SIGNOFF_THREADS=${SIGNOFF_THREADS:-4}

passed=0
failed=0
failures=()
mkdir -p build/signoff_all
start_time=$(date -u +%H:%M)
touch build/signoff_all/started

log_name() {
    echo "build/signoff_all/$(echo "$1" | tr 'A-Z' 'a-z' | tr -c 'a-z0-9\n' '_')"
}

step() {
    local name=$1
    shift
    local log
    log=$(log_name "$name").log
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

# A chain of steps that runs beside the rest, in order. Its output is shown,
# and its steps counted, when collect waits for it.
background_pids=()
background_outputs=()
background() {
    local name=$1
    shift
    local output
    output=$(log_name "$name").out
    (
        passed=0
        failed=0
        failures=()
        "$@"
        echo "$passed $failed" > "$output.count"
        printf '%s\n' "${failures[@]}" > "$output.failures"
    ) > "$output" 2>&1 &
    background_pids+=($!)
    background_outputs+=("$output")
}

collect() {
    local index count
    for index in "${!background_pids[@]}"; do
        wait "${background_pids[$index]}"
        cat "${background_outputs[$index]}"
        if [ -f "${background_outputs[$index]}.count" ]; then
            read -r count_passed count_failed < "${background_outputs[$index]}.count"
            passed=$((passed + count_passed))
            failed=$((failed + count_failed))
            while IFS= read -r name; do
                [ -n "$name" ] && failures+=("$name")
            done < "${background_outputs[$index]}.failures"
        else
            failed=$((failed + 1))
            failures+=("${background_outputs[$index]}: the chain ended without a count")
        fi
    done
    background_pids=()
    background_outputs=()
}

# A top's power counts each slice with the power of the slice's own sign-off
# run, so an idle power check waits for that run's report, written after this
# script began, before it runs
after_report() {
    local report=$1
    local waited=0
    shift
    while ! [ "$report" -nt build/signoff_all/started ]; do
        if [ "$waited" -ge 14400 ]; then
            echo "no $report after $waited s"
            return 1
        fi
        sleep 30
        waited=$((waited + 30))
    done
    "$@"
}

flags=(-j "$SIGNOFF_THREADS")
if [ "${RECORD:-}" = 1 ]; then
    flags+=(--record)
fi

# RELEASE=1 holds every level to the release bars
if [ "${RELEASE:-}" = 1 ]; then
    flags+=(--release)
fi

# Layouts of every revision first, one make at a time, since the stages of
# both outlines share their inputs' hashes. Nothing after this rebuilds a
# layout, so the sign-offs can read them side by side.
step "slice to GDS" make final-cre_slice views-cre_slice
step "top to GDS" make final-cre_top views-cre_top
step "ECO round, slice" make eco-cre_slice
step "ECO round, top" make eco-cre_top
step "1.20 GHz round, slice" make eco1200-cre_slice
step "1.20 GHz round, top" make eco1200-cre_top
step "portrait sources" make portrait-sources
step "portrait slice to GDS" make final-cre_slice_portrait views-cre_slice_portrait
step "portrait top to GDS" make final-cre_top_portrait views-cre_top_portrait
step "portrait ECO round, slice" make eco-cre_slice_portrait
step "portrait ECO round, top" make eco-cre_top_portrait
step "shared inputs of the own checks" make build/checks/scan/cells.v

# Both outlines' layouts against their freeze
step "landscape layouts as frozen" make landscape-hashes hashes-fail
step "portrait base as frozen" make portrait-hashes

# A round that changes nothing writes the base's DEF again, which the frozen
# check refuses as its own start. Its netlist is then held to the base's,
# cell by cell.
frozen_start() {
    if cmp -s "build/$1/final/$1.def" "build/$1/eco/$1.def"; then
        echo netlist
    else
        echo layout
    fi
}

# Sign-off chains side by side. In each chain the slice goes first, since the
# top's levels check reads the slice's run on the same GDS.
landscape_chain() {
    step "sign-off, slice" signoff run signoff/cre_slice.toml "${flags[@]}"
    step "sign-off, top" signoff run signoff/cre_top.toml "${flags[@]}"
    step "sign-off, slice ECO" signoff run signoff/cre_slice_eco.toml "${flags[@]}"
    local frozen
    frozen=$(frozen_start cre_top)
    step "sign-off, top ECO, frozen $frozen" signoff run signoff/cre_top_eco.toml -D frozen="$frozen" "${flags[@]}"
}

grade_chain() {
    step "sign-off, slice 1.20 GHz" signoff run signoff/cre_slice_1200.toml "${flags[@]}"
    step "sign-off, top 1.20 GHz" signoff run signoff/cre_top_1200.toml "${flags[@]}"
    step "1.20 GHz round alone, sign-off counts, slice" make eco-frozen-round-1200-cre_slice
    step "1.20 GHz round alone, sign-off counts, top" make eco-frozen-round-1200-cre_top
}

portrait_chain() {
    step "sign-off, portrait slice" signoff run signoff/cre_slice_portrait.toml "${flags[@]}"
    step "sign-off, portrait top" signoff run signoff/cre_top_portrait.toml "${flags[@]}"
    step "sign-off, portrait slice ECO" signoff run signoff/cre_slice_portrait_eco.toml "${flags[@]}"
    local frozen
    frozen=$(frozen_start cre_top_portrait)
    step "sign-off, portrait top ECO, frozen $frozen" signoff run signoff/cre_top_portrait_eco.toml \
        -D frozen="$frozen" "${flags[@]}"
}

background "landscape sign-offs" landscape_chain
background "1.20 GHz sign-offs" grade_chain
background "portrait sign-offs" portrait_chain

# Targets that sign-off does not measure, one make at a time beside the
# sign-offs. The four-state reset check runs on the RTL, which every revision
# and both outlines share.
ROUTED="SCAN_NETLIST_cre_slice=build/cre_slice/final/cre_slice.v SCAN_NETLIST_cre_top=build/cre_top/final/cre_top.v"
ROUTED_DEF="VT_DEF_cre_slice=build/cre_slice/final/cre_slice.def VT_DEF_cre_top=build/cre_top/final/cre_top.def"
step "floorplan, slice" make floorplan-check-cre_slice
step "floorplan, top" make floorplan-check-cre_top
step "scan shift, slice" make scan-shift-cre_slice $ROUTED
step "scan shift, top" make scan-shift-cre_top $ROUTED
step "four-state reset" make reset-xcheck
step "doorbells around the core reset release" make release-race
step "Vt share, slice" make vt-share-cre_slice $ROUTED_DEF
step "Vt share, top" make vt-share-cre_top $ROUTED_DEF
step "flat timing, routed" make flat-timing-routed
step "flat timing, own check fails on a bad input" make flat-timing-fails
step "clock tree, flat" make clock-tree-report
step "idle power, own check fails on bad inputs" make idle-power-fails

step "ECO touched count, slice" make eco-touched-cre_slice
step "ECO touched count, top" make eco-touched-cre_top
step "ECO equivalence, slice" make eco-equiv-cre_slice
step "ECO equivalence, top" make eco-equiv-cre_top
step "flat timing, ECO" make flat-timing-eco
step "scan shift, ECO slice" make scan-shift-eco-cre_slice
step "scan shift, ECO top" make scan-shift-eco-cre_top
step "Vt share, ECO slice" make vt-share-eco-cre_slice
step "Vt share, ECO top" make vt-share-eco-cre_top
step "clock tree, ECO, flat" make clock-tree-report-eco

step "1.20 GHz touched count, slice" make eco-touched-1200-cre_slice
step "1.20 GHz touched count, top" make eco-touched-1200-cre_top
step "1.20 GHz equivalence, slice" make eco1200-equiv-cre_slice
step "1.20 GHz equivalence, top" make eco1200-equiv-cre_top
step "flat timing, 1.20 GHz" make flat-timing-1200
step "scan shift, 1.20 GHz slice" make scan-shift-1200-cre_slice
step "scan shift, 1.20 GHz top" make scan-shift-1200-cre_top
step "Vt share, 1.20 GHz slice" make vt-share-1200-cre_slice
step "Vt share, 1.20 GHz top" make vt-share-1200-cre_top
step "clock tree, 1.20 GHz, flat" make clock-tree-report-1200

step "portrait netlists equal the frozen ones, slice" make rename-equiv-cre_slice_portrait
step "portrait netlists equal the frozen ones, top" make rename-equiv-cre_top_portrait
step "portrait views hold no landscape name" make portrait-names
step "portrait name check fails on a landscape name" make portrait-names-fails
step "floorplan, portrait slice" make floorplan-check-cre_slice_portrait
step "floorplan, portrait top" make floorplan-check-cre_top_portrait
step "floorplan check fails on a wide channel in the column" make floorplan-column-fails
step "scan shift, portrait slice" make scan-shift-cre_slice_portrait
step "scan shift, portrait top" make scan-shift-cre_top_portrait
step "Vt share, portrait slice" make vt-share-cre_slice_portrait
step "Vt share, portrait top" make vt-share-cre_top_portrait
step "flat timing, portrait" make flat-timing-portrait
step "clock tree, portrait, flat" make clock-tree-report-portrait

step "portrait ECO touched count, slice" make eco-touched-cre_slice_portrait
step "portrait ECO touched count, top" make eco-touched-cre_top_portrait
step "portrait ECO equivalence, slice" make eco-equiv-cre_slice_portrait
step "portrait ECO equivalence, top" make eco-equiv-cre_top_portrait
step "flat timing, portrait ECO" make flat-timing-portrait-eco
step "scan shift, portrait ECO slice" make scan-shift-eco-cre_slice_portrait
step "scan shift, portrait ECO top" make scan-shift-eco-cre_top_portrait
step "Vt share, portrait ECO slice" make vt-share-eco-cre_slice_portrait
step "Vt share, portrait ECO top" make vt-share-eco-cre_top_portrait
step "clock tree, portrait ECO, flat" make clock-tree-report-portrait-eco

# Idle power, each once its slice's sign-off has reported
step "idle power" after_report build/signoff/cre_slice/report.json make idle-power
step "idle power, 1.20 GHz" after_report build/signoff/cre_slice_1200/report.json make idle-power-1200
step "idle power, portrait" after_report build/signoff/cre_slice_portrait/report.json make idle-power-portrait
step "idle power, ECO" after_report build/signoff/cre_slice_eco/report.json make idle-power-eco
step "idle power, portrait ECO" after_report build/signoff/cre_slice_portrait_eco/report.json make idle-power-portrait-eco

# The sign-off chains
collect

echo "signoff: $passed passed, $failed failed, from $start_time to $(date -u +%H:%M) UTC on $(nproc) cores"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
test "$failed" -eq 0
