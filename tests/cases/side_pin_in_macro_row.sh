#!/bin/sh
# Writes a copy of a DEF with the pin of rast_quad_valid moved down the west edge to y = 20 um, level
# with the south macro row: the floorplan check of a level that keeps these pins in the lane band has
# to fail on it.
set -e
awk '/^ *- rast_quad_valid / { found = 1 }
found && /PLACED|FIXED/ {
  for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 2) = 20 * units; break }
  found = 0
}
/^UNITS DISTANCE MICRONS/ { units = $4 }
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
