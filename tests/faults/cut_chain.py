# usage: python3 tests/faults/cut_chain.py NETLIST CHAIN_REPORT CHAIN POSITION OUT
# The copy's flop POSITION of chain CHAIN takes scan_in[CHAIN], so that the
# flops before it fall out of the chain.

import re
import sys

netlist, report, chain, position, out = sys.argv[1:]
name = None
for line in open(report):
    fields = line.split()
    if fields[:2] == [chain, position]:
        name = fields[2].replace("\\", "")
if name is None:
    sys.exit(f"no flop at position {position} of chain {chain} in {report}")

text = open(netlist).read()
instance = re.compile(r"(\bsg13g2_sdf\w+\s+\\" + re.escape(name) + r" \s*\()(.*?)(\);)", re.S)
match = instance.search(text)
if match is None:
    sys.exit(f"{name} is not in {netlist}")
pins = re.sub(r"\.SCD\([^()]*\)", f".SCD(scan_in[{chain}])", match.group(2))
open(out, "w").write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"{name}, flop {position} of chain {chain}, now takes scan_in[{chain}]")
