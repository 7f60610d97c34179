#!/bin/sh
# Writes a copy of a DEF whose clock tree leaf buffers are swapped for BUFx2, so that register
# clock pins see slow edges: the clock check has to fail on clock transition.
set -e
awk '$1 == "-" && $2 ~ /^clkbuf_leaf_/ { $3 = "BUFx2_ASAP7_75t_L" } { print }' "$1" > "$2"
! cmp -s "$1" "$2"
