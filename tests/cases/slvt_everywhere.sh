#!/bin/sh
# Writes a copy of a DEF with every LVT and RVT standard cell swapped for its SLVT twin: the
# SLVT share check has to fail.
set -e
sed -E '/^ *- /s/_ASAP7_75t_(L|R) \+/_ASAP7_75t_SL +/' "$1" > "$2"
! cmp -s "$1" "$2"
