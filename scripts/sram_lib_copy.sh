#!/usr/bin/env bash
# =============================================================================
# sram_lib_copy.sh
# Run-time copy of the SRAM Liberty view
# =============================================================================

set -euo pipefail

macro=sky130_sram_2kbyte_1rw1r_32x512_8
source_lib=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
out_dir=${1:-build/macros}
out_lib=$out_dir/${macro}_TT_1p8V_25C.lib

mkdir -p "$out_dir"

# The view sets a 0.04 ns limit on the addr0, addr1 and wmask0 buses that no
# cell meets, which stops repair at the slow corner. Only those lines are
# dropped, so the library default of 0.5 ns applies and the SDC holds the pins.
sed -E '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' \
  "$source_lib" > "$out_lib.tmp"

# Check the edit
removed=$(( $(grep -c '' "$source_lib") - $(grep -c '' "$out_lib.tmp") ))
if [ "$removed" -ne 3 ] || grep -q 'max_transition *: *0\.04' "$out_lib.tmp"; then
  echo "sram_lib_copy: expected to drop 3 limits, dropped $removed" >&2
  rm -f "$out_lib.tmp"
  exit 1
fi

mv "$out_lib.tmp" "$out_lib"
echo "$out_lib"
