#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare.py  Nets and layers of the change against its start
# ------------------------------------------------------------------

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice import Unusable, nets_section, statements  # noqa: E402


def elements(statement):
    routing = statement.partition("+ ROUTED")[2].rstrip().rstrip(";")
    return {text.strip() for text in re.split(r"\bNEW\b", routing) if text.strip()}


def layers(texts):
    found = set()
    for text in texts:
        match = re.match(r"^(M\d)\s", text)
        if match:
            found.add(match.group(1))
        via = re.search(r"\)\s+VIA(\d)(\d)\s*$", text)
        if via:
            found |= {f"M{via.group(1)}", f"V{via.group(1)}", f"M{via.group(2)}"}
    return found


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--connected", required=True, help="nets whose pins the change moved")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    old_text, new_text = open(args.start).read(), open(args.final).read()
    start, end = nets_section(old_text, args.start)
    old, _ = statements(old_text[start:end])
    start, end = nets_section(new_text, args.final)
    new, _ = statements(new_text[start:end])
    connected = read_names(args.connected)
    if not connected:
        raise Unusable(f"{args.connected}: no nets")

    rows = []
    changed_layers = set()
    for name in sorted(set(old) | set(new)):
        before = elements(old.get(name, ""))
        after = elements(new.get(name, ""))
        if before == after and old.get(name) == new.get(name):
            continue
        removed, added = before - after, after - before
        touched = layers(removed) | layers(added)
        changed_layers |= touched
        kind = "new" if name not in old else ("connected" if name in connected else "moved")
        rows.append((name, kind, len(removed), len(added), " ".join(sorted(touched))))

    moved = [row for row in rows if row[1] == "moved"]
    missing = sorted(name for name in connected if name in old and name in new and
                     not any(row[0] == name for row in rows))
    with open(args.output, "w") as handle:
        handle.write("net\tkind\telements_removed\telements_added\tlayers\n")
        for row in rows:
            handle.write("\t".join(str(word) for word in row) + "\n")
    order = sorted(changed_layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"compare: {len(rows)} nets with other wires ({len(connected)} connected or disconnected, "
          f"{len(moved)} moved all the same); layers changed: {' '.join(order)}")
    if moved:
        print("compare: moved all the same: " + " ".join(row[0] for row in moved))
    if missing:
        print("compare: connected nets whose wires stayed: " + " ".join(missing))


if __name__ == "__main__":
    try:
        main()
    except (Unusable, OSError) as error:
        print(f"compare: {error}", file=sys.stderr)
        sys.exit(1)
