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

# The stage is extracted here, or estimated before routing, with one set of
# parasitics for every corner, and its scan chains are traced.
LEVEL=$level DEF=$def OUT_DIR=$out $LAYOUT_RUN scripts/stage_parasitics.tcl
for corner in slow typ fast; do
  ln -sf "$level.spef" "$out/$level.$corner.spef"
done

# Sign-off's own netlist and corner extractions take their place when its
# run read this very DEF.
if scripts/judged_by_signoff "$def" "$signoff" && [ -f "$signoff/layout/final.v" ]; then
  for corner in slow typ fast; do
    found=$(ls "$signoff"/parasitics/*"$corner"*.spef 2>/dev/null | head -1 || true)
    if [ -z "$found" ]; then
      echo "ERROR: sign-off read $def but left no $corner parasitics in $signoff/parasitics"
      exit 1
    fi
    rm -f "$out/$level.$corner.spef"
    cp "$found" "$out/$level.$corner.spef"
  done
  cp "$signoff/layout/final.v" "$out/$level.v"
  echo "$level $STAGE: $(basename "$def"), netlist and parasitics of the sign-off run in $signoff" > "$out/$level.source.txt"
fi
cat "$out/$level.source.txt"
