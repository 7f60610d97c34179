#!/bin/sh
# Writes a copy of a DEF in which the clock pin of spare flop spare_040_flop_0 is taken off its tie
# net and put on the first leaf net of the clock tree: the spare cell check has to fail on it.
set -e
awk '
$1 == "NETS" { nets = 1 }
nets { gsub(/\( spare_040_flop_0 CLK \) /, "") }
nets && !done && $1 == "-" && $2 ~ /^clknet_/ { sub($2, $2 " ( spare_040_flop_0 CLK )"); done = 1 }
$1 == "END" && $2 == "NETS" { nets = 0 }
{ print }
' "$1" > "$2"
! cmp -s "$1" "$2"
