# python3 tests/faults/spare_in_chain.py PLACED.def SPARE OUT.def
"""A copy of a placed DEF with one spare flip-flop stitched into the head of
scan chain 0: the scan input's first flip-flop takes its scan data from the
spare's output, and the spare takes the chain's first net."""
import re
import sys


def main(source, spare, target):
    text = open(source).read()
    nets_at = text.index("\nNETS ")
    head, nets = text[:nets_at], text[nets_at:]

    chain_net = re.search(r"^    - scan_in\[0\] \( PIN scan_in\[0\] \) \( (\S+) A \)", nets, re.M)
    if not chain_net:
        raise SystemExit("ERROR no scan_in[0] net with one buffer")
    buffer = chain_net.group(1)
    first = re.search(rf"^    - (\S+) \( {re.escape(buffer)} X \) \( (\S+) SCD \)", nets, re.M)
    if not first:
        raise SystemExit(f"ERROR {buffer} drives no scan-data pin alone")
    net, flop = first.group(1), first.group(2)
    tie = re.search(rf"\( {re.escape(spare)} SCD \)", nets)
    if not tie:
        raise SystemExit(f"ERROR {spare} has no scan-data pin in {source}")

    nets = nets.replace(f"( {spare} SCD )", "", 1)
    nets = nets.replace(f"( {flop} SCD )", f"( {spare} SCD )", 1)
    count = int(re.match(r"\nNETS (\d+) ;", nets).group(1))
    nets = nets.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;\n    - spare_in_chain ( {spare} Q ) ( {flop} SCD ) + USE SIGNAL ;", 1)
    open(target, "w").write(head + nets)
    print(f"{spare} stitched between {net} and {flop}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__.strip())
        sys.exit(2)
    main(*sys.argv[1:])
