# ---------------------------------------------------------------------------
# check_own_ties.py
# Metal3-gated SRAM pins alone on their tie nets
# ---------------------------------------------------------------------------
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from cfe_layout import settings  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("usage: check_own_ties.py DATABASE")
config = settings()
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
tie_cells = {config["TIEHI_CELL"].split()[0], config["TIELO_CELL"].split()[0]}


def metal3_gated_pins(path):
    gates = {}
    name = None
    for line in open(path):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            name = start.group(1)
            gates[name] = set()
        gate = re.match(r"\s*ANTENNAGATEAREA\s+[\d.]+\s+LAYER\s+(\S+)", line)
        if gate and name:
            gates[name].add(gate.group(1))
    return {pin for pin, layers in gates.items() if layers and not layers & {"Metal1", "Metal2"}}


gated = {macro: metal3_gated_pins(os.path.join(config["SRAM_DIR"], "lef", f"{macro}.lef"))
         for macro in config["SRAM_MACROS"].split()}
checked = 0
shared = []
for inst in block.getInsts():
    pins = gated.get(inst.getMaster().getName())
    if not pins:
        continue
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() not in pins or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not any(driver.getInst().getMaster().getName() in tie_cells for driver in drivers):
            continue
        checked += 1
        loads = [other for other in net.getITerms() if other.isInputSignal()]
        if len(loads) != 1:
            shared.append(f"{inst.getName()}/{iterm.getMTerm().getName()} shares {net.getName()} "
                          f"with {len(loads) - 1} other load(s)")

if checked == 0:
    sys.exit("FAIL: no Metal3-gated SRAM pin on a tie net found")
for line in shared:
    print(line)
print(f"{'FAIL' if shared else 'PASS'}: {checked} Metal3-gated SRAM pins on tie nets, {len(shared)} shared")
sys.exit(1 if shared else 0)
