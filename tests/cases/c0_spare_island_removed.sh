#!/bin/sh
# Writes a copy of a DEF without spare island 040, its twelve cells and its tie net: the spare cell
# check has to fail on the hole that this leaves in the grid.
set -e
awk -v island=spare_040_ '
NR == FNR {
  if ($1 == "COMPONENTS" || $1 == "NETS") section = $1
  if ($1 == "END") section = ""
  if ($1 == "-" && index($2, island) == 1 && section != "") removed[section]++
  next
}
$1 == "COMPONENTS" || $1 == "NETS" { $2 -= removed[$1] }
$1 == "-" { skip = index($2, island) == 1 }
!skip { print }
skip && /;[ \t]*$/ { skip = 0 }
' "$1" "$1" > "$2"
! cmp -s "$1" "$2"
