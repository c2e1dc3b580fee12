#!/usr/bin/env python3
# ------------------------------------------------------------------
# plan.py  Spare choice and connections of the window change
# ------------------------------------------------------------------

import argparse
import gzip
import math
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
PASS = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
PATTERNS = 256


class Unusable(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if len(cells) < 1000:
        raise Unusable(f"{path}: only {len(cells)} cells read")
    return cells


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+.*?(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0)
    if not places:
        raise Unusable(f"{path}: no placed components")
    return places


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split("\t")
        if len(words) != 3 or words[0] == "pin":
            continue
        slacks[words[0]] = (float(words[1]), float(words[2]))
    if not slacks:
        raise Unusable(f"{path}: no pin slacks")
    return slacks


def parse_function(text):
    """Liberty function -> callable on a dict of 256-pattern integers"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            value = lambda env, operand=operand: operand(env) ^ env["__mask"]
        elif token == "(":
            value = expression()
            if take() != ")":
                raise Unusable(f"function {text}: unbalanced")
        elif token == "0":
            value = lambda env: 0
        elif token == "1":
            value = lambda env: env["__mask"]
        else:
            value = lambda env, token=token: env[token]
        while peek() == "'":
            take()
            value = lambda env, inner=value: inner(env) ^ env["__mask"]
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            value = lambda env, left=value, right=right: left(env) & right(env)
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            right = term()
            value = lambda env, left=value, right=right: left(env) ^ right(env)
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            right = xor_term()
            value = lambda env, left=value, right=right: left(env) | right(env)
        return value

    result = expression()
    if peek() is not None:
        raise Unusable(f"function {text}: unread {peek()}")
    return result


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = parse_function(match.group(1))
    if not functions:
        raise Unusable("no cell functions in the libraries")
    return functions


# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

class Design:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def output(self, name):
        nets = [net for pin, net in self.cells[name][1].items() if pin in OUTPUTS]
        if len(nets) != 1:
            raise Unusable(f"{name}: {len(nets)} outputs")
        return nets[0]

    def register_output(self, register):
        if register not in self.cells:
            raise Unusable(f"no register {register}")
        return self.cells[register][1]["QN"]

    def evaluate(self, net, leaves, memo):
        """Truth table of net over leaves (net -> pattern), None if it reads another signal"""
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        if SEQUENTIAL.match(master) or (master, pin) not in self.functions:
            return None
        env = {"__mask": (1 << PATTERNS) - 1}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS:
                continue
            value = self.evaluate(input_net, leaves, memo)
            if value is None:
                return None
            env[input_pin] = value
        memo[net] = self.functions[(master, pin)](env)
        return memo[net]

    def cone_nets(self, starts, depth):
        found, frontier = set(starts), set(starts)
        for _ in range(depth):
            following = set()
            for net in frontier:
                for name, _pin in self.loads.get(net, []):
                    if not SEQUENTIAL.match(self.cells[name][0]):
                        following.add(self.output(name))
            frontier = following - found
            found |= following
        return found

    def find_function(self, table, leaves, depth, what):
        memo = {}
        matches = []
        for net in sorted(self.cone_nets(leaves, depth)):
            if self.evaluate(net, leaves, memo) == table:
                matches.append(net)
        if not matches:
            raise Unusable(f"no net computes {what}")
        return matches


def address_table(predicate):
    table = 0
    for pattern in range(PATTERNS):
        if predicate([(pattern >> bit) & 1 for bit in range(8)]):
            table |= 1 << pattern
    return table


# ------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------

def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--in-use", required=True)
    parser.add_argument("--margin", type=float, default=60.0)
    parser.add_argument("--per-group", type=int, default=8)
    parser.add_argument("--box", type=float, default=12.0)
    parser.add_argument("--max-cells", type=int, default=600)
    parser.add_argument("--min-cells", type=int, default=50)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    places = read_places(args.layout)
    slacks = read_slacks(args.slack)
    design = Design(cells, read_functions(args.liberty))
    notes = []

    def place_of_net(net):
        points = []
        if net in design.driver:
            points.append(places.get(design.driver[net][0]))
        return centroid(points)

    # Register bridge outputs, inverted at QN
    bridge = "u_register_bridge.{}$_DFF_P_"
    address = [design.register_output(bridge.format(f"access_addr[{bit}]")) for bit in range(8)]
    valid_n = design.register_output(bridge.format("access_valid"))
    write_n = design.register_output(bridge.format("access_write"))
    wdata_n = design.register_output(bridge.format("access_wdata[0]"))
    inverted = [design.output(name) for name, _pin in design.loads.get(wdata_n, [])
                if cells[name][0].startswith("INV")]
    if not inverted:
        raise Unusable(f"no inverter on {wdata_n}")
    wdata = inverted[0]
    notes.append(f"query  access_wdata[0]                    {wdata}")
    leaves = {}
    for bit, net in enumerate(address):
        leaves[net] = address_table(lambda a, bit=bit: not a[bit])

    def address_net(what, predicate):
        nets = design.find_function(address_table(predicate), leaves, 4, what)
        notes.append(f"query  {what:34s} {nets[0]}")
        return nets[0]

    a3 = address_net("a[3]", lambda a: a[3])
    a2 = address_net("a[2]", lambda a: a[2])
    low = address_net("!a7 !a6 !a1 a0", lambda a: not a[7] and not a[6] and not a[1] and a[0])
    not_zero = address_net("!(a[7:4]==0 & !a1 & !a0)",
                           lambda a: not (not any(a[4:8]) and not a[1] and not a[0]))

    # Read data bit 0 and its next-state net
    rdata = "u_register_file.access_rdata[0]$_DFF_P_"
    read_next = cells[rdata][1]["D"]

    # Core reset tree: nets reached through buffers and inverters from
    # the net after the synchronizer with the widest tree
    sync = design.register_output("u_core_reset.second_stage$_DFF_P_")

    def tree(root):
        polarity, frontier = {root: 0}, [root]
        while frontier:
            net = frontier.pop()
            for name, _pin in design.loads.get(net, []):
                master = cells[name][0]
                if PASS.match(master):
                    out = design.output(name)
                    if out not in polarity:
                        polarity[out] = polarity[net] ^ (1 if master.startswith("INV") else 0)
                        frontier.append(out)
        return polarity

    candidates = design.cone_nets([sync], 3)
    root = max(sorted(candidates), key=lambda net: sum(len(design.loads.get(n, [])) for n in tree(net)))
    polarity = tree(root)
    notes.append(f"query  core reset tree root            {root} ({len(polarity)} nets)")

    # Polarity of the root against the synchronized reset: sample it with
    # the synchronizer at both values and the bypass held off.
    ports = {net for net in design.loads if net not in design.driver}

    def root_value(sync_qn):
        fixed = {net: 0 for net in ports}
        fixed["rst_n"] = (1 << PATTERNS) - 1
        fixed[sync] = (1 << PATTERNS) - 1 if sync_qn else 0
        return design.evaluate(root, fixed, {})

    high, low_value = root_value(1), root_value(0)
    if high is None or low_value is None or high == low_value:
        raise Unusable(f"{root}: not a function of the reset synchronizer with test_mode at 0")
    # Deasserted core reset is the synchronizer's value 1, so QN at 0.
    root_deasserted = 1 if low_value else 0
    deasserted = {net: (root_deasserted ^ value) for net, value in polarity.items()}

    # Reset pins in the next-state logic of the 24 window tags
    tags = sorted(name for name in cells if re.match(r"^u_conflict_unit\.tag_valid\[\d+\]", name))
    if len(tags) != 24:
        raise Unusable(f"{len(tags)} tag_valid registers, not 24")
    reset_pins = set()
    for tag in tags:
        stack, seen = [cells[tag][1]["D"]], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in design.driver:
                continue
            seen.add(net)
            name, _pin = design.driver[net]
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                continue
            for pin, input_net in pins.items():
                if pin in OUTPUTS:
                    continue
                if input_net in polarity and not PASS.match(master):
                    if deasserted[input_net] != 1:
                        raise Unusable(f"{name}/{pin} takes the asserted core reset")
                    reset_pins.add((name, pin, input_net))
                elif input_net not in polarity:
                    stack.append(input_net)
    # Gates outside the tag cones must not see the moved pins
    for name, _pin, _net in reset_pins:
        out = design.output(name)
        stack, seen = [out], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in design.loads.get(net, []):
                if SEQUENTIAL.match(cells[load][0]):
                    if not (load in tags and load_pin == "D"):
                        raise Unusable(f"{name} also reaches {load}/{load_pin}")
                else:
                    stack.append(design.output(load))
    for name, pin, net in sorted(reset_pins):
        notes.append(f"reset  {name}/{pin} on {net}, slack {slacks.get(f'{name}/{pin}', (float('nan'),))[0]:.1f} ps")

    # Spares
    kinds = {"inv0": "inv", "inv1": "inv", "flop0": "flop", "flop1": "flop"}
    spares = {}
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if match and name in places:
            kind = kinds.get(match.group(2), match.group(2))
            spares.setdefault(kind, []).append((name, int(match.group(1))))
    buffers = {master for name, (master, _pins) in cells.items() if SPARE.match(name) and master.startswith("BUFx4")}
    if len(buffers) != 1 or "buf1" not in spares or not cells[spares["buf1"][0][0]][0].startswith("BUFx4"):
        raise Unusable("the spare BUFx4 is not buf1")
    used = set()

    # A group's cells abut, so pin access inside one group limits how
    # many of them the router can reach with every other wire held.
    # Groups in the densest logic are left out too: with every other
    # wire held, their pins could not be reached without violations. So
    # are groups with next to no logic around them, which stand in macro
    # channels and at the core's edge, where the router found too few
    # free tracks.
    logic_places = [places[name] for name in cells
                    if name in places and not SPARE.match(name) and not PHYSICAL.match(cells[name][0])]
    centres = {}
    for kind_spares in spares.values():
        for name, group in kind_spares:
            centres.setdefault(group, []).append(places[name])
    density = {}
    for group, points in centres.items():
        centre = centroid(points)
        density[group] = sum(1 for x, y in logic_places
                             if abs(x - centre[0]) < args.box / 2 and abs(y - centre[1]) < args.box / 2)
    dense = sorted(group for group, count in density.items() if count > args.max_cells or count < args.min_cells)
    notes.append(f"groups with fewer than {args.min_cells} or more than {args.max_cells} cells in a {args.box:.0f} um box, "
                 "left out: " + ", ".join(f"{group:02d} ({density[group]})" for group in dense))

    def crowded(group):
        if group in dense:
            return True
        return sum(1 for name in used if int(SPARE.match(name).group(1)) == group) >= args.per_group

    def choose(role, target, ranking=None):
        roles = role if isinstance(role, tuple) else (role,)
        options = [(name, group) for kind in roles for name, group in spares.get(kind, [])
                   if name not in used and not crowded(group)]
        if not options:
            raise Unusable(f"no spare {role} left")
        key = (lambda option: distance(places[option[0]], target)) if ranking is None else ranking
        name, group = min(options, key=key)
        used.add(name)
        return name, group

    # Gates: name, spare role, {pin: net or gate}, new net name
    # An AND2 is an AO21 with B on its tie low, or an AO22 with B1 and
    # B2 on theirs; an OR2 is an OA21 with B on its tie high; an XNOR2
    # with B on its tie low is an inverter.
    gates = [
        ("write_enable_raw", ("nor2",), {"A": valid_n, "B": write_n}, "window_access_write"),
        ("address_32_clear", ("ao21", "ao22"), {"A1": address[3], "A2": address[2]}, "window_addr_32_clear"),
        ("address_low", ("ao21", "ao22"), {"A1": low, "A2": address[5]}, "window_addr_low"),
        ("address_match_n", ("nand2",), {"A": "address_low", "B": "address_32_clear"}, "window_addr_match_n"),
        ("address_match", ("nor2",), {"A": address[4], "B": "address_match_n"}, "window_addr_match"),
        ("write_n", ("nand2",), {"A": "address_match", "B": "write_enable_raw"}, "window_write_n"),
        ("write", ("inv", "xnor2"), {"A": "write_n"}, "window_write"),
        ("state", ("inv", "xnor2"), {"A": "flop"}, "window_disable_q"),
        ("select", ("ao22",), {"A1": "write", "A2": wdata, "B1": "state", "B2": "write_n"}, "window_select"),
        ("next", ("ao21", "ao22"), {"A1": "select", "A2": None}, "window_disable_next"),
        ("flop_buffer", ("buf1",), {"A": "flop"}, "window_disable_n_far"),
        ("tag_reset_raw", ("ao21",), {"A1": root, "A2": "flop_buffer"}, "window_tag_reset_pre"),
        ("tag_reset", ("buf1",), {"A": "tag_reset_raw"}, "window_tag_reset_n"),
        ("address_32_any", ("oa21",), {"A1": a3, "A2": a2}, "window_addr_32_any"),
        ("address_zero", ("nor2",), {"A": not_zero, "B": "address_32_any"}, "window_addr_zero"),
        ("read_bit", ("ao21",), {"A1": "address_match", "A2": "state", "B": "address_zero"}, "window_read_bit"),
        ("read_next", ("oa21",), {"A1": read_next, "A2": "read_bit"}, "window_read_next"),
    ]
    roles = {gate[0]: gate[1] for gate in gates}

    # Places of the known ends; new nets take their gates' places
    tag_loads = [places[name] for name, _pin, _net in reset_pins]
    position = {}
    anchor = {
        "tag_reset": centroid(tag_loads),
        "read_next": places[rdata],
        "flop": centroid([places[bridge.format("access_wdata[0]")], places[bridge.format("access_valid")]]),
    }

    # The flop's own output drives its next-state gate alone; a buffer
    # beside it drives the far loads, so that the flop's slew holds.
    near = {"flop_buffer": "flop"}

    def target_of(gate):
        name, role, inputs, _net = gate
        if name in near:
            return position.get(near[name], anchor.get(near[name]))
        points = []
        for pin, source in inputs.items():
            if source is None:
                continue
            if source in roles or source == "flop":
                points.append(position.get(source, anchor.get(source)))
            else:
                points.append(place_of_net(source))
        for other in gates:
            if name in other[2].values():
                points.append(position.get(other[0], anchor.get(other[0])))
        if name in anchor:
            points.append(anchor[name])
        return centroid(points)

    # The flop is the hub of the change, so it is chosen first, beside the
    # register port's flops. Then two rounds: the first places each gate
    # by its known ends, the second by its neighbours' first places.
    choice = {"flop": choose("flop", anchor["flop"])}
    position["flop"] = places[choice["flop"][0]]
    for _round in range(2):
        used.clear()
        used.add(choice["flop"][0])
        for gate in gates:
            if gate[0] != "tag_reset_raw":
                choice[gate[0]] = choose(gate[1], target_of(gate))
                position[gate[0]] = places[choice[gate[0]][0]]

    # The tag reset gate by slack, then by distance: the estimate adds
    # the gate and the wire from the root's nearest driver and the flop.
    moved_slack = min(slacks.get(f"{name}/{pin}", (1e9, 0))[0] for name, pin, _net in reset_pins)
    buffer_place = position["tag_reset"]
    wire_ps_per_um = 0.35
    gate_ps = 45.0

    def estimated_slack(option):
        spot = places[option[0]]
        reach = distance(spot, position["flop_buffer"]) + distance(spot, buffer_place)
        return moved_slack - gate_ps - wire_ps_per_um * reach

    options = [option for option in spares["ao21"] if option[0] not in used and not crowded(option[1])]
    fitting = [option for option in options if estimated_slack(option) >= args.margin]
    if not fitting:
        raise Unusable(f"no spare AND-OR leaves {args.margin} ps on the tag reset pins")
    best = min(fitting, key=lambda option: distance(places[option[0]], buffer_place))
    used.add(best[0])
    choice["tag_reset_raw"] = best
    position["tag_reset_raw"] = places[best[0]]
    notes.append(f"slack  worst moved reset pin {moved_slack:.1f} ps; {best[0]} leaves about "
                 f"{estimated_slack(best):.1f} ps by estimate")

    # Reset source of the tag gate: among the deasserted-high tree nets
    # with no less slack at their driver than the worst moved pin, the
    # one whose driver is nearest
    spot = position["tag_reset_raw"]

    def driver_slack(net):
        driver, pin = design.driver[net]
        return slacks.get(f"{driver}/{pin}", (-1e9, 0.0))[0]

    sources = [net for net, value in deasserted.items()
               if value == 1 and net in design.driver and driver_slack(net) >= moved_slack]
    if not sources:
        raise Unusable("no core reset net with the slack of the moved pins")
    tag_source = min(sources, key=lambda net: distance(places[design.driver[net][0]], spot))
    notes.append(f"source tag reset from {tag_source}, driver slack {driver_slack(tag_source):.1f} ps, "
                 f"{distance(places[design.driver[tag_source][0]], spot):.1f} um from the gate")
    # Asserted-high net for the flop's own reset, nearest to its gate
    # Deasserted-high reset net for the flop's own next state, nearest
    released = [net for net, value in deasserted.items() if value == 1 and net in design.driver]
    next_source = min(released, key=lambda net: distance(places[design.driver[net][0]], position["next"]))

    # Plan
    lines, table = [], []
    flop_name = choice["flop"][0]
    flop_qn = cells[flop_name][1]["QN"]
    flop_d_tie = cells[flop_name][1]["D"]

    def connect(inst, pin, net, reason):
        old = cells[inst][1].get(pin)
        lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        table.append((inst, pin, old, net, reason))

    for gate in gates:
        name, role, inputs, new_net = gate
        inst = choice[name][0]
        lines.append(f"eco_new_net {{{new_net}}}")
        master, pins = cells[inst]
        out_pin = "Y"
        connect(inst, out_pin, new_net, name)
        for pin, source in inputs.items():
            if name == "next" and pin == "A2":
                source = next_source
            if name == "tag_reset_raw" and pin == "A1":
                source = tag_source
            if source == "flop":
                net = flop_qn
            elif source in roles:
                net = gates[[g[0] for g in gates].index(source)][3]
            else:
                net = source
            connect(inst, pin, net, name)
    connect(flop_name, "D", "window_disable_next", "flop")
    for name, pin, _net in sorted(reset_pins):
        connect(name, pin, "window_tag_reset_n", "tag reset")
    connect(rdata, "D", "window_read_next", "read data")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/plan.py from the frozen netlist and layout\n")
        handle.write(f"eco_flop {{{flop_name}}}\n")
        for name, _role, _inputs, _net in gates:
            handle.write(f"eco_spare {{{choice[name][0]}}}\n")
        handle.write("\n".join(lines) + "\n")

    uses = {
        "write_enable_raw": "NOR2, access_valid AND access_write",
        "address_32_clear": "AND2, NOT a[3] AND NOT a[2]",
        "address_low": "AND2, part of address 0x11",
        "address_match_n": "NAND2, part of address 0x11",
        "address_match": "NOR2, address 0x11",
        "write_n": "NAND2, write to 0x11, inverted",
        "write": "inverter, write to 0x11",
        "select": "2:1 select of the next state",
        "next": "AND2, next state with the core reset",
        "flop_buffer": "buffer of NOT window_disable to the far loads",
        "tag_reset_raw": "AND2, core reset AND NOT window_disable",
        "tag_reset": "buffer of the tag reset to 25 pins",
        "address_32_any": "OR2, a[3] OR a[2]",
        "address_zero": "NOR2, address 0x00",
        "state": "inverter, window_disable",
        "read_bit": "AND-OR, read data bit 0 of 0x00 and 0x11",
        "read_next": "OR2, read data bit 0",
        "flop": "flip-flop window_disable (QN is NOT window_disable)",
    }
    with open(args.in_use, "w") as handle:
        handle.write("# Generated by eco/plan.py\ninstance\tgroup\tuse\n")
        for name, _role, _inputs, _net in gates + [("flop", None, None, None)]:
            inst, group = choice[name]
            handle.write(f"{inst}\t{group:02d}\t{uses[name]}\n")

    with open(args.report, "w") as handle:
        handle.write("# Generated by eco/plan.py\n")
        handle.write("\n".join(notes) + "\n\n")
        handle.write(f"flop   {flop_name} group {choice['flop'][1]} (QN {flop_qn}, D was {flop_d_tie})\n")
        handle.write(f"source tag reset from {tag_source}, flop reset from {next_source}\n\n")
        handle.write("gate\tspare\tgroup\tdistance_um\n")
        for name, _role, _inputs, _net in gates + [("flop", None, None, None)]:
            inst, group = choice[name]
            target = target_of(next(g for g in gates if g[0] == name)) if name != "flop" else anchor["flop"]
            handle.write(f"{name}\t{inst}\t{group}\t{distance(places[inst], target):.1f}\n")
        handle.write("\ninstance\tpin\tfrom\tto\tfor\n")
        for row in table:
            handle.write("\t".join(str(word) for word in row) + "\n")
    print(f"plan: {len(gates)} gates and one flop, {len(table)} connections, {len(reset_pins)} reset pins moved")


if __name__ == "__main__":
    try:
        main()
    except (Unusable, OSError, KeyError) as error:
        print(f"plan: {error}", file=sys.stderr)
        sys.exit(1)
