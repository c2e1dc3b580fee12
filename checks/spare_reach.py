#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_reach.py  Spare groups far from logic, and their clock cost
# ------------------------------------------------------------------

import argparse
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares import GROUP, NO_LOGIC, Unusable, read_def, read_lefs, read_plan  # noqa: E402

FLOP_ROLE = re.compile(r"^flop\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
TOLERANCE = 0.005


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unusable(str(error))


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unusable(f"{where}: {text!r} is no number")


def table(path, header):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unusable(f"{path}: no header {' '.join(header)}")
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unusable(f"{path}:{index}: {len(fields)} fields, not {len(header)}")
        rows[plain(fields[0])] = fields[1:]
    return rows


# ------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------

def read_libraries(run):
    path = os.path.join(run, "power", "power.tcl")
    script = read_text(path)
    libs = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
    spef = re.search(r'set ::so::spef "([^"]*)"', script)
    if not libs or not spef:
        raise Unusable(f"{path}: no library list or no SPEF")
    if os.path.basename(spef.group(1)) != "TT.spef":
        raise Unusable(f"{path}: the power was computed on {spef.group(1)}, not TT.spef")
    return re.findall(r'"([^"]+)"', libs.group(1))


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    for index, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Unusable(f"{path}:{index}: unreadable activity: {line[:80]}")
        where = f"{path}:{index}"
        activity[plain(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise Unusable(f"{path}: no activity")
    return activity


def read_instances(run):
    """instance -> (cell, internal W, switching W, leakage W)"""
    path = os.path.join(run, "power", "instances.tsv")
    rows = table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    return {name: (fields[0], *(number(f, f"{path}: {name}") for f in fields[1:4])) for name, fields in rows.items()}


def read_flop_power(path):
    """flop -> (internal W as run, internal W of the clock pin alone)"""
    rows = table(path, ["instance", "internal_w", "clock_internal_w"])
    return {name: tuple(number(f, f"{path}: {name}") for f in fields) for name, fields in rows.items()}


# ------------------------------------------------------------------
# Liberty: supply and pin capacitance of the cells in question
# ------------------------------------------------------------------

def block_end(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    raise Unusable("unbalanced braces in a library")


def read_liberty(paths, wanted):
    """cell -> (supply V, {pin: capacitance fF})"""
    cells = {}
    for path in paths:
        text = read_text(path)
        found = [c for c in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
                 if c.group(1) in wanted and c.group(1) not in cells]
        if not found:
            continue
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        supply = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
        if not unit or not supply or unit.group(2).lower() not in ("ff", "pf"):
            raise Unusable(f"{path}: no capacitive_load_unit in ff or pf, or no nom_voltage")
        scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
        for cell in found:
            body = text[cell.end() - 1:block_end(text, cell.end() - 1)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end() - 1:block_end(body, pin.end() - 1)]
                values = re.findall(r"^\s*(?:capacitance|rise_capacitance|fall_capacitance)\s*:\s*([\d.eE+-]+)",
                                    head, re.M)
                if values:
                    pins[pin.group(1)] = max(float(v) for v in values) * scale
            cells[cell.group(1)] = (float(supply.group(1)), pins)
    missing = wanted - set(cells)
    if missing:
        raise Unusable(f"no library of the run holds {', '.join(sorted(missing))}")
    return cells


# ------------------------------------------------------------------
# SPEF: the RC networks of the nets in question
# ------------------------------------------------------------------

def read_spef(path, wanted):
    """net -> {total fF, root (node, owner, pin), sinks {node: (owner, pin)},
    caps {node: fF}, edges [(node, node)]}"""
    names, nets, scale = {}, {}, None
    net, section = None, None

    def resolve(token):
        return plain(names.get(token[1:], token) if token.startswith("*") else token)

    try:
        handle = open(path)
    except OSError as error:
        raise Unusable(str(error))
    with handle:
        for index, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            where = f"{path}:{index}"

            # Header, name map and ports
            if net is None:
                if head == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in ("FF", "PF"):
                        raise Unusable(f"{where}: unreadable *C_UNIT")
                    scale = float(words[1]) * (1000.0 if words[2].upper() == "PF" else 1.0)
                elif head == "*NAME_MAP":
                    section = "map"
                elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                elif head == "*D_NET":
                    if len(words) != 3 or scale is None:
                        raise Unusable(f"{where}: unreadable *D_NET, or no *C_UNIT before it")
                    name = resolve(words[1])
                    net = False
                    if name in wanted:
                        net = {"name": name, "id": words[1], "total": number(words[2], where) * scale,
                               "root": None, "sinks": {}, "caps": {}, "edges": [], "pins": set()}
                    section = None
                elif section == "map" and head.startswith("*") and len(words) == 2:
                    names[head[1:]] = words[1]
                continue

            # One net
            if head == "*END":
                if net:
                    if net["root"] is None:
                        raise Unusable(f"{where}: {net['name']} has no driver")
                    nets[net["name"]] = net
                net = None
            elif net is False:
                continue
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif section == "*CONN" and head in ("*I", "*P") and len(words) >= 3:
                node = words[1]
                net["pins"].add(node)
                if head == "*P":
                    owner, pin = "PIN", resolve(node)
                else:
                    instance, _, pin = node.rpartition(":")
                    owner = resolve(instance)
                if (head == "*I" and words[2] == "O") or (head == "*P" and words[2] == "I"):
                    if net["root"] is not None:
                        raise Unusable(f"{where}: {net['name']} has two drivers")
                    net["root"] = (node, owner, pin)
                else:
                    net["sinks"][node] = (owner, pin)
            elif section == "*CAP" and len(words) in (3, 4):
                value = number(words[-1], where) * scale
                own = [e for e in words[1:-1] if e.startswith(net["id"] + ":") or e in net["pins"]]
                if len(own) != 1:
                    raise Unusable(f"{where}: capacitance of {net['name']} on no node of it")
                net["caps"][own[0]] = net["caps"].get(own[0], 0.0) + value
            elif section == "*RES" and len(words) == 4:
                number(words[3], where)
                net["edges"].append((words[1], words[2]))
            else:
                raise Unusable(f"{where}: unreadable line in {section or 'no section'} of {net['name']}")
    if net is not None:
        raise Unusable(f"{path}: ends inside a *D_NET")
    if scale is None:
        raise Unusable(f"{path}: no *C_UNIT")
    return nets


def branch_capacitance(net, chosen):
    """Wire capacitance (fF) of the part of a net that leads to the chosen sinks alone"""
    neighbours = {}
    for a, b in net["edges"]:
        neighbours.setdefault(a, []).append(b)
        neighbours.setdefault(b, []).append(a)
    root = net["root"][0]
    parent, order = {root: None}, [root]
    for node in order:
        for other in neighbours.get(node, []):
            if other not in parent:
                parent[other] = node
                order.append(other)
    if len(net["edges"]) != len(order) - 1:
        raise Unusable(f"{net['name']}: the RC network is not a tree "
                       f"({len(net['edges'])} resistors, {len(order)} nodes reached)")
    stray = [n for n in list(net["caps"]) + list(net["sinks"]) if n not in parent]
    if stray:
        raise Unusable(f"{net['name']}: {len(stray)} nodes off the driver's tree, {stray[0]} first")

    # What lies below each node: no sink, chosen sinks alone, or others
    below = dict.fromkeys(order)
    for node, owner_pin in net["sinks"].items():
        below[node] = "chosen" if owner_pin in chosen else "other"
    for node in reversed(order[1:]):
        up = parent[node]
        if below[node] is not None:
            below[up] = below[node] if below[up] in (None, below[node]) else "other"

    # A stub with no sink goes with the branch it hangs from
    inside = {}
    for node in order:
        up = parent[node]
        inside[node] = below[node] == "chosen" or (below[node] is None and up is not None and inside[up])
    return sum(value for node, value in net["caps"].items() if inside[node])


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

class Layout:
    def __init__(self, path, macros):
        cells, pins, nets = read_def(path, macros)
        self.path = path
        self.macros = macros
        self.cells = {plain(n): c for n, c in cells.items()}
        self.pins = {(plain(i), p): plain(n) for (i, p), n in pins.items()}
        self.nets = {plain(n): [(plain(i), p) for i, p in c] for n, c in nets.items()}

    def master(self, name):
        return self.cells[name][0]

    def signal_pins(self, name, direction):
        return [p for p, (d, use) in self.macros[self.master(name)][2].items()
                if d == direction and use not in ("POWER", "GROUND") and (name, p) in self.pins]

    def driver(self, net):
        found = [(i, p) for i, p in self.nets[net]
                 if i == "PIN" or self.macros[self.master(i)][2][p][0] == "OUTPUT"]
        if len(found) != 1:
            raise Unusable(f"{self.path}: net {net} has {len(found)} drivers")
        return found[0]


def spare_serving(layout):
    """Cells that exist for the spares: every load a spare or such a cell,
    or a one-input cell fed by a spare or by such a cell"""
    loads, drivers, single = {}, {}, set()
    for name, cell in layout.cells.items():
        if name.startswith("spare_") or NO_LOGIC.match(cell[0]):
            continue
        outputs = layout.signal_pins(name, "OUTPUT")
        inputs = layout.signal_pins(name, "INPUT")
        loads[name] = [i for p in outputs for i, _ in layout.nets[layout.pins[name, p]] if i != name]
        drivers[name] = [i for p in inputs for i, q in layout.nets[layout.pins[name, p]]
                         if i == "PIN" or (i != name and layout.macros[layout.master(i)][2][q][0] == "OUTPUT")]
        if len(inputs) == 1:
            single.add(name)

    serving = set()

    def served(name):
        return name.startswith("spare_") or name in serving

    changed = True
    while changed:
        changed = False
        for name in loads:
            if name in serving:
                continue
            forward = loads[name] and all(i != "PIN" and served(i) for i in loads[name])
            backward = name in single and drivers[name] and all(i != "PIN" and served(i) for i in drivers[name])
            if forward or backward:
                serving.add(name)
                changed = True
    return serving


def spread(layout, sinks):
    """Clock sinks, tree buffers and nets that serve the given flop clock pins alone"""
    sinks, buffers = set(sinks), set()
    changed = True
    while changed:
        changed = False
        for net in {layout.pins[s] for s in sinks}:
            driver = layout.driver(net)
            owner = driver[0]
            if owner == "PIN" or owner in buffers or not all(c in sinks for c in layout.nets[net] if c != driver):
                continue
            inputs = layout.signal_pins(owner, "INPUT")
            if layout.master(owner).startswith("ICG"):
                inputs = ["CLK"]
            if len(inputs) != 1:
                raise Unusable(f"{owner} clocks spare flops alone but has {len(inputs)} inputs")
            buffers.add(owner)
            sinks.add((owner, inputs[0]))
            changed = True
    return sinks, buffers


# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--flop-power", required=True, help="table of spare_power.tcl")
    parser.add_argument("--spef", help="parasitics, the run's parasitics/TT.spef if not given")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sites", default="flow/spare_sites.txt")
    parser.add_argument("--limit", type=float, default=20.0, help="reach of a group, um")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    try:
        figures = measure(args)
    except Unusable as error:
        print(f"FAIL  spare-reach  {error}")
        sys.exit(1)
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL  spare-reach  stopped on {type(error).__name__} {error}")
        sys.exit(1)
    lines = report(args, figures)
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def measure(args):
    plan, expected = read_plan(args.settings, args.sites)
    layout = Layout(args.def_file, read_lefs(args.lef))
    cells, pins, nets = layout.cells, layout.pins, layout.nets

    # Groups and their flops, complete as planned
    groups = {}
    for name in cells:
        match = GROUP.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    lacking = [g for g in range(expected) if set(groups.get(g, {})) != set(plan)]
    if lacking or len(groups) != expected:
        raise Unusable(f"{args.def_file}: {len(groups)} spare groups, {expected} of {len(plan)} cells each "
                       f"expected from {args.sites}; missing or incomplete: "
                       f"{' '.join(f'{g:02d}' for g in lacking) or 'none'}")
    flops = {g: sorted(n for r, n in m.items() if FLOP_ROLE.match(r)) for g, m in groups.items()}
    clock_pin = {}
    for name in (n for members in flops.values() for n in members):
        clocks = [p for p, (_, use) in layout.macros[layout.master(name)][2].items() if use == "CLOCK"]
        if len(clocks) != 1 or (name, clocks[0]) not in pins:
            raise Unusable(f"{args.def_file}: {name} has no connected clock pin")
        clock_pin[name] = clocks[0]
    every = sorted(clock_pin)

    # Reach: group centre to the nearest functional cell's centre
    serving = spare_serving(layout)
    logic = [(n, c[2], c[3]) for n, c in cells.items() if not n.startswith("spare_") and not NO_LOGIC.match(c[0])]
    reach = {}
    for group, members in sorted(groups.items()):
        x = sum(cells[n][2] for n in members.values()) / len(members)
        y = sum(cells[n][3] for n in members.values()) / len(members)
        distances = sorted((math.hypot(lx - x, ly - y), n) for n, lx, ly in logic)
        within = [n for d, n in distances if d <= args.limit]
        other = next(((d, n) for d, n in distances if n not in serving), (math.inf, "-"))
        reach[group] = {"centre": (x, y), "nearest": distances[0], "within": len(within),
                        "serving": sum(n in serving for n in within), "other": other}
    isolated = [g for g, r in reach.items() if r["nearest"][0] > args.limit]
    alone = [g for g, r in reach.items() if r["other"][0] > args.limit]

    # Inputs of the power figures
    all_sinks, _ = spread(layout, {(n, clock_pin[n]) for n in every})
    clock_nets = {pins[s] for s in all_sinks}
    instances = read_instances(args.run)
    flop_power = read_flop_power(args.flop_power)
    activity = read_activity(args.run)
    libs = read_libraries(args.run)
    spef_path = args.spef or os.path.join(args.run, "parasitics", "TT.spef")
    spef = read_spef(spef_path, clock_nets)
    absent = sorted(clock_nets - set(spef))
    if absent:
        raise Unusable(f"{spef_path}: no *D_NET for {', '.join(absent[:4])}" + (" ..." if len(absent) > 4 else ""))
    liberty = read_liberty(libs, {layout.master(i) for net in clock_nets for i, _ in nets[net] if i != "PIN"})

    # Each net as the DEF has it, driven as the activity says
    density, supply = {}, set()
    for net in sorted(clock_nets):
        record = spef[net]
        if set(record["sinks"].values()) | {record["root"][1:]} != set(nets[net]):
            raise Unusable(f"{spef_path}: {net} joins {len(record['sinks']) + 1} pins, "
                           f"{len(nets[net])} in {args.def_file}")
        owner, pin = record["root"][1:]
        key = pin if owner == "PIN" else f"{owner}.{pin}"
        if key not in activity:
            raise Unusable(f"no activity for {key}, the driver of {net}")
        density[net] = activity[key][0]
        if owner != "PIN":
            supply.add(liberty[layout.master(owner)][0])
    if len(supply) != 1:
        raise Unusable(f"the clock drivers' libraries give {len(supply) or 'no'} supplies")
    volts = supply.pop()
    for name in every:
        net = pins[name, clock_pin[name]]
        if activity.get(f"{name}.{clock_pin[name]}", (None,))[0] != density[net]:
            raise Unusable(f"{name}.{clock_pin[name]} toggles otherwise than the driver of {net}")
        if name not in instances or name not in flop_power:
            raise Unusable(f"{name} is not in the run's instance table or in {args.flop_power}")
        if abs(flop_power[name][0] - instances[name][1]) > TOLERANCE * instances[name][1]:
            raise Unusable(f"{name}: {1e6 * flop_power[name][0]:.4f} uW internal in {args.flop_power}, "
                           f"{1e6 * instances[name][1]:.4f} uW in the run's instance table")

    def capacitance(owner, pin):
        caps = liberty[layout.master(owner)][1]
        if pin not in caps:
            raise Unusable(f"no capacitance for pin {pin} of {layout.master(owner)}")
        return caps[pin]

    def switching(farads, net):
        return 0.5 * farads * 1e-15 * volts ** 2 * density[net]

    # Self-check: each whole net against the run's switching power of its driver
    worst, checked = (0.0, None), 0
    for net in sorted(clock_nets):
        record = spef[net]
        wire = sum(record["caps"].values())
        if abs(wire - record["total"]) > 1e-3 + 1e-3 * record["total"]:
            raise Unusable(f"{spef_path}: {net} node capacitances add to {wire:.4f} fF, "
                           f"*D_NET gives {record['total']:.4f} fF")
        owner = record["root"][1]
        if owner == "PIN":
            continue
        if any(o == "PIN" for o, _ in record["sinks"].values()):
            raise Unusable(f"{net} reaches a port, whose load the parasitics do not hold")
        if owner not in instances:
            raise Unusable(f"{owner} is not in the run's instance table")
        load = wire + sum(capacitance(o, p) for o, p in record["sinks"].values())
        signoff = instances[owner][2]
        mismatch = abs(switching(load, net) - signoff) / max(signoff, 1e-12)
        if mismatch > TOLERANCE:
            raise Unusable(f"{net}: {1e6 * switching(load, net):.3f} uW from the parasitics, "
                           f"{1e6 * signoff:.3f} uW in the run's instance table")
        worst = max(worst, (mismatch, net))
        checked += 1

    def cost(chosen):
        sinks, buffers = spread(layout, {(n, clock_pin[n]) for n in chosen})
        branches = {net: branch_capacitance(spef[net], sinks) for net in {pins[s] for s in sinks}}
        return {
            "flops": len(chosen),
            "internal": sum(flop_power[n][1] for n in chosen),
            "pin": sum(switching(capacitance(n, clock_pin[n]), pins[n, clock_pin[n]]) for n in chosen),
            "wire": sum(switching(farads, net) for net, farads in branches.items()),
            "buffers": sum(instances[b][1] for b in buffers)
            + sum(switching(capacitance(i, p), pins[i, p]) for i, p in sinks if i in buffers),
            "leakage": sum(instances[b][3] for b in buffers),
            "buffer_list": sorted(buffers),
            "branches": branches,
        }

    nets_table = []
    everything = cost(every)
    for net, farads in sorted(everything["branches"].items(), key=lambda item: -item[1]):
        record = spef[net]
        nets_table.append((net, record["root"][1], len(record["sinks"]),
                           sum(s in all_sinks for s in record["sinks"].values()),
                           record["total"], farads, switching(farads, net)))
    return {
        "volts": volts, "density": density[pins[every[0], clock_pin[every[0]]]], "spef": spef_path,
        "checked": checked, "worst": worst, "groups": len(groups), "reach": reach,
        "isolated": isolated, "alone": alone,
        "sets": [(f"isolated groups ({len(isolated)})", cost([n for g in isolated for n in flops[g]])),
                 (f"groups alone with spare-serving cells ({len(alone)})",
                  cost([n for g in alone for n in flops[g]])),
                 ("all spare flops", everything)],
        "per_group": {g: cost(flops[g]) for g in sorted(groups)},
        "nets": nets_table,
        "buffers": [(b, cells[b][0], instances[b][1]) for b in everything["buffer_list"]],
    }


def total(figure):
    return figure["internal"] + figure["pin"] + figure["wire"] + figure["buffers"]


def report(args, f):
    lines = [f"spare reach of {args.def_file}, power of run {args.run}",
             f"supply {f['volts']:.3f} V, clock pins toggle {f['density']:.6g} times a second "
             f"({f['density'] / 2e9:.6f} GHz), parasitics {f['spef']}",
             f"self-check: {f['checked']} clock nets against the run's switching power, worst "
             f"{100 * f['worst'][0]:.3f}% ({f['worst'][1]})",
             "",
             f"{'group':<5} {'x um':>8} {'y um':>8}  {'nearest functional cell':<44} {'um':>6} {'cells':>6} "
             f"{'serve':>6}  {'nearest cell not serving':<44} {'um':>6} {'own uW':>7} {'wire':>6}"]
    for group, r in sorted(f["reach"].items()):
        (x, y), (near, name), (far, other) = r["centre"], r["nearest"], r["other"]
        own = f["per_group"][group]
        lines.append(f"{group:02d}    {x:>8.3f} {y:>8.3f}  {name[:44]:<44} {near:>6.2f} {r['within']:>6} "
                     f"{r['serving']:>6}  {other[:44]:<44} {far:>6.2f} {1e6 * total(own):>7.3f} "
                     f"{1e6 * own['wire']:>6.3f}")
    lines += ["",
              f"cells: functional cells within {args.limit:g} um; serve: those of them that exist for the spares "
              "(every load a spare or such a cell, or one input fed by one); own: the clock cost of the group's "
              "flops alone, wire: its wire part",
              "",
              f"{'flops':<44} {'count':>5} {'pin internal':>12} {'pin charge':>10} {'wire':>8} {'buffers':>8} "
              f"{'total uW':>9}"]
    for label, figure in f["sets"]:
        lines.append(f"{label:<44} {figure['flops']:>5} {1e6 * figure['internal']:>12.3f} "
                     f"{1e6 * figure['pin']:>10.3f} {1e6 * figure['wire']:>8.3f} {1e6 * figure['buffers']:>8.3f} "
                     f"{1e6 * total(figure):>9.3f}")
    lines += ["", f"{'clock net':<28} {'driver':<28} {'sinks':>5} {'spare':>5} {'wire fF':>8} {'spare fF':>8} "
                  f"{'uW':>7}"]
    for net, driver, sinks, spare, wire, farads, watts in f["nets"]:
        lines.append(f"{net:<28} {driver:<28} {sinks:>5} {spare:>5} {wire:>8.3f} {farads:>8.3f} {1e6 * watts:>7.3f}")
    everything = f["sets"][-1][1]
    lines += ["spare: sinks that are spare flop clock pins or inputs of buffers that clock spare flops alone; "
              "spare fF: wire that leads to those sinks alone"]
    lines += ["", f"tree buffers that clock spare flops alone: {len(f['buffers'])}, "
                  f"their leakage of {1e9 * everything['leakage']:.2f} nW left out"]
    lines += [f"    {name:<28} {cell:<22} internal {1e6 * watts:.3f} uW" for name, cell, watts in f["buffers"]]
    lines += ["",
              f"isolated groups: {' '.join(f'{g:02d}' for g in f['isolated']) or 'none'}",
              f"groups alone with spare-serving cells: {' '.join(f'{g:02d}' for g in f['alone']) or 'none'}",
              f"PASS  spare-reach  {len(f['isolated'])} of {f['groups']} groups without a functional cell within "
              f"{args.limit:g} um; {everything['flops']} spare flops {1e6 * total(everything):.1f} uW "
              f"(clock pins {1e6 * everything['internal']:.1f} internal + {1e6 * everything['pin']:.1f} charge, "
              f"wire {1e6 * everything['wire']:.1f}, buffers {1e6 * everything['buffers']:.1f})"]
    return lines


if __name__ == "__main__":
    main()
