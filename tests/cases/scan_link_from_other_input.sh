#!/usr/bin/env bash
# Bad input for the scan shift check: the first flop of chain 7 takes scan_in[6] (or the net that
# its input buffer drives) in place of scan_in[7], so chain 7 must lose bits.
# Usage: NETLIST DAMAGED_NETLIST
set -euo pipefail
python3 - "$1" "$2" <<'PYTHON'
import re
import sys

source, damaged = sys.argv[1], sys.argv[2]
text = open(source).read()

# The net that reaches the first flop of a chain: the port itself, or the output of its buffer.
def chain_net(chain):
    port = f"scan_in[{chain}]"
    buffer = re.search(r"\(\.A\(" + re.escape(port) + r"\),\s*\.X\(([^)]+)\)\)", text)
    return buffer.group(1).strip() if buffer else port

seven = chain_net(7)
six = chain_net(6)
link = f".SCD({seven})"
if text.count(link) != 1:
    sys.exit(f"no single scan input link from {seven} in {source}")
open(damaged, "w").write(text.replace(link, f".SCD({six})"))
PYTHON
