#!/bin/sh
# Writes a copy of a DEF whose repair buffers and inverters (rebufferN, load_slewN) are all
# swapped for the x2 buffer and the x1 inverter, so that thousands of data nets are slower than
# 100 ps: the B0 margin check has to fail on its ECO budget.
set -e
awk '$1 == "-" && $2 ~ /^(rebuffer|load_slew)[0-9]+$/ {
  if ($3 ~ /^BUFx/) sub(/^BUFx[0-9]+f?_/, "BUFx2_", $3)
  if ($3 ~ /^INVx/) sub(/^INVx[0-9]+_/, "INVx1_", $3)
}
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
