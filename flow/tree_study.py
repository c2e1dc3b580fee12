#!/usr/bin/env python3
"""Clock tree and hold-cell record of a layout, from flow/tree_study.tcl.

Reads the tables that flow/tree_study.tcl wrote for one layout: the tree
stage's database on the placement estimate (PREFIX_cts), the final
database on extracted parasitics (PREFIX_final) and the final database's
hold cells with the slack of their endpoints with and without them
(PREFIX_hold). The stage that inserted each hold cell is read from the
DEF of each route stage. Prints reStructuredText sections.

    tree_study.py PREFIX --stages cts.def global_route.def route.def final.def
                  [--branch CELL] [--margin 14.1]
"""

import argparse
import collections
import csv
import re
import statistics
import sys

csv.field_size_limit(10 ** 9)


def table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("-", "") else float(text)


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def short(master):
    return master.replace("_ASAP7_75t", "")


# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

def tree_levels(estimate, routed):
    """Cells of core_clk's network by level, estimate against routed."""
    by_level = collections.defaultdict(list)
    for row in routed:
        if row["clock"] == "core_clk" and row["master"] != "port":
            by_level[int(row["level"])].append(row)
    estimated = {row["cell"]: row for row in estimate}
    rows = []
    for level in sorted(by_level):
        cells = by_level[level]
        masters = collections.Counter(short(row["master"]) for row in cells)
        gates = sum(1 for row in cells if row["master"].startswith("ICG"))
        gated = sum(1 for row in cells if row["gated"] == "1")
        fanout = sum(int(row["fanout"]) for row in cells)
        routed_length = sum(number(row["routed_um"]) or 0.0 for row in cells)
        hpwl = sum(number(row["hpwl_um"]) or 0.0 for row in cells)

        def span(rows, key):
            values = [number(row[key]) for row in rows if number(row[key]) is not None]
            return "%.0f-%.0f" % (min(values), max(values)) if values else "-"
        matched = [estimated[row["cell"]] for row in cells if row["cell"] in estimated]
        rows.append([level, len(cells), ", ".join("%d %s" % (count, name) for name, count in masters.most_common(3)),
                     gates, gated, fanout, "%.0f" % hpwl, "%.0f" % routed_length,
                     span(matched, "ss_ps"), span(cells, "ss_ps"), span(matched, "ff_ps"), span(cells, "ff_ps")])
    return rst_table(["Level", "Cells", "Most used", "Gates", "Behind a gate", "Fan-out", "HPWL um",
                      "Routed um", "SS est. ps", "SS routed ps", "FF est. ps", "FF routed ps"], rows)


def chain(tree, net):
    cells = []
    while net in tree and tree[net]["master"] != "port":
        cells.append(tree[net])
        net = tree[net]["input_net"]
    return cells[::-1]


def registers(sinks):
    return [row for row in sinks if row["clock"] == "core_clk" and row["kind"] == "register"
            and number(row["ss_ps"]) is not None and number(row["ff_ps"]) is not None]


def means(rows):
    return {corner: statistics.mean(float(row[corner]) for row in rows) for corner in ("ss_ps", "ff_ps")}


def skew_figures(label, sinks):
    regs = registers(sinks)
    mean = means(regs)
    srams = [row for row in sinks if row["clock"] == "core_clk" and row["kind"] == "sram"]
    rows = []
    for corner, name in (("ss_ps", "SS"), ("ff_ps", "FF")):
        values = [float(row[corner]) for row in regs]
        offsets = [float(row[corner]) - mean[corner] for row in srams]
        every = values + [float(row[corner]) for row in srams]
        rows.append([label, name, "%.1f" % mean[corner], "%.1f" % (max(values) - min(values)),
                     "%.1f" % (min(values) - mean[corner]), "%.1f" % (max(values) - mean[corner]),
                     "%.1f" % (max(every) - min(every)),
                     "%.1f to %.1f" % (min(offsets), max(offsets)) if offsets else "-"])
    return rows


def subtrees(tree, sinks):
    """Registers by the level-2 cell above them and by gated or free."""
    regs = registers(sinks)
    mean = means(regs)
    groups = collections.defaultdict(list)
    for row in regs:
        cells = chain(tree, row["net"])
        top = cells[1]["cell"] if len(cells) > 1 else "-"
        gated = any(cell["master"].startswith("ICG") for cell in cells)
        groups[(top, "gated" if gated else "free")].append(row)
    rows = []
    for (top, kind), members in sorted(groups.items()):
        row = [top, kind, len(members)]
        for corner in ("ss_ps", "ff_ps"):
            values = [float(member[corner]) - mean[corner] for member in members]
            row.append("%.1f / %.1f / %.1f" % (min(values), statistics.mean(values), max(values)))
        rows.append(row)
    return rst_table(["Level-2 cell", "Branch", "Registers", "SS offset min / mean / max ps",
                      "FF offset min / mean / max ps"], rows)


