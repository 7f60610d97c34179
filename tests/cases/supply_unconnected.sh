#!/bin/sh
# Writes a copy of a DEF in which the supply pin of one bank joins a new net of its own, off VDD:
# the supply gate has to fail on it.
set -e
awk '
/^SPECIALNETS [0-9]+ ;/ { print "SPECIALNETS " $2 + 1 " ;"; next }
/^END SPECIALNETS/ { print "    - VDD_CUT ( u_tile_store.g_buffer\\[0\\].g_bank\\[3\\].u_ram.u_ram VDD ) + USE POWER ;" }
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
