#!/usr/bin/env bash
# ==========================================================================
# moved_straps.sh  Top grid with its M7 straps half a pitch off
# ==========================================================================
set -euo pipefail

# Usage: tests/moved_straps.sh LAYOUT_COMMAND [COPY]
# The top's grid stage runs in a copy of the flow whose landing definition
# moves the M7 offset by half a pitch, on the top's own floorplan.
layout=${1:?moved_straps: give the layout command}
copy=${2:-build/checks/moved_straps}
root=$PWD
rm -rf "$copy"
mkdir -p "$copy/flow/lib" "$copy/pnr" "$copy/reports"

# Flow copy
ln -s "$root/flow/replay_top" "$copy/flow/replay_top"
ln -s "$root/build" "$copy/build"
ln -s "$root/tools" "$copy/tools"
ln -s "$root/constraints" "$copy/constraints"
cp flow/lib/*.tcl "$copy/flow/lib/"
awk '/^set landing_m7_pitch/ {pitch = $3}
     /^set landing_m7_offset/ {printf "set landing_m7_offset    %s\n", $3 + pitch / 2; next}
     {print}' flow/lib/landing.tcl >"$copy/flow/lib/landing.tcl"
grep "^set landing_m7_offset" "$copy/flow/lib/landing.tcl" | sed 's/^/moved_straps: /'
cp build/replay_top/pnr/1_floorplan.odb "$copy/pnr/"

# Grid stage
cd "$copy"
env KIT_TCL=build/kit/kit.tcl PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}" \
    PNR_HOOK=tools/pnr_hook_top.tcl NETLIST=build/replay_top/synth/replay_top.v \
    SDC_FILE=constraints/replay_top/func.sdc RESULTS_DIR=pnr REPORTS_DIR=reports \
    ABSTRACT_DIR=build/replay_lane/abstract \
    $layout flow/replay_top/pdn.tcl >pdn.log 2>&1
echo "moved_straps: $copy/pnr/2_pdn.def"
