#!/bin/sh
# Writes a copy of a netlist whose first NAND2 is a NOR2 with the same pins: the equivalence check
# against the unchanged netlist has to fail on it.
set -e
awk '!done && sub(/^ *NAND2[a-z0-9]*_ASAP7_75t_/, " NOR2x1_ASAP7_75t_") { done = 1 } { print }' "$1" > "$2"
! cmp -s "$1" "$2"