def branch_detail(estimate, routed, cell):
    by_cell = {row["cell"]: row for row in routed}
    estimated = {row["cell"]: row for row in estimate}
    if cell not in by_cell:
        return "The layout has no cell %s.\n" % cell
    head = by_cell[cell]
    rows = []
    for row in [head] + [row for row in routed if row["input_net"] == head["output_net"]]:
        guess = estimated.get(row["cell"], {})
        rows.append([row["cell"], short(row["master"]), row["fanout"], row["x_um"] + ", " + row["y_um"],
                     row["hpwl_um"], row["routed_um"], guess.get("ss_ps", "-"), row["ss_ps"],
                     guess.get("ff_ps", "-"), row["ff_ps"]])
    return rst_table(["Cell", "Master", "Fan-out", "Place um", "HPWL um", "Routed um", "SS est.", "SS routed",
                      "FF est.", "FF routed"], rows)


def correlation(estimate_sinks, routed_sinks):
    """Largest change of a register's offset from the register mean."""
    estimated = {row["pin"]: row for row in registers(estimate_sinks)}
    routed = [row for row in registers(routed_sinks) if row["pin"] in estimated]
    common = [estimated[row["pin"]] for row in routed]
    mean_routed = means(routed)
    mean_estimated = means(common)
    lines = []
    figures = {}
    for corner, name in (("ss_ps", "SS"), ("ff_ps", "FF")):
        worst = None
        for row in routed:
            delta = (float(row[corner]) - mean_routed[corner]) - \
                (float(estimated[row["pin"]][corner]) - mean_estimated[corner])
            if worst is None or abs(delta) > abs(worst[0]):
                worst = (delta, row)
        latest_routed = max(routed, key=lambda row: float(row[corner]))
        latest_estimate = max(common, key=lambda row: float(row[corner]))
        figures[name] = abs(worst[0])
        lines.append("- %s: largest difference %.1f ps at ``%s`` (estimate %+.1f ps, extracted %+.1f ps from "
                     "the mean); latest register on the estimate ``%s`` at %+.1f ps, extracted %+.1f ps; "
                     "latest extracted ``%s`` at %+.1f ps (estimate %+.1f ps)." % (
                         name, abs(worst[0]), worst[1]["pin"],
                         float(estimated[worst[1]["pin"]][corner]) - mean_estimated[corner],
                         float(worst[1][corner]) - mean_routed[corner],
                         latest_estimate["pin"], float(latest_estimate[corner]) - mean_estimated[corner],
                         float({row["pin"]: row for row in routed}[latest_estimate["pin"]][corner]) - mean_routed[corner],
                         latest_routed["pin"], float(latest_routed[corner]) - mean_routed[corner],
                         float(estimated[latest_routed["pin"]][corner]) - mean_estimated[corner]))
    return "\n".join(lines), figures


# ----------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------

def def_components(path, pattern=re.compile(r"^\s*-\s+(hold\d+)\s")):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    names.add(match.group(1))
    return names


def endpoint_slacks(prefix, which):
    """Worst hold slack of each endpoint over the scenes, from the timer's lists."""
    import glob
    worst = {}
    files = glob.glob("%s.%s.*.txt" % (prefix, which))
    if not files:
        sys.exit("tree_study.py: no endpoint lists %s.%s.*.txt" % (prefix, which))
    line_pattern = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
    for path in files:
        for line in open(path):
            match = line_pattern.match(line)
            if match:
                name, slack = match.group(1), float(match.group(5))
                worst[name] = min(slack, worst.get(name, slack))
    return worst


