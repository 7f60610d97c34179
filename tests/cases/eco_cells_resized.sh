#!/bin/sh
# Writes a copy of a DEF in which every 25th logic cell takes the next threshold flavour (L to R, R
# to SL, SL to L), as a repair that resized 4% of the cells would leave it: the check of touched
# instances has to fail on it.
set -e
awk '$1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)/ && ++count % 25 == 0 {
  if (sub(/_ASAP7_75t_SL$/, "_ASAP7_75t_L", $3)) {}
  else if (sub(/_ASAP7_75t_R$/, "_ASAP7_75t_SL", $3)) {}
  else sub(/_ASAP7_75t_L$/, "_ASAP7_75t_R", $3)
}
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
