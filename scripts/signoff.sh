#!/usr/bin/env bash
# Full build of both levels to GDS, sign-off of each, the project's own checks, the hand-off
# views and the acceptance reports
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 20 "$log" | sed 's/^/    /'
    fi
}

# builds: a level that doesn't build stops the run
step tile_build make tile-gds tile-views
step top_build make top-final top-views TILE_FINAL=1
if [ "$failed" -gt 0 ]; then
    echo "build failed: ${failures[*]}"
    exit 1
fi

# sign-off, the tile first since the top's levels check reads its run
step tile_signoff signoff run signoff/obc_tile.toml
step top_signoff signoff run signoff/obc_top.toml

# own checks
step scan_shift_tile make scan-shift-tile
step scan_shift_top make scan-shift-top
step four_state make xcheck
step flat_timing make check-flat-timing
step clock_tree make check-clock-tree
step idle_power make check-idle-power
step slvt make check-slvt
step slots make check-slots
step floorplan make check-floorplan

# hand-off views of both levels, read back as their users would, and the acceptance reports
step handoff make handoff
step handoff_check make handoff-check
step handoff_selftest make handoff-selftest
step reports make reports

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
