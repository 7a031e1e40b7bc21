#!/usr/bin/env bash
# Writes the run-time views that the flow reads in place of the kit's own:
# SRAM LEFs with gate antenna area on every input pin, and the SRAM Liberty
# without the 0.04 ns transition limit on address and mask pins.
set -euo pipefail

out=${1:-build/platform}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
macros="sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"

mkdir -p "$out/sram"

for macro in $macros; do
  # antenna area on inputs, so that repair_antennas protects nets into the macro
  awk '
    /^ *PIN / { input = 0 }
    /DIRECTION INPUT/ { input = 1 }
    { print }
    input && /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }
  ' "$sram/lef/$macro.lef" > "$out/sram/$macro.lef.tmp$$"
  mv "$out/sram/$macro.lef.tmp$$" "$out/sram/$macro.lef"

  # only a typical view exists, and the flow reads it at every corner; each
  # corner gets a copy under its own library name, since OpenSTA keeps one
  # library of a name and leaves the second corner without it
  lib=$sram/lib/${macro}_TT_1p8V_25C.lib
  for corner in slow fast typical; do
    sed -e '/max_transition *: *0\.04 *;/d' \
      -e "1s/^library *(\(.*\)) *{/library (\1_$corner){/" "$lib" > "$out/sram/${macro}_$corner.lib.tmp$$"
    mv "$out/sram/${macro}_$corner.lib.tmp$$" "$out/sram/${macro}_$corner.lib"
  done
done

# a copy must change what it claims to change, and nothing else
for macro in $macros; do
  inputs=$(grep -c 'DIRECTION INPUT' "$out/sram/$macro.lef")
  antennas=$(grep -c 'ANTENNAGATEAREA 0.06' "$out/sram/$macro.lef")
  [ "$inputs" -gt 0 ] && [ "$inputs" -eq "$antennas" ] || { echo "antenna count wrong in $macro.lef"; exit 1; }
  for corner in slow fast typical; do
    copy=$out/sram/${macro}_$corner.lib
    ! grep -q 'max_transition *: *0\.04' "$copy" || { echo "0.04 ns limit left in $copy"; exit 1; }
    removed=$(( $(wc -l < "$sram/lib/${macro}_TT_1p8V_25C.lib") - $(wc -l < "$copy") ))
    [ "$removed" -eq 3 ] || { echo "$copy: expected 3 lines removed, got $removed"; exit 1; }
    head -1 "$copy" | grep "_$corner)" >/dev/null || { echo "$copy: library not renamed"; exit 1; }
  done
done

echo "platform views written to $out"
