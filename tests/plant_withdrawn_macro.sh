#!/usr/bin/env bash
# ==========================================================================
# plant_withdrawn_macro.sh  View copy that names the withdrawn register file
# ==========================================================================
set -euo pipefail

# Hand-off copy
if [ "${1:-}" = "--handoff" ]; then
    source_dir=${2:?plant_withdrawn_macro: --handoff needs the hand-off folder}
    copy=${3:?plant_withdrawn_macro: --handoff needs a folder for the copy}
    rm -rf "$copy"
    cp -rs "$(readlink -f "$source_dir")" "$copy"
    netlist=$copy/replay_lane/replay_lane.v
    rm "$netlist"
    sed '0,/^ fakeregfile_64x64 /s// fakeregfile_128x64 /' "$source_dir/replay_lane/replay_lane.v" >"$netlist"
    grep -m 1 -n "fakeregfile_128x64" "$netlist" | sed "s|^|plant_withdrawn_macro: $netlist:|"
    exit 0
fi

copy=${1:-build/checks/withdrawn}
rm -rf "$copy"
mkdir -p "$copy/build"

# Mirror of the views as links, so that only the planted file is real
for folder in rtl sim; do
    cp -rs "$PWD/$folder" "$copy/$folder"
done
for folder in build/kit build/replay_lane build/replay_top; do
    mkdir -p "$copy/$(dirname "$folder")"
    cp -rs "$(readlink -f "$folder")" "$copy/$folder"
done

# One register file of the lane's final netlist swapped for the withdrawn one
netlist=$copy/build/replay_lane/pnr/6_final.v
rm "$netlist"
sed '0,/^ fakeregfile_64x64 /s// fakeregfile_128x64 /' build/replay_lane/pnr/6_final.v >"$netlist"
grep -m 1 -n "fakeregfile_128x64" "$netlist" | sed "s|^|plant_withdrawn_macro: $netlist:|"
