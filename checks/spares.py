#!/usr/bin/env python3
# ------------------------------------------------------------------
# spares.py  Spare cells of a placed or routed DEF
# ------------------------------------------------------------------
# Measures the spare groups of the plan (flow/spares.tcl): their mix,
# ties and clocks, placement status, spread over the design's cells,
# area, and the design's own size beside them. One PASS or FAIL line
# an item; a check that cannot run fails.

import argparse
import csv
import re
import sys

GROUP = re.compile(r"^spare_g(\d+)_(\w+)$")
GATING = re.compile(r"^spare_clock_(\d+)_(gate|enable|tie)$")
GATING_FUNCTIONS = {"gate": "clock gate", "enable": "gate enable", "tie": "tie high"}
TIE_NET = re.compile(r"^spare_g(\d+)_(lo|hi)$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")
FUNCTIONS = [(r"SDFH", "scan flip-flop"), (r"INV", "inverter"), (r"BUF", "buffer"),
             (r"NAND2x", "NAND2"), (r"NOR2x", "NOR2"), (r"AO22x", "2:1 select"),
             (r"AO\d", "AND-OR"), (r"OA\d", "OR-AND"), (r"XOR2x", "XOR2"), (r"XNOR2x", "XNOR2"),
             (r"TIELO", "tie low"), (r"TIEHI", "tie high")]
MIX = {"scan flip-flop": 2, "inverter": 2, "buffer": 2, "NAND2": 1, "NOR2": 1, "AND-OR": 1,
       "OR-AND": 1, "2:1 select": 1, "XOR2/XNOR2": 1, "tie low": 1, "tie high": 1}
SWAPPED = {"E", "W", "FE", "FW"}
LISTED = 15


class Unusable(Exception):
    pass


def function_of(name, master):
    return next((word for pattern, word in FUNCTIONS if re.match(pattern, master)), None)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unusable(str(error))


