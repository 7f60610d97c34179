#!/bin/sh
# Writes a copy of a DEF in which the buffer at each bank's clock pin is swapped for a delay cell,
# so that the banks are clocked after their registers: the clock check has to fail on bank lead.
set -e
awk '
  NR == FNR {
    if ($0 ~ /u_ram\.u_ram clk \)/) {
      for (i = 1; i < NF; i++) if ($i == "(" && $(i + 2) == "Y") pin_buffer[$(i + 1)] = 1
    }
    next
  }
  $1 == "-" && ($2 in pin_buffer) { $3 = "HB4xp67_ASAP7_75t_L" }
  { print }
' "$1" "$1" > "$2"
! cmp -s "$1" "$2"
