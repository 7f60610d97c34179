#!/bin/sh
# Writes a copy of an SDC in which the first port of the first input delay has a name that the
# design does not have: the SDC check has to find the query empty.
set -e
awk '
!done && /^set_input_delay/ && /get_ports \{/ { sub(/get_ports \{[^ }]*/, "&_renamed"); done = 1 }
{ print }' "$1" > "$2"
grep -q '_renamed' "$2"