def read_lefs(paths):
    """MACRO name -> (width, height in um, {pin: (direction, use)})"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                macros[macro] = [None, None, {}]
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unusable(f"{path}: unreadable size of {macro}: {line.strip()}")
                macros[macro][0:2] = float(words[1]), float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][2][pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[0] in ("DIRECTION", "USE"):
                macros[macro][2][pin][words[0] == "USE"] = words[1]
            elif macro and words[0] == "END" and words[1:] == [macro]:
                if macros[macro][0] is None:
                    raise Unusable(f"{path}: {macro} has no SIZE")
                macro = pin = None
    return macros


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", match.end()) if match else -1
    if end < 0:
        raise Unusable(f"{path}: no {name} section")
    statements = [s.strip() for s in re.split(r"(?<!\\);", text[match.end():end])]
    statements = [s for s in statements if s]
    if len(statements) != int(match.group(1)):
        raise Unusable(f"{path}: {name} {match.group(1)} announced, {len(statements)} found")
    return statements


def read_def(path, macros):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unusable(f"{path}: no UNITS DISTANCE MICRONS")
    unit = int(units.group(1))
    cells = {}
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unusable(f"{path}: unreadable component: {statement[:80]}")
        name, master = match.groups()
        if master not in macros:
            raise Unusable(f"{path}: {name} is a {master}, which no LEF holds")
        spot = place.search(statement)
        if not spot:
            raise Unusable(f"{path}: {name} is not placed")
        status, x, y, orient = spot.groups()
        width, height = macros[master][0] * unit, macros[master][1] * unit
        if orient in SWAPPED:
            width, height = height, width
        cells[name] = (master, status, (int(x) + width / 2) / unit, (int(y) + height / 2) / unit, orient)
    pins, nets = {}, {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s", statement, 1)[0]
        match = re.fullmatch(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*", head, re.S)
        if not match:
            raise Unusable(f"{path}: unreadable net: {head[:80]}")
        net = match.group(1)
        nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        for inst, pin in nets[net]:
            if inst != "PIN" and inst not in cells:
                raise Unusable(f"{path}: net {net} reaches {inst}, which is no component")
            pins[inst, pin] = net
    return cells, pins, nets


def read_plan(settings, sites):
    block = re.search(r"^set\s+spare_group_cells\s+\{(.*?)^\}", read(settings), re.M | re.S)
    entries = re.findall(r"\{\s*(\w+)\s+(\S+)[^}]*\}", block.group(1)) if block else []
    if not entries:
        raise Unusable(f"{settings}: no spare_group_cells")
    lines = [l for l in read(sites).splitlines() if l.strip() and not l.lstrip().startswith("#")]
    if not lines:
        raise Unusable(f"{sites}: no group centres")
    return dict(entries), len(lines)


def read_in_use(path):
    """instance -> (group, use)"""
    lines = [l for l in read(path).splitlines() if l.strip() and not l.startswith("#")]
    if not lines or lines[0].split("\t") != ["instance", "group", "use"]:
        raise Unusable(f"{path}: no header instance, group, use")
    in_use = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"\d+", fields[1]) or not fields[0] or not fields[2].strip():
            raise Unusable(f"{path}: unreadable line: {line}")
        if fields[0] in in_use:
            raise Unusable(f"{path}: {fields[0]} is listed twice")
        in_use[fields[0]] = (int(fields[1]), fields[2].strip())
    if not in_use:
        raise Unusable(f"{path}: no spares listed")
    return in_use


def report(verdicts, item, passed, detail, faults=()):
    for fault in list(faults)[:LISTED]:
        print(f"    {fault}")
    if len(faults) > LISTED:
        print(f"    ... and {len(faults) - LISTED} more")
    print(f"{'PASS' if passed else 'FAIL'}  spares-{item}  {detail}")
    verdicts.append(passed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sites", default="flow/spare_sites.txt")
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance to a group, um")
    parser.add_argument("--area-min", type=float, required=True, help="um2")
    parser.add_argument("--area-max", type=float, required=True, help="um2")
    parser.add_argument("--ref-cells", type=int, required=True)
    parser.add_argument("--ref-area", type=float, required=True, help="um2")
    parser.add_argument("--tolerance", type=float, default=0.02, help="share, 0 to 1")
    parser.add_argument("--list", help="CSV of the spare instances")
    parser.add_argument("--in-use", help="TSV of the spares that a metal-only change has connected")
    args = parser.parse_args()

    try:
        plan, expected = read_plan(args.settings, args.sites)
        macros = read_lefs(args.lef)
        cells, pins, nets = read_def(args.def_file, macros)
        gating = {name: cell for name, cell in cells.items() if GATING.match(name)}
        spares = {name: cell for name, cell in cells.items() if name.startswith("spare_") and name not in gating}
        if not spares:
            raise Unusable(f"{args.def_file}: no spare cells")
        in_use = read_in_use(args.in_use) if args.in_use else {}
    except Unusable as error:
        print(f"FAIL  spares-input  {error}")
        sys.exit(1)

    def area(master):
        return macros[master][0] * macros[master][1]

    def net_of(inst, pin):
        return pins.get((inst, pin))

    def others(inst, pin):
        return [p for p in nets.get(net_of(inst, pin), []) if p != (inst, pin)]

    def pins_of(master, direction):
        return [p for p, (d, use) in macros[master][2].items()
                if d == direction and use not in ("POWER", "GROUND")]

    def clocked(name):
        return [i for i, p in others(name, "CLK") if i in cells and p in pins_of(cells[i][0], "OUTPUT")
                and re.match(r"(BUF|INV|CKINV|ICG)", cells[i][0])]

    # A spare flop's QN reaches the next scan input straight or through
    # the hold and slew buffers of the chain, so a load whose single-load
    # buffer path ends at an SI pin or a port counts as the chain.
    def scan_path(inst, pin, depth=0):
        if inst == "PIN" or pin == "SI":
            return True
        master = cells[inst][0]
        outputs = pins_of(master, "OUTPUT")
        if depth < 8 and re.match(r"(BUF|INV|HB)", master) and len(outputs) == 1:
            loads = others(inst, outputs[0])
            return len(loads) == 1 and scan_path(*loads[0], depth + 1)
        return False

    def wiring(name):
        master = spares[name][0]
        word = function_of(name, master)
        group = GROUP.match(name)
        own = {f"spare_g{int(group.group(1)):02d}_{level}" for level in ("lo", "hi")} if group else set()
        kept = ("CLK", "SE", "SI") if word == "scan flip-flop" else ()
        wires = {"tied": [], "design": [], "kept": [], "open": [], "foreign": [], "outputs": [], "loads": 0}
        for pin in pins_of(master, "INPUT"):
            net = net_of(name, pin)
            kind = ("kept" if pin in kept else "open" if net is None else "tied" if net in own
                    else "foreign" if TIE_NET.match(net) else "design")
            wires[kind].append((pin, net))
        for pin in pins_of(master, "OUTPUT"):
            loads = others(name, pin)
            if word == "scan flip-flop":
                planned = [load for load in loads if scan_path(*load)]
            elif word in ("tie low", "tie high") and group:
                planned = [load for load in loads if GROUP.match(load[0]) and load[0] in spares
                           and GROUP.match(load[0]).group(1) == group.group(1)]
            else:
                planned = []
            wires["outputs"].append((pin, net_of(name, pin), len(loads), len(planned)))
            wires["loads"] += len(loads) - len(planned)
        wires["connected"] = bool(wires["design"]) or wires["loads"] > 0
        return wires

    # Groups and the summary, with each cell's Vt
    groups, stray, rows, kinds = {}, [], [], {}
    for name, (master, status, x, y, orient) in sorted(spares.items()):
        function = function_of(name, master) or "unknown"
        group = GROUP.match(name)
        if group:
            groups.setdefault(int(group.group(1)), {})[group.group(2)] = name
        if function == "unknown" or not group:
            stray.append(f"{name} ({master}): no known function or spare name")
        where = str(int(group.group(1))) if group else ""
        rows.append([name, master, function, where, f"{x:.3f}", f"{y:.3f}", orient])
        vt = VT.search(master)
        kind = kinds.setdefault((master, function, vt.group(1) if vt else "-"), [0, 0.0])
        kind[0] += 1
        kind[1] += area(master)
    for name, (master, status, x, y, orient) in sorted(gating.items()):
        rows.append([name, master, GATING_FUNCTIONS[GATING.match(name).group(2)], "", f"{x:.3f}", f"{y:.3f}", orient])
    print(f"spare cells of {args.def_file}: {len(spares)}, in {len(groups)} groups; "
          f"{len(gating)} cells of the spare clock gates")
    print(f"{'cell':<24} {'function':<16} {'Vt':<3} {'count':>6} {'area um2':>9}")
    for (master, function, vt), (count, total) in sorted(kinds.items()):
        print(f"{master:<24} {function:<16} {vt:<3} {count:>6} {total:>9.2f}")

    verdicts = []
    if args.list:
        try:
            with open(args.list, "w", newline="") as handle:
                writer = csv.writer(handle)
                header = ["instance", "cell", "function", "group", "x_um", "y_um", "orientation"]
                if args.in_use:
                    header += ["in_use", "use"]
                    rows = [row + (["yes", in_use[row[0]][1]] if row[0] in in_use else ["no", ""]) for row in rows]
                writer.writerow(header)
                writer.writerows(rows)
            report(verdicts, "list", True, f"{len(rows)} spares written to {args.list}")
        except OSError as error:
            report(verdicts, "list", False, str(error))

    # 1. Mix, against the plan, and the number of complete groups
    complete, short, differ = {}, [], []
    for group, members in sorted(groups.items()):
        have = {}
        for name in members.values():
            word = function_of(name, spares[name][0])
            word = "XOR2/XNOR2" if word in ("XOR2", "XNOR2") else word
            have[word] = have.get(word, 0) + 1
        missing = [f"{need - have.get(word, 0)} {word}" for word, need in MIX.items() if have.get(word, 0) < need]
        if missing:
            short.append(f"group {group:02d} lacks " + ", ".join(missing))
        else:
            complete[group] = members
        built = {suffix: spares[name][0] for suffix, name in members.items()}
        if built != plan:
            differ.append(f"group {group:02d}: " + ", ".join(f"{s} {built.get(s, 'absent')}, plan {plan.get(s, 'none')}"
                                                             for s in sorted(set(built) | set(plan))
                                                             if built.get(s) != plan.get(s)))
    absent = sorted(set(range(expected)) - set(complete))
    report(verdicts, "groups", len(complete) == expected,
           f"{len(complete)} complete groups, {expected} expected from {args.sites}"
           + (f"; missing or incomplete: {' '.join(f'{g:02d}' for g in absent)}" if absent else ""))
    report(verdicts, "mix", not short and not stray,
           f"{len(groups) - len(short)} of {len(groups)} groups hold " + ", ".join(f"{n} {w}" for w, n in MIX.items())
           + (f"; {len(stray)} spares of no known kind" if stray else ""), short + stray)
    report(verdicts, "plan", not differ, f"{len(groups) - len(differ)} of {len(groups)} groups as spare_group_cells "
           f"in {args.settings} ({len(plan)} cells)", differ)

    # 2. Ties and clocks
    faults = []
    for group, members in sorted(groups.items()):
        ties = {f"spare_g{group:02d}_lo": "tie low", f"spare_g{group:02d}_hi": "tie high"}
        for net, word in ties.items():
            drivers = [i for i, p in nets.get(net, []) if i in spares and function_of(i, spares[i][0]) == word
                       and GROUP.match(i) and int(GROUP.match(i).group(1)) == group]
            if len(drivers) != 1:
                faults.append(f"{net} is not driven by its group's {word} cell")
        for name in members.values():
            if name in in_use:
                continue
            master = spares[name][0]
            word = function_of(name, master)
            if word == "scan flip-flop":
                if net_of(name, "D") != f"spare_g{group:02d}_lo":
                    faults.append(f"{name} D on {net_of(name, 'D') or 'no net'}, not spare_g{group:02d}_lo")
                if not clocked(name):
                    faults.append(f"{name} CLK on {net_of(name, 'CLK') or 'no net'}, driven by no clock tree cell")
                for pin in ("SE", "SI", "QN"):
                    if not others(name, pin):
                        faults.append(f"{name} {pin} is open")
            elif word not in ("tie low", "tie high"):
                for pin in pins_of(master, "INPUT"):
                    if net_of(name, pin) not in ties:
                        faults.append(f"{name} {pin} on {net_of(name, pin) or 'no net'}, not on its group's ties")
                for pin in pins_of(master, "OUTPUT"):
                    if others(name, pin):
                        faults.append(f"{name} {pin} drives {len(others(name, pin))} pins of {net_of(name, pin)}")
    apart = sum(name in spares for name in in_use)
    report(verdicts, "ties", not faults, f"{len(faults)} faults in {len(groups)} groups: "
           "inputs on the group's ties, outputs open, flop D low and CLK on the clock tree"
           + (f"; the {apart} spares in use are judged under spares-in-use" if args.in_use else ""), faults)

    # 2a. Spares in use
    if args.in_use:
        used_groups = sorted({int(GROUP.match(n).group(1)) for n in in_use if n in spares and GROUP.match(n)})
        print(f"spares in use, from {args.in_use}: {len(in_use)}, in groups {' '.join(f'{g:02d}' for g in used_groups)}")
        faults, table, good = [], [], 0
        for name, (group, use) in sorted(in_use.items()):
            if name not in spares:
                faults.append(f"{name} is listed in use but is no spare of the DEF")
                continue
            master, status = spares[name][0], spares[name][1]
            word = function_of(name, master)
            wires = wiring(name)
            own = []
            if not GROUP.match(name) or int(GROUP.match(name).group(1)) != group:
                own.append(f"{name} is listed in group {group:02d}")
            if not wires["connected"]:
                own.append(f"{name} is listed in use but still fully tied")
            if status != "FIXED":
                own.append(f"{name} is {status}")
            own += [f"{name} {pin} is open" for pin, net in wires["open"]]
            own += [f"{name} {pin} on {net}, the tie of another group" for pin, net in wires["foreign"]]
            if word == "scan flip-flop":
                if not clocked(name):
                    own.append(f"{name} CLK on {net_of(name, 'CLK') or 'no net'}, driven by no clock tree cell")
                own += [f"{name} {pin} is open" for pin in ("SE", "SI") if not others(name, pin)]
                if [scan for pin, net, loads, scan in wires["outputs"]] != [1]:
                    own.append(f"{name} QN no longer drives exactly one scan input")
            elif wires["connected"] and wires["loads"] == 0:
                own.append(f"{name} drives no pin")
            faults += own
            good += not own

            # Loads of the chain (flop) or of the own group (tie) shown apart
            outputs = ", ".join(f"{pin} open" if net is None else f"{pin} {net} ({loads} load{'s' * (loads != 1)}"
                                + (f", {kept} {'scan' if word == 'scan flip-flop' else 'spare'})" if kept else ")")
                                for pin, net, loads, kept in wires["outputs"])
            table.append([name, master.split("_")[0],
                          ", ".join(f"{pin} {TIE_NET.match(net).group(2)}" for pin, net in wires["tied"]) or "-",
                          ", ".join(f"{pin} {net}" for pin, net in wires["design"] + wires["kept"]) or "-",
                          outputs, use])

        unlisted = 0
        for name in sorted(set(spares) - set(in_use)):
            wires = wiring(name)
            if wires["connected"]:
                unlisted += 1
                reached = [f"{pin} on {net}" for pin, net in wires["design"]]
                reached += [f"{wires['loads']} load{'s' * (wires['loads'] != 1)} on its output"] if wires["loads"] else []
                faults.append(f"{name} is connected to the design but not listed in use: {', '.join(reached)}")

        heads = ["instance", "cell", "on ties", "on design nets", "output", "use"]
        widths = [max(len(row[i]) for row in table + [heads]) for i in range(len(heads) - 1)]
        for row in [heads] + table:
            print("  " + "  ".join(f"{field:<{width}}" for field, width in zip(row, widths)) + "  " + row[-1])
        report(verdicts, "in-use", not faults, f"{good} of {len(in_use)} spares of {args.in_use} connected and FIXED, "
               f"flops clocked and on their chains; {unlisted} other spare{'s' * (unlisted != 1)} connected to the design",
               faults)

    # 2b. Spare clock gates. A gated spare holds its own state, so it may
    # feed only another spare's scan input: the equivalence check cannot
    # decide a design flop whose scan input it reaches.
    def driver(net):
        found = [(i, p) for i, p in nets.get(net, []) if i in cells and p in pins_of(cells[i][0], "OUTPUT")]
        return found[0] if len(found) == 1 else (None, None)

    def gate_of(flop):
        net = net_of(flop, "CLK")
        for depth in range(16):
            inst, pin = driver(net)
            if inst is None:
                return None
            if inst in gating:
                return inst
            if not re.match(r"(BUF|INV|HB)", cells[inst][0]):
                return None
            net = net_of(inst, "A")
        return None

    def successor(inst, pin="QN", depth=0, beside=()):
        loads = [load for load in others(inst, pin) if load not in beside]
        if len(loads) != 1:
            return None
        load, load_pin = loads[0]
        if load == "PIN" or load_pin == "SI":
            return load
        master = cells[load][0]
        if depth < 8 and re.match(r"(BUF|INV|HB)", master):
            return successor(load, pins_of(master, "OUTPUT")[0], depth + 1)
        return None

    runs = {}
    for name in gating:
        match = GATING.match(name)
        runs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    # The scan enable reaches the spares through the repair's buffers, so
    # each SE net is traced back to the first net not driven by a buffer.
    def source_net(net):
        for depth in range(16):
            inst, pin = driver(net)
            if inst is None or not re.match(r"(BUF|HB)", cells[inst][0]):
                return net
            net = net_of(inst, "A")
        return net

    scan_enable = {source_net(net_of(name, "SE")) for name in spares
                   if function_of(name, spares[name][0]) == "scan flip-flop"}
    flops = [n for n in spares if function_of(n, spares[n][0]) == "scan flip-flop" and n not in in_use]
    gated = {}
    for name in flops:
        gate = gate_of(name)
        if gate is not None:
            gated.setdefault(gate, []).append(name)
    faults = []
    for run, members in sorted(runs.items()):
        tag = f"spare_clock_{run:02d}"
        if sorted(members) != ["enable", "gate", "tie"]:
            faults.append(f"{tag} has {', '.join(sorted(members))}, not a gate, an enable register and a tie")
            continue
        gate, enable, tie = members["gate"], members["enable"], members["tie"]
        kinds = {gate: "ICG", enable: "SDFH", tie: "TIEHI"}
        faults += [f"{n} is a {cells[n][0]}, not {k}" for n, k in kinds.items() if not cells[n][0].startswith(k)]
        if any(f.startswith(tuple(kinds)) for f in faults):
            continue
        tie_net = net_of(tie, pins_of(cells[tie][0], "OUTPUT")[0])
        if tie_net is None or net_of(enable, "D") != tie_net or len(nets[tie_net]) != 2:
            faults.append(f"{enable} D on {net_of(enable, 'D') or 'no net'}, not on {tie} alone")
        if net_of(gate, "ENA") is None or net_of(gate, "ENA") != net_of(enable, "QN"):
            faults.append(f"{gate} ENA on {net_of(gate, 'ENA') or 'no net'}, not on {enable} QN")
        if source_net(net_of(gate, "SE")) not in scan_enable or source_net(net_of(enable, "SE")) not in scan_enable:
            faults.append(f"{gate} SE or {enable} SE not on the spare flops' scan enable")
        faults += [f"{name} CLK is open" for name in (gate, enable) if not others(name, "CLK")]
        after = successor(enable, beside=[(gate, "ENA")])
        if after not in spares:
            faults.append(f"{enable} QN feeds {after or 'no single scan input'} besides {gate}, not a spare flop")
        if not gated.get(gate):
            faults.append(f"{gate} clocks no spare flop")
        for flop in gated.get(gate, []):
            after = successor(flop)
            if after not in spares or function_of(after, spares[after][0]) != "scan flip-flop":
                faults.append(f"{flop} is behind {gate} but feeds {after or 'no single scan input'}")
    stray_gated = sorted(set(gated) - {members.get("gate") for members in runs.values()})
    faults += [f"{gate} clocks spare flops but is no gate of a run" for gate in stray_gated]
    count = sum(len(v) for v in gated.values())
    report(verdicts, "gates", not faults, f"{len(runs)} spare clock gates, {count} of {len(flops)} spare flops behind "
           "them, each feeding another spare flop; gates shut by an enable register with D tied high", faults)

    # 3. Placement status
    loose = [f"{n} is {c[1]}" for n, c in sorted(list(spares.items()) + list(gating.items())) if c[1] != "FIXED"]
    report(verdicts, "fixed", not loose, f"{len(spares) + len(gating) - len(loose)} of {len(spares) + len(gating)} "
           "spares and spare gate cells FIXED"
           + (f", {apart} of them in use" if args.in_use else ""), loose)

    # 4. Spread: the largest Manhattan distance from a cell's centre to
    # a member's is max(s - smin, smax - s, d - dmin, dmax - d), s = x + y
    # and d = x - y
    bounds = []
    for group, members in complete.items():
        s = [spares[n][2] + spares[n][3] for n in members.values()]
        d = [spares[n][2] - spares[n][3] for n in members.values()]
        bounds.append((group, min(s), max(s), min(d), max(d)))
    logic = [(n, c[2], c[3]) for n, c in cells.items() if not n.startswith("spare_") and not NO_LOGIC.match(c[0])]
    worst, beyond = (None, -1.0, None), 0
    for name, x, y in logic:
        s, d = x + y, x - y
        near, group = min((max(s - s0, s1 - s, d - d0, d1 - d), g) for g, s0, s1, d0, d1 in bounds) \
            if bounds else (float("inf"), None)
        beyond += near > args.limit
        if near > worst[1]:
            worst = (name, near, group)
    name, far, group = worst
    report(verdicts, "spread", bool(logic) and bool(bounds) and beyond == 0,
           f"{beyond} of {len(logic)} cells beyond {args.limit:g} um of a complete group; worst {name} at "
           f"{far:.2f} um from group {group if group is None else f'{group:02d}'}")

    # 5. Area, and 6. the design's own size
    gating_area = sum(area(c[0]) for c in gating.values())
    spare_area = sum(area(c[0]) for c in spares.values()) + gating_area
    design = [c[0] for n, c in cells.items() if not n.startswith("spare_") and not PHYSICAL.match(c[0])]
    design_area = sum(area(m) for m in design)
    used_area = sum(area(spares[n][0]) for n in in_use if n in spares)
    report(verdicts, "area", args.area_min <= spare_area <= args.area_max,
           f"{spare_area:.2f} um2 of {len(spares)} spares and {len(gating)} gate cells ({gating_area:.2f} um2), "
           f"bounds {args.area_min:g}-{args.area_max:g} um2; "
           f"{100 * spare_area / max(design_area, 1e-9):.2f}% of the design's {design_area:.1f} um2 on this DEF"
           + (f"; {used_area:.2f} um2 of it in the {apart} spares in use" if args.in_use else ""))
    cells_off = len(design) / args.ref_cells - 1
    area_off = design_area / args.ref_area - 1
    report(verdicts, "design", abs(cells_off) <= args.tolerance and abs(area_off) <= args.tolerance,
           f"{len(design)} cells ({100 * cells_off:+.2f}% of {args.ref_cells}), {design_area:.1f} um2 "
           f"({100 * area_off:+.2f}% of {args.ref_area:g}), tolerance {100 * args.tolerance:g}%"
           + (f"; the {apart} spares in use count with the spares, not with these cells" if args.in_use else ""))
    sys.exit(0 if all(verdicts) else 1)


if __name__ == "__main__":
    main()
