#!/bin/bash
# Links to the sign-off views in FROM, made in TO without the partition's parasitics.
# usage: tests/cases/flat_missing_spef.sh FROM TO, then SIGNOFF_OUT=TO for the flat scripts
set -eu
from=$(realpath "$1")
to=$2
for level in port tile; do
  [ -d "$from/$level" ] || continue
  mkdir -p "$to/$level/layout" "$to/$level/parasitics"
  ln -sfn "$from/$level/layout/final.v" "$to/$level/layout/final.v"
  if [ $level = tile ]; then
    for spef in "$from/$level/parasitics/"*.spef; do
      ln -sfn "$spef" "$to/$level/parasitics/"
    done
  fi
done
