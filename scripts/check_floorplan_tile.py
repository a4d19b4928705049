import argparse
import os
import re
import sys

import odb

UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 2.0
SRAM_UM = (16.72, 42.0)
SRAM_HALO_UM = 2.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CHAINS = 4

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
args = parser.parse_args()

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL database: {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def notch_box(block):
    die = block.getDieArea()
    width = block.micronsToDbu(float(settings["NOTCH_WIDTH"]))
    height = block.micronsToDbu(float(settings["NOTCH_HEIGHT"]))
    return odb.Rect(die.xMax() - width, die.yMin(), die.xMax(), die.yMin() + height)


def overlaps(box, other):
    return box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax()


def utilization(block):
    rows = sum(row.getBBox().area() for row in block.getRows())
    cells = sum(inst.getMaster().getArea() for inst in block.getInsts() if not inst.getMaster().isFiller())
    return 100.0 * cells / rows, rows


# flow settings
layers = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")]
check("routing layers", all(layer in SIGNAL_LAYERS for layer in layers), f"{layers[0]} to {layers[1]}, limit M1 to M6")
notch = (float(settings["NOTCH_WIDTH"]), float(settings["NOTCH_HEIGHT"]))
needed = tuple(size + 2 * SRAM_HALO_UM for size in SRAM_UM)
check("notch size", notch[0] >= needed[0] and notch[1] >= needed[1], f"{notch[0]} x {notch[1]} um for an SRAM and halo of {needed[0]:.2f} x {needed[1]:.2f} um")

# starting utilization of the L
db, block = load(args.floorplan)
percent, rows = utilization(block)
check("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
      f"{percent:.1f}% of {rows / block.getDbUnitsPerMicron() ** 2:.0f} um2 of rows at the floorplan, target {UTILIZATION_PCT}%")

# the placed tile
db, block = load(args.placed)
die = block.getDieArea()
notch = notch_box(block)
to_um = block.dbuToMicrons

inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), notch)]
check("notch cells", not inside, f"{len(inside)} instances over the notch {inside[:3]}")
inside = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch)]
check("notch rows", not inside, f"{len(inside)} rows over the notch")
inside = 0
for net in block.getNets():
    for swire in net.getSWires():
        inside += sum(1 for wire in swire.getWires() if overlaps(wire, notch))
check("notch grid", inside == 0, f"{inside} supply shapes over the notch")
blocked = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() and box.xMin() <= notch.xMin() and box.yMin() <= notch.yMin() \
            and box.xMax() >= notch.xMax() and box.yMax() >= notch.yMax():
        blocked.add(box.getTechLayer().getName())
missing = [layer for layer in SIGNAL_LAYERS if layer not in blocked]
check("notch routing", not missing, f"routing blockages over the whole notch on {sorted(blocked)}")


# pin sides: weight load on the notch's inner edge, clock and reset at the
# middle of the long edge, everything else on the long edge
def pin_box(bterm):
    pins = bterm.getBPins()
    if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
        return None
    return pins[0].getBoxes()[0]


middle = (die.xMin() + notch.xMin()) / 2
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    box = pin_box(bterm)
    if box is None:
        misplaced.append(f"{name} unplaced")
        continue
    if box.getTechLayer().getName() not in SIGNAL_LAYERS:
        misplaced.append(f"{name} on {box.getTechLayer().getName()}")
    if name.startswith("wl_"):
        good = box.xMax() == notch.xMin() and box.yMin() >= notch.yMin() and box.yMax() <= notch.yMax()
        side = "the notch edge"
    elif name in ("clk", "rst_n"):
        good = box.yMin() == die.yMin() and abs((box.xMin() + box.xMax()) / 2 - middle) <= block.micronsToDbu(2.0)
        side = "the middle of the long edge"
    else:
        good = box.yMin() == die.yMin() and box.xMax() <= notch.xMin()
        side = "the long edge"
    if not good:
        misplaced.append(f"{name} off {side} at ({to_um(box.xMin()):.2f}, {to_um(box.yMin()):.2f})")
check("pins", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")
supply = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
          for pin in bterm.getBPins() for box in pin.getBoxes()}
check("supply pins", supply == {"M6"}, f"supply pins on {sorted(supply)}")

# scan: every flop in one of four chains, traced from scan_in to scan_out
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
check("scan flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")


# the scan input pins and ports that a net reaches, through buffers and
# inverters that repair may have put in between
def scan_loads(net):
    found = []
    nets = [net]
    while nets:
        net = nets.pop()
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif iterm.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
                output = iterm.getInst().findITerm("Y")
                if output and output.getNet():
                    nets.append(output.getNet())
    return found


lengths = []
ends = []
for chain in range(CHAINS):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    reaches = False
    while net is not None and length <= len(flops):
        loads = scan_loads(net)
        if len(loads) != 1:
            break
        if isinstance(loads[0], odb.dbBTerm):
            reaches = loads[0].getName() == f"scan_out[{chain}]"
            break
        length += 1
        net = loads[0].getInst().findITerm("QN").getNet()
    lengths.append(length)
    ends.append(reaches)
balanced = max(lengths) - min(lengths) <= 1 and sum(lengths) == len(flops)
check("scan chains", balanced and all(ends), f"lengths {lengths} for {len(flops)} flops, reaching scan_out {ends}")

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
