#!/usr/bin/env python3
# ============================================================================
# lower_hold_arcs.py    Bad input for the views check: a Liberty model whose
#                       input hold arcs ask for less than the block does
# ============================================================================
#
# Copies a timing model and lowers every value of its hold_rising and
# hold_falling tables by --by ps, leaving every other arc as it is. The views
# check must then fail on the inputs and still pass the outputs.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--by", type=float, default=50.0)
    args = parser.parse_args()

    lowered = 0
    in_hold = False
    lines = []
    with open(args.model) as source:
        for line in source:
            if re.search(r"timing_type\s*:\s*hold_(rising|falling)\s*;", line):
                in_hold = True
            elif re.search(r"timing_type\s*:|^\s*timing\s*\(", line):
                in_hold = False
            if in_hold and '"' in line and re.search(r"\d", line):
                def lower(match):
                    return "%.2f" % (float(match.group(0)) - args.by)
                head, quoted, tail = line.partition('"')
                body, close, rest = tail.rpartition('"')
                body = re.sub(r"-?\d+(\.\d+)?", lower, body)
                line = head + quoted + body + close + rest
                lowered += 1
            lines.append(line)
    if lowered == 0:
        sys.exit("lower_hold_arcs: no hold table in %s" % args.model)
    with open(args.out, "w") as out:
        out.write("".join(lines))
    print("lower_hold_arcs: %d table rows lowered by %.1f ps" % (lowered, args.by))


if __name__ == "__main__":
    main()
