import re
import sys

import klayout.db as db

VIA_LAYERS = {f"V{n}": number for n, number in zip(range(1, 6), (21, 25, 35, 45, 55))}
METAL_LAYERS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 7)}
PIN_DATATYPE = 251
LABEL_DATATYPES = (2, 251)

def_path, gds_path = sys.argv[1:3]
text = open(def_path).read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)

# ports of the database
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
ports = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins_section, re.M)}

layout = db.Layout()
layout.read(gds_path)
top = layout.cell(design)
failed = []

# the signal wiring's vias, M1 to M6: a stream that lost its LEF vias has
# none outside the cells
for name, number in VIA_LAYERS.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if not re.search(r"_ASAP7_75t_", iterator.cell().name):
                count += 1
            iterator.next()
    print(f"{name}: {count} via shapes outside the cells")
    if count == 0:
        failed.append(f"no {name} shapes")

# every port has a pin shape and its label in the top cell
labelled, shaped = set(), 0
for name, number in METAL_LAYERS.items():
    for datatype in LABEL_DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labelled.add(shape.text_string.replace("\\", ""))
    index = layout.find_layer(number, PIN_DATATYPE)
    if index is not None:
        shaped += sum(1 for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon())
missing = sorted(ports - labelled)
print(f"ports: {len(ports)} in the DEF, {len(ports) - len(missing)} labelled in the GDS, {shaped} pin shapes")
if missing:
    failed.append(f"{len(missing)} ports without a label, such as {', '.join(missing[:5])}")
if shaped < len(ports):
    failed.append(f"{shaped} pin shapes for {len(ports)} ports")

if failed:
    print("FAIL gds: " + "; ".join(failed))
    sys.exit(1)
print("PASS gds: vias on V1 to V5, every port with its pin and label")
