#!/bin/sh
# Writes a copy of a DEF in which the clock pin of the first scan flop that is no spare leaves its
# leaf net for the root net of the first clock tree: the disturbance check has to fail on the sink
# that the leaf net loses and on the one that the root net gains.
set -e
awk '
NR == FNR {
  if ($1 == "-" && $3 ~ /^SDFH/ && $2 !~ /^spare_/ && flop == "") flop = $2
  next
}
$1 == "NETS" { nets = 1 }
nets && (at = index($0, "( " flop " CLK ) ")) > 0 { $0 = substr($0, 1, at - 1) substr($0, at + length(flop) + 9) }
nets && !done && $1 == "-" && $2 ~ /^clknet_0_/ { $2 = $2 " ( " flop " CLK )"; done = 1 }
{ print }
' "$1" "$1" > "$2"
! cmp -s "$1" "$2"
