#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys

LIMIT_PCT = 28.0
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)


def fail(message):
    print(f"vt_share: {message}")
    print("VT SHARE FAIL")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first == "module":
            current = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            modules[current] = collections.Counter()
            continue
        if current is None:
            fail(f"{path}: statement outside a module: {statement[:80]}")
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement in {current}: {statement[:80]}")
        modules[current][match.group(1)] += 1
    if not modules:
        fail(f"{path}: no module")

    # leaf masters of the top, with modules defined in the file expanded
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules ({' '.join(tops)})")

    def expand(name):
        leaves = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, number in expand(master).items():
                    leaves[leaf] += number * count
            else:
                leaves[master] += count
        return leaves

    return tops[0], expand(tops[0])


def read_odb(path):
    script = ("read_db {%s}\n"
              "foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n") % path
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script,
                            capture_output=True, text=True, timeout=1200)
    masters = collections.Counter(line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER "))
    if result.returncode != 0 or not masters:
        fail(f"{path}: openroad could not list the instances\n{result.stderr[-2000:]}")
    return "block", masters


parser = argparse.ArgumentParser()
parser.add_argument("design", help="Verilog netlist or .odb of one level")
arguments = parser.parse_args()

try:
    if arguments.design.endswith(".odb"):
        top, masters = read_odb(arguments.design)
    else:
        top, masters = read_netlist(arguments.design)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(str(error))

# standard cells by threshold flavour, without fill, tap and decap cells
flavours = collections.Counter()
physical = 0
others = collections.Counter()
for master, count in masters.items():
    match = CELL.search(master)
    if match and master.startswith(PHYSICAL):
        physical += count
    elif match:
        flavours[match.group(1)] += count
    else:
        others[master] += count

cells = sum(flavours.values())
if cells == 0:
    fail(f"{arguments.design}: no standard cell found")
share = 100.0 * flavours["SL"] / cells
print(f"{arguments.design} ({top}): {cells} cells, fill, tap and decap cells ({physical}) not counted")
for master, count in sorted(others.items()):
    print(f"  not counted: {count} x {master}")
for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"  {name:5} {flavours[flavour]:8} {100.0 * flavours[flavour] / cells:6.2f}%")
if share > LIMIT_PCT:
    print(f"VT SHARE FAIL: SLVT {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")
    sys.exit(1)
print(f"VT SHARE PASS: SLVT {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")
