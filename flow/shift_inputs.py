"""Shift the core clock's input delays in the flow's copy of a level's constraints.

Reads constraints on stdin and writes them to stdout. Each line that sets a
maximum (--max PS) or minimum (--min PS) input delay against the core clock's
mean arrival gets the shift added to its value, so that the flow's repairs
keep that much more in hand on those paths than sign-off asks for. --ports
PATTERN limits the shift to the lines that name that port pattern.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(set_input_delay \{\*\}\$core -(max|min)) (-?\d+(?:\.\d+)?) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--max", type=float, default=0.0, help="ps added to maximum input delays")
    parser.add_argument("--min", type=float, default=0.0, help="ps added to minimum input delays")
    parser.add_argument("--ports", default="", help="shift only the lines that name this port pattern")
    args = parser.parse_args()
    shift = {"max": args.max, "min": args.min}
    changed = 0
    for line in sys.stdin:
        match = LINE.match(line)
        if match and shift[match.group(2)] and args.ports in line[match.end():]:
            value = float(match.group(3)) + shift[match.group(2)]
            line = "%s %g %s" % (match.group(1), value, line[match.end():])
            changed += 1
        sys.stdout.write(line)
    if (args.max or args.min) and not changed:
        sys.exit("shift_inputs: no input delay of the core clock found to shift")


if __name__ == "__main__":
    main()
