#!/bin/sh
# Ties the first cell input behind scan_in[5] low, whether that is a flop's scan input or the hold
# buffer ahead of it in a routed netlist, so that chain 5 no longer shifts and the scan shift check
# has to fail. Usage: scan_input_tied.sh NETLIST BROKEN_COPY
set -e
sed 's/\.\([A-Z]*\)(scan_in\[5\])/.\1(1'"'"'b0)/' "$1" > "$2"
test "$(grep -c "(1'b0)" "$2")" -eq "$(($(grep -c "(1'b0)" "$1") + 1))"
