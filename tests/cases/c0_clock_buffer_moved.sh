#!/bin/sh
# Writes a copy of a DEF with the first buffer of the clock tree moved one site (54 nm) east: the
# disturbance check has to fail on it.
set -e
awk '$1 == "-" && $2 ~ /^clkbuf_/ && $3 ~ /^BUF/ && !done {
  for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; break }
  done = 1
}
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
