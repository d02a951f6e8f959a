#!/usr/bin/env bash
# ==========================================================================
# no_withdrawn_macro.sh  No trace of the withdrawn register file in any view
# ==========================================================================
set -uo pipefail

name=fakeregfile_128x64

# Views that must exist, and folders whose files are all views
# A hand-off folder must hold every file that its MANIFEST lists. Its doc
# folder is left out, since the rebank note names the withdrawn macro.
if [ "${1:-}" = "--handoff" ]; then
    root=${2:?no_withdrawn_macro: --handoff needs a folder}
    cd "$root" || { echo "no_withdrawn_macro: FAIL, no folder $root"; exit 1; }
    [ -f MANIFEST ] || { echo "no_withdrawn_macro: FAIL, no MANIFEST in $root"; exit 1; }
    mapfile -t views < <(grep -v '^#' MANIFEST | awk '$1 !~ /^doc\// {print $1}')
    mapfile -t folders < <(find -L . -mindepth 1 -maxdepth 1 -type d ! -name stages ! -name doc -printf '%P\n')
    required=()
else
    root=${1:-.}
    cd "$root" || { echo "no_withdrawn_macro: FAIL, no folder $root"; exit 1; }
    views=(
        build/replay_lane/synth/replay_lane.v
        build/replay_lane/pnr/6_final.v
        build/replay_lane/pnr/6_final.def
        build/replay_lane/pnr/6_final.spef
        build/replay_lane/final/replay_lane.gds
        build/replay_lane/abstract/replay_lane.lef
        build/replay_lane/abstract/replay_lane_ss.lib
        build/replay_lane/abstract/replay_lane_tt.lib
        build/replay_lane/abstract/replay_lane_ff.lib
        build/replay_top/synth/replay_top.v
        build/replay_top/pnr/6_final.v
        build/replay_top/pnr/6_final.def
        build/replay_top/pnr/6_final.spef
        build/replay_top/final/replay_top.gds
    )
    folders=(rtl sim build/kit build/replay_lane/pnr build/replay_lane/abstract build/replay_top/pnr build/replay_top/abstract)
    required=(rtl sim build/kit)
fi

missing=()
for view in "${views[@]}"; do
    [ -f "$view" ] || missing+=("$view")
done
for folder in "${required[@]}"; do
    [ -d "$folder" ] || missing+=("$folder/")
done

# Text views by name, layouts by their strings
files=$( { printf '%s\n' "${views[@]}"; find -L "${folders[@]}" -type f 2>/dev/null; } | sort -u)
hits=()
checked=0
while read -r file; do
    [ -f "$file" ] || continue
    checked=$((checked + 1))
    case "$file" in
        *.gds|*.gds.gz|*.odb)
            if [[ $file == *.gz ]]; then
                found=$(zcat "$file" | strings | grep -c -F "$name")
            else
                found=$(strings "$file" | grep -c -F "$name")
            fi ;;
        *.gz)
            found=$(zgrep -c -F "$name" "$file") ;;
        *)
            found=$(grep -c -a -F "$name" "$file") ;;
    esac
    if [ "${found:-0}" -gt 0 ]; then
        hits+=("$file ($found)")
    fi
done <<< "$files"

# Verdict
for hit in "${hits[@]}"; do
    echo "named in $hit"
done
if [ ${#hits[@]} -gt 0 ] || [ ${#missing[@]} -gt 0 ]; then
    message="${#hits[@]} of $checked views name $name"
    [ ${#missing[@]} -gt 0 ] && message="$message, missing ${missing[*]}"
    echo "no_withdrawn_macro: FAIL, $message"
    exit 1
fi
echo "no_withdrawn_macro: PASS, $name in none of $checked views"
