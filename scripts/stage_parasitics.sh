#!/usr/bin/env bash
# ===========================================================================
# stage_parasitics.sh : netlist and parasitics of a level at each corner
# ===========================================================================
set -euo pipefail

level=$1
def=$2
out=$3
signoff=$4
mkdir -p "$out"

# Sign-off's own netlist and extraction are taken when its run read this
# very DEF. Otherwise the stage is extracted here, or estimated before
# routing, with one set of parasitics for every corner.
if scripts/judged_by_signoff "$def" "$signoff" && [ -f "$signoff/layout/final.v" ]; then
  cp "$signoff/layout/final.v" "$out/$level.v"
  for corner in slow typ fast; do
    found=$(ls "$signoff"/parasitics/*"$corner"*.spef 2>/dev/null | head -1 || true)
    if [ -z "$found" ]; then
      echo "ERROR: sign-off read $def but left no $corner parasitics in $signoff/parasitics"
      exit 1
    fi
    cp "$found" "$out/$level.$corner.spef"
  done
  echo "$level $STAGE: $(basename "$def"), netlist and parasitics of the sign-off run in $signoff" > "$out/$level.source.txt"
else
  LEVEL=$level DEF=$def OUT_DIR=$out $LAYOUT_RUN scripts/stage_parasitics.tcl
  for corner in slow typ fast; do
    ln -sf "$level.spef" "$out/$level.$corner.spef"
  done
fi
cat "$out/$level.source.txt"
