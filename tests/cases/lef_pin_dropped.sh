#!/bin/sh
# Writes a copy of an abstract LEF without its first signal pin: the LEF check has to miss one port.
set -e
awk '
/^  PIN / && !done { block = $0; name = $2; held = 1; next }
held { block = block "\n" $0; if ($0 ~ /USE SIGNAL/) signal = 1
       if ($0 == "  END " name) { held = 0; if (signal) done = 1; else print block; signal = 0 }
       next }
{ print }' "$1" > "$2"
! cmp -s "$1" "$2"
