#!/bin/sh
# Sign-off's copies of the project keep only the report of each sign-off run, so flat timing
# and the clock report cannot read the runs' netlists and extraction there. In their place
# this links each level's final netlist and the layout flow's own extraction, at every corner,
# under build/flat-layouts/LEVEL, in the folder layout that the flat targets read. The
# layouts are those under build/pnr-LEVEL, or under FOLDER/pnr-LEVEL with FOLDER inside build/.
set -e
root=${1:-build}
case $root in
  build) inner=;;
  build/*) inner=${root#build/}/;;
  *) echo "flat_layouts: $root is not build or a folder inside it"; exit 1;;
esac
for level in top engine bank; do
  folder=build/flat-layouts/$level
  [ -s $root/pnr-$level/6_final.v ] && [ -s $root/pnr-$level/6_final.spef ] || { echo "flat_layouts: no final netlist or extraction in $root/pnr-$level"; exit 1; }
  mkdir -p $folder/layout $folder/parasitics
  ln -sfn ../../../${inner}pnr-$level/6_final.v $folder/layout/final.v
  for corner in SS TT FF; do
    ln -sfn ../../../${inner}pnr-$level/6_final.spef $folder/parasitics/$corner.spef
  done
done
