#!/bin/sh
# Sign-off's copies of the project keep only the report of each sign-off run, so flat timing
# and the clock report cannot read the runs' netlists and extraction there. In their place
# this links each level's final netlist and the layout flow's own extraction, at every corner,
# under build/flat-layouts/LEVEL, in the folder layout that the flat targets read.
set -e
for level in top engine bank; do
  folder=build/flat-layouts/$level
  mkdir -p $folder/layout $folder/parasitics
  ln -sfn ../../../pnr-$level/6_final.v $folder/layout/final.v
  for corner in SS TT FF; do
    ln -sfn ../../../pnr-$level/6_final.spef $folder/parasitics/$corner.spef
  done
done
