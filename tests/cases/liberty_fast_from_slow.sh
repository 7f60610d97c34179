#!/bin/sh
# Writes the slow timing model under the fast library's name, as a session with the slow corner
# loaded beside the fast one would: the Liberty check has to find it off the flat design at FF.
set -e
sed 's/^library (\(.*\)_SS)/library (\1_FF)/' "$1" > "$2"
grep -q '^library (.*_FF)' "$2"
