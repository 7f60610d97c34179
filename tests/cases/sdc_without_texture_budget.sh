#!/bin/sh
# Writes a copy of the constraints without the pass-through budgets, which leaves tex_out_* untimed:
# the constraints gate has to fail on it.
set -e
sed '/^set_port_budget .* tex_\*$/d' "$1" > "$2"
! cmp -s "$1" "$2"
