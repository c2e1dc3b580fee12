#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bad_views.py  Altered copies of the hand-off views
# ------------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def replace_once(text, pattern, change, what, flags=0):
    found = list(re.finditer(pattern, text, flags))
    if len(found) != 1:
        sys.exit(f"make_bad_views: {what}: {len(found)} matches, where one was expected")
    match = found[0]
    return text[:match.start()] + change(match) + text[match.end():]


def pin_block(text, name):
    return rf"(?ms)^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n"


def shift_rects(block, shift):
    def moved(match):
        x1, y1, x2, y2 = match.groups()
        return f"RECT  {Decimal(x1) + shift} {y1} {Decimal(x2) + shift} {y2} ;"
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, block)


def drop_group(text, opening, what):
    """Removes a Liberty group from its opening line to the matching brace."""
    start = text.find(opening)
    if start < 0 or text.find(opening, start + 1) >= 0:
        sys.exit(f"make_bad_views: {what}: the group is not found exactly once")
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            line_start = text.rfind("\n", 0, start) + 1
            return text[:line_start] + text[text.index("\n", at) + 1:]
    sys.exit(f"make_bad_views: {what}: the group is not closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--design", default="platte_agu")
    parser.add_argument("--moved-pin", default="act_credit")
    parser.add_argument("--shift", type=Decimal, default=Decimal("0.144"), help="um along x")
    parser.add_argument("--raised-pin", default="scan_out[0]")
    parser.add_argument("--raised-layer", default="M8")
    parser.add_argument("--wider", type=Decimal, default=Decimal("0.054"), help="um added to the SIZE width")
    parser.add_argument("--dropped-port", default="reg_req")
    parser.add_argument("--narrowed-port", default="reg_addr")
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)

    # Abstract
    lef = (args.views / f"{args.design}.lef").read_text()
    lef = replace_once(lef, pin_block(lef, args.moved_pin), lambda match: shift_rects(match[0], args.shift),
                       f"PIN {args.moved_pin}")
    lef = replace_once(lef, pin_block(lef, args.raised_pin),
                       lambda match: re.sub(r"LAYER \S+ ;", f"LAYER {args.raised_layer} ;", match[0]),
                       f"PIN {args.raised_pin}")
    lef = replace_once(lef, r"^  SIZE (\S+) BY", lambda match: f"  SIZE {Decimal(match[1]) + args.wider} BY",
                       "SIZE", re.M)
    (args.output / f"{args.design}.lef").write_text(lef)

    # Fast timing view
    liberty = (args.views / f"{args.design}_FF.lib").read_text()
    liberty = drop_group(liberty, f'pin("{args.dropped_port}") {{', f"pin {args.dropped_port}")
    (args.output / f"{args.design}_FF.lib").write_text(liberty)

    # Netlist
    netlist = (args.views / f"{args.design}.v").read_text()
    netlist = replace_once(netlist, rf"^(\s*input\s+)\[(\d+):0\](\s+{re.escape(args.narrowed_port)}\s*;)",
                           lambda match: f"{match[1]}[{int(match[2]) - 1}:0]{match[3]}",
                           f"input {args.narrowed_port}", re.M)
    (args.output / f"{args.design}.v").write_text(netlist)

    print(f"make_bad_views: {args.moved_pin} moved {args.shift} um, {args.raised_pin} on {args.raised_layer}, "
          f"SIZE {args.wider} um wider, {args.dropped_port} dropped from the FF Liberty, "
          f"{args.narrowed_port} one bit narrower in the netlist")


if __name__ == "__main__":
    main()
