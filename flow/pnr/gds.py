import sys

import pya

# design, technology, lefs, def_file, cell_gds, black_boxes and gds_file are given by klayout -rd


# Vias of the DEF's NETS and SPECIALNETS, arrays expanded. They are found by
# syntax alone, so that a via whose definition the reader missed still counts.
def def_via_count(path):
    count = 0
    section = None
    previous = None
    with open(path) as lines:
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("NETS", "SPECIALNETS"):
                section = tokens[0]
                continue
            if tokens[0] == "END" and tokens[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if previous == ")" and token == "MASK" and tokens[index + 2:index + 3] != ["("]:
                    index += 2
                    token = tokens[index]
                if previous == ")" and token not in ("(", ")", "NEW", ";", "+", "RECT", "MASK", "VIRTUAL"):
                    if tokens[index + 1:index + 2] == ["DO"]:
                        count += int(tokens[index + 2]) * int(tokens[index + 4])
                    else:
                        count += 1
                previous = token
                index += 1
    return count


errors = 0
lef_files = lefs.split()
boxes = set(black_boxes.split())

# The LEF paths are absolute, because the kit's .lyt counts relative ones from
# the DEF's folder and drops every via of a LEF that it can't find.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# the kit's .lyt maps regions and placement blockages to no GDS layer
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"[ERROR] the DEF has no cell {design}")
    sys.exit(1)

# cells from the kit's GDS, vias as the DEF placed them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# every master drawn, except the macros that ship no layout
placed = {instance.cell_index for instance in top.each_inst()}
for index in sorted(placed):
    cell = layout.cell(index)
    if cell.name.startswith("VIA_") or not cell.is_empty():
        continue
    if cell.name in boxes:
        print(f"[INFO] {cell.name} has no layout in the kit and stays an empty cell")
    else:
        print(f"[ERROR] {cell.name} has no layout in {cell_gds}")
        errors += 1

# a LEF that the reader missed costs its vias without an error
expected = def_via_count(def_file)
streamed = sum(instance.size() for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
print(f"[INFO] vias: {expected} in the DEF, {streamed} in the GDS")
if streamed != expected:
    print("[ERROR] the GDS does not hold every via of the DEF")
    errors += 1

if len(layout.top_cells()) != 1:
    print(f"[ERROR] top cells other than {design}: {', '.join(cell.name for cell in layout.top_cells())}")
    errors += 1

if errors == 0:
    layout.write(gds_file)
sys.exit(1 if errors else 0)
