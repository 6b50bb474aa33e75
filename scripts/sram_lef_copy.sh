#!/usr/bin/env bash
# =============================================================================
# sram_lef_copy.sh
# Run-time copy of the SRAM LEF with antenna gate areas
# =============================================================================

set -euo pipefail

macro=sky130_sram_2kbyte_1rw1r_32x512_8
source_lef=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/lef/${macro}.lef
out_dir=${1:-build/macros}
out_lef=$out_dir/${macro}.lef

mkdir -p "$out_dir"

# The macro LEF gives its pins no antenna values, so the router's antenna
# check passes nets into the macro that break the rule in the GDS. Each
# input pin gets a gate area of 0.06 um2, and repair then protects it.
awk '
  { print }
  /^[[:space:]]*DIRECTION[[:space:]]+INPUT[[:space:]]*;/ { print "      ANTENNAGATEAREA 0.06 ;"; added++ }
  END { print added > "/dev/stderr" }
' "$source_lef" > "$out_lef.tmp" 2> "$out_lef.count"

# Check the edit
inputs=$(grep -c 'DIRECTION INPUT' "$source_lef")
added=$(cat "$out_lef.count")
rm -f "$out_lef.count"
if [ "$inputs" -eq 0 ] || [ "$added" -ne "$inputs" ]; then
  echo "sram_lef_copy: $inputs input pins, $added antenna areas added" >&2
  rm -f "$out_lef.tmp"
  exit 1
fi

mv "$out_lef.tmp" "$out_lef"
echo "$out_lef"
