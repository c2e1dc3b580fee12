#!/usr/bin/env python3
# ------------------------------------------------------------------
# probe_registers.py  Registers of one netlist added to another
# ------------------------------------------------------------------

import argparse
import re
import sys

REGISTER = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def registers(text):
    return {match.group(2).lstrip("\\"): (match.group(1), match.group(3)) for match in REGISTER.finditer(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    golden = registers(open(args.golden).read())
    text = open(args.candidate).read()
    candidate = registers(text)
    if not golden or not candidate:
        print("probe_registers: no registers read", file=sys.stderr)
        return 1
    missing = sorted(set(golden) - set(candidate))
    lines = []
    for index, name in enumerate(missing):
        master, pins = golden[name]
        if "QN" not in pins or "CLK" not in pins:
            print(f"probe_registers: {name} is not a plain flip-flop", file=sys.stderr)
            return 1
        # A register that holds its own value: every point that reads it
        # is then compared against the golden's new register.
        net = f"probe_{index}_qn"
        lines.append(f"  wire {net};\n  {master} \\{name}  (.QN({net}), .CLK({args.clock}), .D({net}));\n")
    end = text.rindex("endmodule")
    with open(args.output, "w") as handle:
        handle.write(text[:end] + "".join(lines) + text[end:])
    with open(args.list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in missing))
    print(f"probe_registers: {len(missing)} registers of the golden added: {', '.join(missing) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
