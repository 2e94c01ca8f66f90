#!/usr/bin/env bash
# Landing checks: model, benches and mutants, tile flow to global placement, early sign-off
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export OBC_THREADS=8
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}


# tools
step tools bash -c 'for tool in python3 yosys openroad sta verilator iverilog signoff; do command -v $tool || { echo "missing $tool"; exit 1; }; done'

# reference model
step model_tests python3 -m unittest discover -s model -p 'test_*.py' -v
step vectors_generated python3 model/gen_vectors.py --check

# benches, coverage and mutants at both levels
step tile_function signoff run signoff/obc_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/tile_function
step top_function signoff run signoff/obc_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function

# every file that a flow stage sources is among the stage's make inputs, and the check
# rejects a stage that leaves one out
step stage_inputs python3 scripts/stage_inputs.py
step stage_inputs_bad bash -c 'out=$(python3 scripts/stage_inputs.py --dir tests/cases/stage_inputs); rc=$?; echo "$out"; [ $rc -ne 0 ] && grep -q "sources flow/demo/helper.tcl, which is not among its inputs" <<<"$out"'

# tile flow through global placement, with the floorplan and scan check
step design_files python3 scripts/design_files.py --check
step tile_flow make tile-ci
step tile_early signoff run signoff/obc_tile.toml --early build/obc_tile/3_1_place_gp.odb --out build/ci/tile_early

# top constraints on its synthesized netlist, with timing views of the placed tile
# (TILE_FINAL=0), since CI does not route the tile
step top_synth make top-synth TILE_FINAL=0
step top_early signoff run signoff/obc_top.toml --early build/obc_top/1_synth.v --out build/ci/top_early

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
