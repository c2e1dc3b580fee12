#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice.py  Routed nets of the change spliced into its DEF
# ------------------------------------------------------------------

import argparse
import re
import sys


class Unusable(Exception):
    pass


def nets_section(text, path):
    match = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
    end = text.find("\nEND NETS", match.end()) if match else -1
    if end < 0:
        raise Unusable(f"{path}: no NETS section")
    return match.end(), end


def statements(body):
    """Net name -> its statement, in order, split at each ' - ' head"""
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        name = match.group(1).replace("\\", "")
        found[name] = match.group(0).strip("\n")
        order.append(name)
    return found, order


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    change = open(args.change).read()
    routed = open(args.routed).read()
    start, end = nets_section(change, args.change)
    routed_start, routed_end = nets_section(routed, args.routed)
    old, order = statements(change[start:end])
    new, _ = statements(routed[routed_start:routed_end])
    names = [name for path in args.nets for name in read_names(path)]
    if not names:
        raise Unusable("no nets to splice")

    for name in names:
        if name not in old:
            raise Unusable(f"{args.change}: no net {name}")
        if name not in new:
            raise Unusable(f"{args.routed}: net {name} is not an ordinary net there")
        pins_old = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", old[name].split("+")[0])
        pins_new = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", new[name].split("+")[0])
        if sorted(pins_old) != sorted(pins_new):
            raise Unusable(f"net {name}: pins differ between the two DEFs")
        if "ROUTED" not in new[name] and len(pins_new) > 1:
            raise Unusable(f"net {name} has no wires in {args.routed}")
        old[name] = new[name]

    body = "\n" + "\n".join(old[name] for name in order) + "\n"
    with open(args.output, "w") as handle:
        handle.write(change[:start] + body + change[end + 1:])
    print(f"splice: {len(names)} nets routed again, {len(order) - len(names)} nets as they were")


if __name__ == "__main__":
    try:
        main()
    except (Unusable, OSError) as error:
        print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)