def hold_cells(prefix, stage_defs, margin):
    cells = table(prefix + ".hold.tsv")
    stage_of = {}
    for stage, path in stage_defs:
        for name in def_components(path):
            stage_of.setdefault(name, stage)
    stages = [stage for stage, _ in stage_defs]
    counts = collections.Counter()
    areas = collections.Counter()
    classes = []
    per_endpoint = collections.defaultdict(int)
    for cell in cells:
        kind = cell["class"]
        if kind not in classes:
            classes.append(kind)
        stage = stage_of.get(cell["cell"], "?")
        counts[(kind, stage)] += 1
        areas[(kind, stage)] += float(cell["area_um2"])
        counts[(kind, "all")] += 1
        areas[(kind, "all")] += float(cell["area_um2"])
        ends = [end for end in cell["endpoints"].split(",") if end]
        if ends:
            per_endpoint[(kind, ends[0])] += 1
    rows = []
    for kind in sorted(classes):
        rows.append([kind] + ["%d" % counts[(kind, stage)] for stage in stages] +
                    ["%d" % counts[(kind, "all")], "%.1f" % areas[(kind, "all")]])
    rows.append(["all"] + ["%d" % sum(counts[(kind, stage)] for kind in classes) for stage in stages] +
                ["%d" % sum(counts[(kind, "all")] for kind in classes),
                 "%.1f" % sum(areas[(kind, "all")] for kind in classes)])
    by_stage = rst_table(["Class"] + stages + ["All", "Area um2"], rows)

    with_cells = endpoint_slacks(prefix, "with")
    without = endpoint_slacks(prefix, "without")
    endpoint_class = {}
    port_nets = collections.defaultdict(set)
    for cell in cells:
        for end in [end for end in cell["endpoints"].split(",") if end]:
            endpoint_class[end] = cell["class"]
            if cell["source"].startswith("port:"):
                port_nets[cell["class"]].add(cell["source"])
    rows = []
    for kind in sorted(classes):
        ends = [end for end, value in endpoint_class.items() if value == kind]
        before = sorted(without.get(end, 100.0) for end in ends)
        after = sorted(with_cells.get(end, 100.0) for end in ends)
        missing = [value for value in before if value < margin]
        chains = collections.Counter(count for (name, end), count in per_endpoint.items() if name == kind)
        rows.append([kind, len(ends), "%.1f" % before[0] if before else "-",
                     "%.1f" % statistics.median(before) if before else "-", len(missing),
                     len(port_nets[kind]) if kind == "ports" else "-",
                     "%.1f" % after[0] if after else "-",
                     " ".join("%d:%d" % item for item in sorted(chains.items()))])
    by_class = rst_table(["Class", "Endpoints", "Worst without ps", "Median without ps",
                          "Under %.1f ps without" % margin, "Port nets", "Worst with ps",
                          "Cells per endpoint: endpoints"], rows)
    return by_stage, by_class


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefix")
    parser.add_argument("--stages", nargs="+", required=True, help="stage=DEF, first stage first")
    parser.add_argument("--branch", default="")
    parser.add_argument("--margin", type=float, default=14.1)
    args = parser.parse_args()

    estimate_tree = table(args.prefix + "_cts.tree.tsv")
    routed_tree = table(args.prefix + "_final.tree.tsv")
    estimate_sinks = table(args.prefix + "_cts.sinks.tsv")
    routed_sinks = table(args.prefix + "_final.sinks.tsv")
    if not routed_tree or not routed_sinks or not estimate_sinks:
        sys.exit("tree_study.py: empty tables under %s" % args.prefix)
    tree = {row["output_net"]: row for row in routed_tree if row["clock"] == "core_clk"}

    print("Clock tree by level\n-------------------\n")
    print("Cells of core_clk's network from the root buffer down; estimate: tree stage on the placement "
          "estimate; routed: final layout on the sign-off extraction. Arrivals are midway between early and late.\n")
    print(tree_levels(estimate_tree, routed_tree))
    print("\nSkew\n----\n")
    print(rst_table(["Layout", "Corner", "Mean ps", "Register skew ps", "Earliest ps", "Latest ps",
                     "With SRAM pins ps", "SRAM pins from mean ps"],
                    skew_figures("estimate", estimate_sinks) + skew_figures("extracted", routed_sinks)))
    print("\nRegisters by branch\n-------------------\n")
    print(subtrees(tree, routed_sinks))
    if args.branch:
        print("\nBranch under %s\n%s\n" % (args.branch, "-" * (13 + len(args.branch))))
        print(branch_detail(estimate_tree, routed_tree, args.branch))
    text, figures = correlation(estimate_sinks, routed_sinks)
    print("\nCorrelation\n-----------\n")
    print(text)
    print("\nFIGURES correlation SS %.1f ps FF %.1f ps" % (figures["SS"], figures["FF"]))
    stages = [entry.split("=", 1) for entry in args.stages]
    by_stage, by_class = hold_cells(args.prefix + "_hold", stages, args.margin)
    print("\nHold cells by stage and class\n-----------------------------\n")
    print(by_stage)
    print("\nHold endpoints by class\n-----------------------\n")
    print(by_class)


if __name__ == "__main__":
    main()
