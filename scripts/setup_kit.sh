#!/usr/bin/env bash
# ==========================================================================
# setup_kit.sh  ASAP7 views for the flow, without the withdrawn macro
# ==========================================================================
set -euo pipefail

out=${1:?usage: setup_kit.sh OUT_DIR}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
withdrawn=fakeregfile_128x64

# ---------------------------------------------------------------------------
# Fresh folders
# ---------------------------------------------------------------------------
rm -rf "$out/lef" "$out/lib" "$out/macros" "$out/gds" "$out/kit.mk" "$out/kit.tcl"
mkdir -p "$out/lef" "$out/lib" "$out/macros" "$out/gds"
out=$(cd "$out" && pwd -P)

# ---------------------------------------------------------------------------
# Technology and cell views
# ---------------------------------------------------------------------------
cp "$platform/lef/asap7_tech_1x_201209.lef" "$out/lef/"
tech_lef=$out/lef/asap7_tech_1x_201209.lef

# RVT comes first, so flops, ties and clock buffers are RVT.
flavours="R L"
cell_lefs=()
cell_gds=()
for flavour in $flavours; do
    cp "$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef" "$out/lef/"
    cell_lefs+=("$out/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
    cp "$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds" "$out/gds/"
    cell_gds+=("$out/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done

cell_libs() {
    local corner=$1
    local flavour group file
    for flavour in RVT LVT; do
        for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123; do
            file=$platform/lib/NLDM/asap7sc7p5t_${group%_*}_${flavour}_${corner}_nldm_${group#*_}.lib
            if [ -f "$file.gz" ]; then
                gunzip -c "$file.gz" >"$out/lib/$(basename "$file")"
            else
                cp "$file" "$out/lib/"
            fi
            echo "$out/lib/$(basename "$file")"
        done
    done
}

# ---------------------------------------------------------------------------
# Memory set
# ---------------------------------------------------------------------------
# Every kit memory except the withdrawn one. Their Liberty is typical only,
# so the same view serves each corner.
macro_lefs=()
macro_libs=()
for lef in "$platform"/lef/fake*.lef; do
    name=$(basename "$lef" .lef)
    [ "$name" = "$withdrawn" ] && continue
    cp "$lef" "$out/macros/"
    macro_lefs+=("$out/macros/$name.lef")
    if [ -f "$platform/lib/NLDM/$name.lib" ]; then
        cp "$platform/lib/NLDM/$name.lib" "$out/macros/"
        macro_libs+=("$out/macros/$name.lib")
    fi
done

# ---------------------------------------------------------------------------
# Variable files
# ---------------------------------------------------------------------------
libs_ss=$(cell_libs SS | tr '\n' ' ')
libs_tt=$(cell_libs TT | tr '\n' ' ')
libs_ff=$(cell_libs FF | tr '\n' ' ')

{
    echo "# kit.mk  ASAP7 views, written by scripts/setup_kit.sh"
    echo "KIT_TECH_LEF   := $tech_lef"
    echo "KIT_CELL_LEFS  := ${cell_lefs[*]}"
    echo "KIT_MACRO_LEFS := ${macro_lefs[*]}"
    echo "KIT_LIBS_SS    := $libs_ss${macro_libs[*]}"
    echo "KIT_LIBS_TT    := $libs_tt${macro_libs[*]}"
    echo "KIT_LIBS_FF    := $libs_ff${macro_libs[*]}"
    echo "KIT_CELL_GDS   := ${cell_gds[*]}"
} >"$out/kit.mk"

{
    echo "# kit.tcl  ASAP7 views, written by scripts/setup_kit.sh"
    echo "set kit_tech_lef   {$tech_lef}"
    echo "set kit_cell_lefs  {${cell_lefs[*]}}"
    echo "set kit_macro_lefs {${macro_lefs[*]}}"
    echo "set kit_libs_ss    {$libs_ss${macro_libs[*]}}"
    echo "set kit_libs_tt    {$libs_tt${macro_libs[*]}}"
    echo "set kit_libs_ff    {$libs_ff${macro_libs[*]}}"
    echo "set kit_cell_gds   {${cell_gds[*]}}"
} >"$out/kit.tcl"

# ---------------------------------------------------------------------------
# Withdrawn macro check
# ---------------------------------------------------------------------------
if grep -rl "$withdrawn" "$out/lef" "$out/lib" "$out/macros" "$out/gds" "$out/kit.mk" "$out/kit.tcl"; then
    echo "setup_kit.sh: the files above name $withdrawn" >&2
    exit 1
fi
echo "setup_kit.sh: $(ls "$out/macros" | wc -l) memory views, ${#cell_lefs[@]} cell flavours in $out"
