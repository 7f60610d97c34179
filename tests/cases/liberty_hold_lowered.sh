#!/bin/sh
# Writes a copy of an early timing model with every hold constraint 25 ps lower, about what the
# block's derates add: the Liberty check has to find more hold slack than in the flat design.
set -e
awk '
/^ *pin\(/ { hold = 0 }
/timing_type :/ { hold = ($0 ~ /hold_rising/) }
hold && match($0, /values\("-?[0-9.]+"\)/) {
  value = substr($0, RSTART + 8, RLENGTH - 10)
  sub(/values\("-?[0-9.]+"\)/, sprintf("values(\"%.3f\")", value - 25))
  changed++
}
{ print }
END { exit changed == 0 }' "$1" > "$2"
