#!/usr/bin/env bash
# Bad input for the scan shift check: the first flop of chain 7 takes scan_in[6] in place of
# scan_in[7], so chain 7 must lose bits. Usage: NETLIST DAMAGED_NETLIST
set -euo pipefail
sed 's/\.SCD(scan_in\[7\])/.SCD(scan_in[6])/' "$1" > "$2"
if cmp -s "$1" "$2"; then
    echo "no scan input link from scan_in[7] in $1"
    exit 1
fi
