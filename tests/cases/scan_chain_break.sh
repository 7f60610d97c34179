#!/bin/sh
# Ties the scan input of the first flop of chain 5 low, so that chain 5 no longer shifts and the
# scan shift check has to fail. Usage: scan_chain_break.sh NETLIST BROKEN_COPY
set -e
sed 's/\.SI(scan_in\[5\])/.SI(1'"'"'b0)/' "$1" > "$2"
test "$(grep -c "\.SI(1'b0)" "$2")" -eq 1
