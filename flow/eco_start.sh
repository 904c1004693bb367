#!/usr/bin/env bash
# Functional ECO: start from release 1.0
set -euo pipefail

release=719744731f5628a0294567c2b3741964751856f7
layout_hash=4d4982c2a11f90ed
out=$DPD_BUILD/eco_start
work=$DPD_BUILD/release-1.0

# Take the release's own files, never this checkout's
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
    echo "eco_start: release 1.0 (commit ${release:0:7}) is not in this checkout, so its layout cannot be rebuilt"
    exit 1
fi
rm -rf "$work" "$out"
mkdir -p "$work/src" "$out"
git archive "$release" | tar -x -C "$work/src"
echo "eco_start: building release 1.0 (commit ${release:0:7}) in $work/src"

# Build its layout with its own flow and settings, free of this make's variables
start=$(date +%s)
if ! env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -C "$work/src" finish > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "eco_start: the release 1.0 flow failed"
    exit 1
fi
echo "eco_start: release 1.0 built in $(( $(date +%s) - start )) s"

# Show that it is the released layout
built=$work/src/build/dpd
hash=$(sha256sum < "$built/final/dpd.def" | cut -c1-16)
if [ "$hash" != "$layout_hash" ]; then
    echo "eco_start: the rebuilt layout has DEF hash $hash, not release 1.0's $layout_hash"
    exit 1
fi
echo "eco_start: DEF hash $hash, equal to release 1.0's"

# Keep the routed database, its DEF, the netlist it came from and the views it handed over
cp "$built/route_detail/dpd.odb" "$out/dpd.odb"
cp "$built/route_detail/dpd.def" "$out/start.def"
cp "$built/synth/dpd.v" "$out/synth.v"
cp "$built/final/dpd.def" "$out/final.def"
cp "$built/floorplan/dpd.def" "$out/floorplan.def"
for view in dpd.lef dpd.pins; do
    git show "$release:views/$view" > "$out/$view"
done
echo "$hash" > "$out/layout_hash.txt"
echo "eco_start: wrote $out"
