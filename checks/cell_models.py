#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_models.py  Kit cell models for every threshold flavour
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")

# Flop and latch outputs get a small delay, so that a zero-delay clock
# path through buffers and clock gates never races the data path.
SEQUENTIAL = re.compile(r"^module\s+(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_R\b")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((Q|QN),")


def flavour_copy(text, flavour, clock_to_q):
    lines = []
    sequential = False
    for line in text.split("\n"):
        if line.startswith("module"):
            sequential = bool(SEQUENTIAL.match(line))
            line = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", line)
        elif line.startswith("endmodule"):
            sequential = False
        elif sequential and clock_to_q:
            line = OUTPUT_BUFFER.sub(rf"\1buf #({clock_to_q}) (\2,", line)
        lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--clock-to-q", default="0.01", help="in ns, 0 for none")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        sys.exit(f"FAIL  cell_models: kit models not found in {args.kit}")

    clock_to_q = "" if args.clock_to_q in ("0", "") else args.clock_to_q
    modules = 0
    with open(args.output, "w") as out:
        for flavour in FLAVOURS:
            for path in sources:
                with open(path) as handle:
                    text = handle.read()
                out.write(f"// {os.path.basename(path)}, flavour {flavour}\n")
                out.write(flavour_copy(text, flavour, clock_to_q))
                out.write("\n")
                modules += len(re.findall(r"^module\s", text, re.M))
    print(f"cell_models: {args.output}: {modules} modules in {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
