# ------------------------------------------------------------------
# gds_merge.py  Final DEF streamed to GDS with the kit's cells
# ------------------------------------------------------------------

# stream_list and out come from KLayout's command line (-rd NAME=VALUE).

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya


def read_stream_list(path):
    entries = {"def": [], "lef": [], "gds": [], "lyt": [], "black_box": []}
    with open(path) as lines:
        for line in lines:
            if line.strip():
                kind, value = line.split(None, 1)
                entries[kind].append(value.strip())
    return entries


def macro_names(lef_path):
    with open(lef_path) as lef:
        return re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE)


# ------------------------------------------------------------------
# Run-time technology
# ------------------------------------------------------------------

# The platform's .lyt names its LEFs relative to the DEF's folder, and
# a DEF streamed from elsewhere loses its vias with only a warning. The
# copy names every LEF by its absolute path.
stream = read_stream_list(stream_list)
build = os.path.dirname(os.path.abspath(out))
lefs = [os.path.abspath(path) for path in stream["lef"]]

technology_xml = tree.parse(stream["lyt"][0])
root = technology_xml.getroot()
root.find("name").text = "platte_agu_asap7"
root.find("base-path").text = build
lefdef = root.find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for path in lefs:
    entry = tree.SubElement(lefdef, "lef-files")
    entry.text = path
technology_copy = os.path.join(build, "platte_agu_asap7.lyt")
technology_xml.write(technology_copy)

technology = pya.Technology.create_technology("platte_agu_asap7")
technology.load(technology_copy)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# ------------------------------------------------------------------
# Layout from the DEF
# ------------------------------------------------------------------

layout = pya.Layout()
layout.read(stream["def"][0], options)
top = layout.top_cell()

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

library = pya.Layout()
for path in stream["gds"]:
    library.read(path)
if library.dbu != layout.dbu:
    sys.exit(f"gds_merge: cell GDS at {library.dbu} um, DEF layout at {layout.dbu} um")

masters = set()
for path in lefs:
    masters.update(macro_names(path))

black_boxes = [re.compile(pattern) for pattern in stream["black_box"]]
replaced = 0
kept = []
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif any(pattern.fullmatch(cell.name) for pattern in black_boxes):
        kept.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

layout.write(out)
print(f"gds_merge: {top.name} to {out}, {replaced} cells from the kit's GDS, "
      f"black boxes kept from LEF: {', '.join(sorted(kept)) or 'none'}")
