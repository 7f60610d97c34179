#!/bin/sh
# Writes the first half of a GDS: the GDS check has to fail on reading it.
set -e
head -c $(($(wc -c < "$1") / 2)) "$1" > "$2"
