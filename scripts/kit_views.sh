#!/usr/bin/env bash
# run-time copies of the sram views under build/views
# The kit's LEFs carry no antenna gate area, so the antenna check would pass nets that break the rule
# in the GDS: every input pin gets one. The Liberty files lose the 0.04 ns transition limit on address
# and mask pins, which no sky130hd driver meets at the slow corner; the constraints set their own.
set -euo pipefail

kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros
out=${1:-build/views}
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    awk '
        /^ *DIRECTION INPUT *;/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next }
        { print }
    ' "$kit/lef/$macro.lef" >"$out/$macro.lef.tmp"

    inputs=$(grep -c 'DIRECTION INPUT' "$out/$macro.lef.tmp")
    marked=$(grep -c 'ANTENNAGATEAREA 0.06' "$out/$macro.lef.tmp")
    if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$marked" ]; then
        echo "kit_views: $macro.lef has $inputs input pins but $marked antenna entries" >&2
        exit 1
    fi
    mv "$out/$macro.lef.tmp" "$out/$macro.lef"

    lib="$kit/lib/${macro}_TT_1p8V_25C.lib"
    sed -e '/^ *max_transition *: *0\.04 *; *$/d' "$lib" >"$out/${macro}_TT_1p8V_25C.lib.tmp"
    if grep -q 'max_transition *: *0\.04' "$out/${macro}_TT_1p8V_25C.lib.tmp"; then
        echo "kit_views: a 0.04 ns transition limit is left in ${macro}_TT_1p8V_25C.lib" >&2
        exit 1
    fi
    mv "$out/${macro}_TT_1p8V_25C.lib.tmp" "$out/${macro}_TT_1p8V_25C.lib"
done
