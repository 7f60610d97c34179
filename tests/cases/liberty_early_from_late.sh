#!/bin/sh
# Writes a late timing model under its early library's name, as a writer with one clock-to-output
# table an arc gives it: the Liberty check has to find earliest arrivals later than the flat design's.
set -e
sed 's/^library (\(.*\)) {$/library (\1_early) {/' "$1" > "$2"
grep -q '^library (.*_early) {$' "$2"
