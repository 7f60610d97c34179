#!/bin/sh
# Writes a copy of a list of sha256 sums with the first digit of the first final DEF's sum changed:
# the check of a release's files has to fail on it.
set -e
awk '/6_final.def$/ && !done { $1 = ($1 ~ /^0/ ? "1" : "0") substr($1, 2); done = 1 } { print $1 "  " $2 }' "$1" > "$2"
! cmp -s "$1" "$2"
