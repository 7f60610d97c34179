#!/bin/sh
# Writes a copy of a DEF with bank 3 of buffer 0 moved 10 nm east, off the placement grid of the
# floorplan: the macro gate has to fail on it.
set -e
awk '/g_buffer\\\[0\\\]\.g_bank\\\[3\\\]\.u_ram\.u_ram fakeram_256x64/ && !done {
  for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 10; break }
  done = 1
}
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
