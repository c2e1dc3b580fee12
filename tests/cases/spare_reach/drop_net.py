#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_net.py  Copy of a SPEF without one net's parasitics
# ------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--net", required=True)
    args = parser.parse_args()

    # The net is named through the name map when the SPEF has one.
    token, dropped, skipping = args.net, 0, False
    with open(args.spef) as source, open(args.output, "w") as copy:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[1] == args.net and words[0].startswith("*") and not dropped:
                token = words[0]
            if words[:1] == ["*D_NET"] and len(words) > 1 and words[1] == token:
                skipping, dropped = True, dropped + 1
            if not skipping:
                copy.write(line)
            elif words[:1] == ["*END"]:
                skipping = False
    if dropped != 1:
        sys.exit(f"drop_net.py: {dropped} *D_NET sections of {args.net} in {args.spef}, not 1")
    print(f"drop_net.py: {args.output} without the parasitics of {args.net}")


if __name__ == "__main__":
    main()
