#!/usr/bin/env python3
"""Netlist copy for the equivalence job"""

import argparse
import re
import sys


def connection_width(text):
    """Bits in a pin connection: a concatenation's items, else one net."""
    text = text.strip()
    if text.startswith("{"):
        return len([item for item in text[1:-1].split(",") if item.strip()])
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--drop", action="append", default=[], help="output port of the top to drop")
    parser.add_argument("--tie", action="append", default=[], help="MODULE.PIN of a block to tie low again")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # find the top module
    match = re.search(r"^module\s+\\?%s\s*\((.*?)\);" % re.escape(args.top), text, re.M | re.S)
    if not match:
        sys.exit("equiv_netlist: module %s not found in %s" % (args.top, args.netlist))
    end = text.find("endmodule", match.end())
    names = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end():end]

    # drop the ports from the header and turn their declarations into wires
    missing = set(args.drop) - set(names)
    if missing:
        sys.exit("equiv_netlist: %s has no port %s" % (args.top, " ".join(sorted(missing))))
    header = ", ".join(name for name in names if name not in args.drop)
    for port in args.drop:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit("equiv_netlist: no single output declaration of %s" % port)
        print("equiv_netlist: port %s dropped" % port)

    # Chains re-wire the blocks' scan inputs, which the RTL ties low, so tie them again.
    for tie in args.tie:
        module, pin = tie.split(".")
        instance = re.compile(r"^\s*\\?%s\s+(\S+)\s*\((.*?)\);" % re.escape(module), re.M | re.S)
        tied = 0
        pieces = []
        position = 0
        for found in instance.finditer(body):
            pins = found.group(2)
            connection = re.search(r"\.%s\s*\(((?:[^()]|\([^()]*\))*)\)" % re.escape(pin), pins)
            if not connection:
                sys.exit("equiv_netlist: %s has no pin %s" % (found.group(1), pin))
            width = connection_width(connection.group(1))
            start = found.start(2) + connection.start(1)
            stop = found.start(2) + connection.end(1)
            pieces.append(body[position:start])
            pieces.append("%d'b0" % width)
            position = stop
            tied += 1
        pieces.append(body[position:])
        body = "".join(pieces)
        print("equiv_netlist: %s tied low on %d instances of %s" % (pin, tied, module))

    text = text[:match.start(1)] + header + text[match.end(1):match.end()] + body + text[end:]
    open(args.out, "w").write(text)
    print("equiv_netlist: %s written" % args.out)


if __name__ == "__main__":
    main()
