#!/bin/sh
# Writes a copy of a DEF in which every 100th logic cell moves one site (54 nm) east, about 0.8% of
# the cells where 0.5% may move: the disturbance check has to fail on it.
set -e
awk '$1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)/ && $2 !~ /^(clkbuf_|spare_)/ && ++count % 100 == 0 {
  for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; break }
}
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
