#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh
# Four-state reset simulation of the chip in Icarus
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-build/shrikebill/synth/1_synth.v}
work=${2:-build/shrikebill/reset_xcheck}

fail() {
    echo "reset_xcheck: FAIL, $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [[ $design == rtl ]]; then
    mapfile -t sources < <(python3 -c "
import json, sys
for name in json.load(open(sys.argv[1]))['files']:
    print(sys.argv[2] + '/' + name)
" "$root/design.json" "$root")
else
    [[ -f $design ]] || fail "no netlist $design"
    sources=("$design")
fi

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

# The cell file needs the kit's separate UDP file. FUNCTIONAL selects the
# behavioral SRAM models without timing checks.
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
mapfile -t macros < <(python3 -c "
import json, sys
print('\n'.join(json.load(open(sys.argv[1]))['macros']))
" "$root/design.json")
for macro in "${macros[@]}"; do
    models+=("$sram/$macro.v")
done
models+=("$sram"/RM_IHPSG13_*_core_behavioral_bm_bist*.v)
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "no model $model"
done

# The bond pads of a final netlist have no model; each is an empty shell on
# its pad net
mkdir -p "$work"
printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > "$work/bondpad.v"
models+=("$work/bondpad.v")

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

mkdir -p "$work"
start=$SECONDS

# Icarus does not support concurrent assertions and skips them.
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL \
        -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
        "$root/tests/reset_xcheck_tb.sv" "${sources[@]}" "${models[@]}" \
        > "$work/compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | tail -n 20 || true
    fail "compile errors, see $work/compile.log"
fi

if ! timeout 600 vvp -n "$work/reset_xcheck.vvp" > "$work/sim.log" 2>&1; then
    tail -n 20 "$work/sim.log"
    fail "simulator stopped, see $work/sim.log"
fi
grep "^reset_xcheck:" "$work/sim.log" || true

grep -q "^reset_xcheck: PASS" "$work/sim.log" || fail "$design, see $work/sim.log"
echo "reset_xcheck: PASS, $design in $((SECONDS - start)) s"
