#!/bin/sh
# Writes a copy of a DEF without the first hold buffer, which lies in no cone of the patch, and
# without its pins on the nets: the disturbance check has to fail on it.
set -e
awk '
NR == FNR {
  if ($1 == "-" && $2 ~ /^hold[0-9]+$/ && name == "") name = $2
  next
}
$1 == "COMPONENTS" { $2 -= 1 }
$1 == "-" && $2 == name { next }
{
  while ((at = index($0, "( " name " ")) > 0) {
    rest = substr($0, at)
    $0 = substr($0, 1, at - 1) substr(rest, index(rest, ")") + 2)
  }
  print
}
' "$1" "$1" > "$2"
! cmp -s "$1" "$2"
