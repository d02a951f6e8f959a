#!/usr/bin/env bash
# ==========================================================================
# eco_source.sh  Patched copy of the sources for the ECO
# ==========================================================================
# scripts/eco_source.sh OUT_DIR PATCH...
set -euo pipefail

out=$1
shift
if [ $# -eq 0 ]; then
    echo "eco_source.sh: no patch given (eco/*.patch)" >&2
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests sim "$out"/

# A patch that does not apply whole stops the build.
for patch in "$@"; do
    echo "eco_source.sh: $patch"
    patch -p1 -d "$out" --forward --batch --no-backup-if-mismatch <"$patch"
done

# The lanes and their views are not part of the ECO.
if ! diff -r rtl/lane "$out/rtl/lane" >/dev/null; then
    echo "eco_source.sh: the patches change rtl/lane, which the ECO keeps" >&2
    exit 1
fi
