#!/usr/bin/env bash
# ==========================================================================
# equiv.sh  Proves one level's netlist equal to its RTL
# ==========================================================================
# tools/equiv.sh LEVEL NETLIST STAGES_DIR RUN_DIR RTL_FILE...
set -euo pipefail

level=$1
netlist=$2
stages=$3
run_dir=$4
shift 4
rtl_files=("$@")

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
kit_mk=${KIT_MK:-build/kit/kit.mk}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

# --------------------------------------------------------------------------
# Level settings
# --------------------------------------------------------------------------
# The top's lanes are black boxes, proved at their own level.
boxes=()
case $level in
    replay_lane) clocks="'core_clk'" ;;
    replay_top)  clocks="'core_clk', 'fab_clk'"; boxes=(--blackbox replay_lane) ;;
    *) echo "equiv.sh: unknown level $level" >&2; exit 2 ;;
esac
libs=$(sed -n 's/^KIT_LIBS_SS *:= *//p' "$kit_mk")
[ -n "$libs" ] || { echo "equiv.sh: no KIT_LIBS_SS in $kit_mk" >&2; exit 2; }

# --------------------------------------------------------------------------
# Inputs, one folder below the real run folder
# --------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$run_dir"
run_dir=$(cd "$run_dir" && pwd -P)
rm -rf "$run_dir/in" "$run_dir/report.json" "$run_dir/eqcheck.log"
mkdir -p "$run_dir/in"

lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$lib")
done
"$synth" ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "${rtl_files[@]}"

# Scan chains drive scan_out only in the layout, so it is compared nowhere.
python3 "$root/scripts/drop_port.py" "$level" "$netlist" "$run_dir/in/net.v" scan_out
cp -r "$stages" "$run_dir/in/stages"

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
    "$here/eqcheck_job.yaml" >"$run_dir/job.yaml"
if [ "$level" = replay_top ]; then
    echo "control_rule: off" >>"$run_dir/job.yaml"
fi

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
# Only exit 0 is a pass: 2 (no answer) can hide a real difference.
cd "$run_dir"
set +e
"$equiv" --config job.yaml
status=$?
set -e
echo "equiv.sh: $level $(basename "$netlist") exit $status"
exit $status
