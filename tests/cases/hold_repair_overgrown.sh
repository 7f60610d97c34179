#!/bin/sh
# Writes a copy of a DEF in which the repair buffers for setup and slew (rebufferN) carry hold
# buffer names, as if hold repair had inserted them: the hold-buffer check has to fail.
set -e
sed -E 's/([ (])rebuffer([0-9]+) /\1hold0\2 /g' "$1" > "$2"
! cmp -s "$1" "$2"
