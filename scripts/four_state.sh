#!/usr/bin/env bash
# ==========================================================================
# four_state.sh  Four-state RTL run, control outputs known after reset
# ==========================================================================
set -uo pipefail

rtl=${1:-rtl}
work=${2:-build/checks/four_state}
# Cell models of the clock gate and of the reset bypass gates
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

fail() {
    echo "four_state: FAIL, $*"
    exit 1
}

# Inputs
if [ -z "${CHECK_SIM_RTL:-}" ]; then
    fail "CHECK_SIM_RTL is not set (make four-state sets it)"
fi
for path in "$rtl/top/replay_top.v" "$rtl/lane/replay_lane.v" sim/fakeregfile_64x64.v $cells tests/four_state_tb.sv; do
    [ -f "$path" ] || fail "missing $path"
done

# Simulation
mkdir -p "$work"
log=$work/sim.log
sources=$(ls "$rtl"/common/*.v "$rtl"/lane/*.v "$rtl"/top/*.v | sort)
libraries=$(for file in $cells; do printf -- '-v %s ' "$file"; done)
$CHECK_SIM_RTL $sources sim/fakeregfile_64x64.v $libraries tests/four_state_tb.sv >"$log" 2>&1
status=$?

# Verdict
summary=$(grep -o "[0-9]* core cycles checked.*" "$log" | head -n 1)
grep "unknown at" "$log" | head -n 20
if [ $status -ne 0 ] || ! grep -q "every control output known after reset" "$log"; then
    fail "${summary:-no summary, simulator exit $status}, from $rtl, see $log"
fi
echo "four_state: PASS, $summary, from $rtl"
