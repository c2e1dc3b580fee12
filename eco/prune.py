#!/usr/bin/env python3
# ------------------------------------------------------------------
# prune.py  Branches to disconnected pins cut from their nets
# ------------------------------------------------------------------

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice import Unusable, nets_section, statements  # noqa: E402

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def layer_widths(lef):
    widths, layer = {}, None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH":
            widths.setdefault(layer, round(float(words[1]) * 1000))
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return widths


def cell_pins(paths):
    """MACRO -> (width, height, {pin: [(layer, x1, y1, x2, y2)]}) in DEF units"""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                macros[macro] = [0, 0, {}]
            elif macro and words[0] == "SIZE":
                macros[macro][0:2] = round(float(words[1]) * 1000), round(float(words[3]) * 1000)
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][2][pin] = []
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer and layer.startswith("M"):
                box = [round(float(word) * 1000) for word in words[1:5]]
                macros[macro][2][pin].append((layer, *box))
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = layer = None
    return macros


def placements(text):
    places = {}
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Unusable("no COMPONENTS section")
    for component in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 match.group(1)):
        name, master, x, y, orient = component.groups()
        places[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return places


def pin_shapes(inst, pin, places, macros):
    master, x, y, orient = places[inst]
    width, height, pins = macros[master]
    shapes = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            raise Unusable(f"{inst}: orientation {orient}")
        shapes.append((layer, *box))
    if not shapes:
        raise Unusable(f"{inst}/{pin}: no pin shapes")
    return shapes


def via_layers(name, vias):
    match = re.match(r"^VIA(\d)(\d)$", name)
    if match:
        return f"M{match.group(1)}", f"M{match.group(2)}"
    if name in vias:
        return vias[name]
    raise Unusable(f"via {name}: layers unknown")


def def_vias(text):
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if match:
        for via in re.finditer(r"-\s+(\S+)(.*?);", match.group(1), re.S):
            metals = sorted(set(re.findall(r"\b(M\d)\b", via.group(2))))
            if len(metals) == 2:
                vias[via.group(1)] = tuple(metals)
    return vias


class Element:
    def __init__(self, text, widths, vias):
        self.text = text
        words = text.strip()
        match = re.match(r"^(M\d)\s+" + POINT + r"\s*(.*)$", words, re.S)
        if not match:
            raise Unusable(f"wire element not read: {words}")
        layer, x, y, _ext, rest = match.groups()
        x, y = int(x), int(y)
        self.patch = False
        half = widths[layer] // 2
        second = re.match(r"^" + POINT + r"\s*$", rest)
        if second:
            x2 = x if second.group(1) == "*" else int(second.group(1))
            y2 = y if second.group(2) == "*" else int(second.group(2))
            self.shapes = [(layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)]
            self.ends = [(layer, x - half, y - half, x + half, y + half),
                         (layer, x2 - half, y2 - half, x2 + half, y2 + half)]
        elif re.match(r"^RECT\s*\(", rest):
            numbers = [int(word) for word in re.findall(r"-?\d+", rest)]
            if len(numbers) != 4:
                raise Unusable(f"patch not read: {words}")
            # A patch belongs to the via or wire end at its anchor point
            self.shapes = [(layer, min(x, x + numbers[0]), min(y, y + numbers[1]),
                            max(x, x + numbers[2]), max(y, y + numbers[3]))]
            self.patch = True
        elif re.match(r"^\S+$", rest):
            bottom, top = via_layers(rest, vias)
            if bottom != layer:
                raise Unusable(f"via {rest} does not start on {layer}")
            self.shapes = [(bottom, x, y, x, y), (top, x, y, x, y)]
            self.via = rest
        else:
            raise Unusable(f"wire element not read: {words}")
        self.layers = sorted({shape[0] for shape in self.shapes} |
                             ({f"V{layer[1]}"} if hasattr(self, "via") else set()))

    def touches(self, layer, box):
        return any(shape[0] == layer and shape[1] <= box[2] and box[0] <= shape[3]
                   and shape[2] <= box[3] and box[1] <= shape[4] for shape in self.shapes)

    def meets(self, other):
        return any(other.touches(shape[0], shape[1:]) for shape in self.shapes)


def above(element, top):
    """The element has a shape on a layer above the change's top metal, or on the cut above it"""
    limit = int(top[1:])
    return any((layer[0] == "M" and int(layer[1:]) > limit) or (layer[0] == "V" and int(layer[1:]) >= limit)
               for layer in element.layers)


def prune(statement, kept_pins, lost_pins, widths, vias, top):
    head, _, routing = statement.partition("+ ROUTED")
    if not routing:
        raise Unusable("no wires")
    routing = routing.rstrip().rstrip(";")
    texts = [text for text in re.split(r"\bNEW\b", routing)]
    elements = [Element(text, widths, vias) for text in texts]
    count = len(elements)
    near = [[j for j in range(count) if j != i and elements[i].meets(elements[j])] for i in range(count)]
    def on(element, pins):
        return any(element.touches(shape[0], shape[1:]) for pin in pins for shape in pin)

    on_kept = [on(element, kept_pins) for element in elements]
    on_lost = [on(element, lost_pins) for element in elements]
    if not any(on_lost):
        raise Unusable("no wire reaches a disconnected pin")

    # A branch that climbs above the change's top metal is cut only up to
    # there, and the rest stays as a stub, so those layers stay as they are.
    removed = set(i for i in range(count) if on_lost[i] and not on_kept[i] and not above(elements[i], top))
    changed = True
    while changed:
        changed = False
        for i in range(count):
            if i in removed or on_kept[i] or above(elements[i], top):
                continue
            wires = [j for j in near[i] if j not in removed and not elements[j].patch]
            touches_removed = any(j in removed for j in near[i])
            if elements[i].patch:
                if touches_removed and not wires:
                    removed.add(i)
                    changed = True
            elif touches_removed and len(wires) <= 1:
                removed.add(i)
                changed = True
            elif touches_removed and hasattr(elements[i], "ends") and not all(
                    any(elements[j].touches(end[0], end[1:]) for j in wires) for end in elements[i].ends):
                # A wire left with one free end is a stub beyond a branch
                removed.add(i)
                changed = True
            elif touches_removed and hasattr(elements[i], "via"):
                # A via left with nothing on one of its metals would leave
                # its enclosure below the minimum area.
                sides = [[j for j in wires if elements[j].touches(shape[0], shape[1:])]
                         for shape in elements[i].shapes]
                if not all(sides):
                    removed.add(i)
                    changed = True

    # The kept wires must still join every kept pin
    kept = [i for i in range(count) if i not in removed]
    parent = {i: i for i in kept}

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in kept:
        for j in near[i]:
            if j in parent:
                parent[root(i)] = root(j)
    pin_roots = set()
    for pin in kept_pins:
        touching = [i for i in kept if on(elements[i], [pin])]
        if not touching:
            raise Unusable(f"a kept pin at {pin[0]} lost its wire")
        pin_roots.add(root(touching[0]))
        for i in touching[1:]:
            if root(i) != root(touching[0]):
                pin_roots.add(root(i))
    if len(pin_roots) > 1:
        raise Unusable(f"the kept wires fall apart into {len(pin_roots)} pieces")

    layers = {}
    for i in removed:
        for layer in elements[i].layers:
            layers[layer] = layers.get(layer, 0) + 1
    body = "\n      NEW".join(texts[i] for i in kept)
    return head + "+ ROUTED" + body.rstrip() + " ;", len(removed), layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = open(args.change).read()
    widths = layer_widths(args.lef)
    vias = def_vias(text)
    macros = cell_pins(args.cell_lef)
    places = placements(text)
    pins = {}
    for line in open(args.pins):
        words = line.rstrip("\n").split("\t")
        if words[0] == "net":
            continue
        if len(words) != 8:
            raise Unusable(f"{args.pins}: line not read: {line.strip()}")
        net, inst, pin, state = words[:4]
        pins.setdefault(net, {"kept": [], "lost": []})[state].append(pin_shapes(inst, pin, places, macros))
    if not pins:
        raise Unusable(f"{args.pins}: no nets")

    start, end = nets_section(text, args.change)
    found, order = statements(text[start:end])
    rows = []
    for net, boxes in sorted(pins.items()):
        if net not in found:
            raise Unusable(f"{args.change}: no net {net}")
        try:
            found[net], count, layers = prune(found[net], boxes["kept"], boxes["lost"], widths, vias,
                                              args.top_layer)
        except Unusable as error:
            raise Unusable(f"net {net}: {error}")
        rows.append((net, len(boxes["lost"]), len(boxes["kept"]), count, layers))

    body = "\n" + "\n".join(found[name] for name in order) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end + 1:])
    with open(args.report, "w") as handle:
        handle.write("net\tpins_lost\tpins_kept\telements_cut\tlayers_cut\n")
        for net, lost, kept, count, layers in rows:
            handle.write(f"{net}\t{lost}\t{kept}\t{count}\t"
                         + " ".join(f"{layer}:{number}" for layer, number in sorted(layers.items())) + "\n")
    every = {}
    for row in rows:
        for layer, number in row[4].items():
            every[layer] = every.get(layer, 0) + number
    print(f"prune: {len(rows)} nets cut back, layers touched: "
          + " ".join(f"{layer}:{number}" for layer, number in sorted(every.items())))


if __name__ == "__main__":
    try:
        main()
    except (Unusable, OSError) as error:
        print(f"prune: {error}", file=sys.stderr)
        sys.exit(1)
