#!/bin/sh
# Writes a copy of a SPEF without its first 100 nets: the SPEF check has to find them unannotated.
set -e
awk '
/^\*D_NET / { net++; skip = net <= 100 }
!skip { print }
/^\*END/ { skip = 0 }' "$1" > "$2"
! cmp -s "$1" "$2"
