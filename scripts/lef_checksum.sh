#!/usr/bin/env bash
# ============================================================================
# lef_checksum.sh
# Checksum of a release's LEF abstract, built from its commit
# ============================================================================
# Usage: scripts/lef_checksum.sh COMMIT TARGET LEF FOLDER
# Builds the release in a clone of its own under FOLDER and prints the
# sha256 line of the LEF (a path in the build folder) that TARGET writes, as
# flow/lef_release_2.2.sha256 holds it. Release 2.2:
#   scripts/lef_checksum.sh 6ea1aa1 enable-views views_enable/frg_slice.lef ../lef22
set -euo pipefail
commit=$1
target=$2
lef=$3
folder=$4

rm -rf "$folder"
git clone -q "$(dirname "$0")/.." "$folder/source"
git -C "$folder/source" checkout -q "$commit"
mkdir -p "$folder/build"
ln -s "$folder/build" "$folder/source/build"
make -C "$folder/source" eco THREADS=8 > "$folder/build.log" 2>&1
if [ "$target" = enable-views ]; then
    make -C "$folder/source" eco-synth THREADS=8 >> "$folder/build.log" 2>&1
fi
make -C "$folder/source" "$target" THREADS=8 >> "$folder/build.log" 2>&1
echo "$(sha256sum < "$folder/build/$lef" | cut -c1-64)  frg_slice.lef"
