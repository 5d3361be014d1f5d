# ---------------------------------------------------------------------------
# eco1_jumpers.py
# Metal5 jumpers beside SRAM address inputs, Metal3 tie link
# ---------------------------------------------------------------------------
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.environ["ECO_DIR"])
import def_routes

results = os.environ["RESULTS_DIR"]
base = os.environ["BASE_RESULTS"]
jumper_nets = os.environ["ECO_JUMPER_NETS"].split()
tie_net = os.environ["ECO_TIE_NET"]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(base, "7_final.odb"))
block = design.getBlock()
with open(os.path.join(base, "7_final.def")) as handle:
    def_text = handle.read()
routes = def_routes.net_routes(def_text)

# ===========================================================================
# Jumper geometry, in database units
# ===========================================================================
# A jumper cuts the Metal4 run that leaves the pin and bridges the cut with
# a short Metal5 piece over two Via4 cuts. The gap leaves 0.91 um of Metal4
# between the via landings, over the 0.21 um spacing and line-end rules.
FIRST_OFFSET = 1000        # from the run's pin end to the first Via4
GAP = 1200                 # between the two Via4 cuts
STEP = 420                 # slide along the run when Metal5 has no room
LAST_OFFSET = 30000        # farthest first Via4 from the pin end
CLEARANCE = 450            # from the bridge to any other Metal5 or Via4 shape
BRIDGE_HALF_WIDTH = 145    # the Via4_YX landing on Metal5
MIN_RUN = 4000             # shorter Metal4 pieces cannot take a jumper


def segments_of(elements):
    """Yield (layer, x0, y0, x1, y1, element index) for each wire segment."""
    for index, element in enumerate(elements):
        layer, rest = element.split(" ", 1)
        x = y = None
        points = []
        for match in def_routes.POINT.finditer(rest):
            px, py, _ = match.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            yield layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by), index


def vias_of(elements):
    """Yield (layer below, x, y, via name) for each via."""
    for element in elements:
        match = re.match(r"(\S+) (?:TAPER )?\( (\d+) (\d+)(?: \d+)? \) (\S+)$", element)
        if match:
            yield match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


# ===========================================================================
# Metal5 and Via4 shapes of the block
# ===========================================================================
obstacles = []
for name, elements in routes.items():
    wide = name.startswith("clk_cf") or "NONDEFAULTRULE" in name
    half = 200 if wide else 100
    for layer, x0, y0, x1, y1, _ in segments_of(elements):
        if layer == "Metal5":
            obstacles.append((x0 - half, y0 - half, x1 + half, y1 + half))
    for layer, x, y, via in vias_of(elements):
        if layer in ("Metal4", "Metal5"):
            size = 145 if layer == "Metal4" else 600
            obstacles.append((x - size, y - size, x + size, y + size))
    for element in elements:
        match = re.match(r"Metal5 \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", element)
        if match:
            x, y, dx0, dy0, dx1, dy1 = map(int, match.groups())
            obstacles.append((x + dx0, y + dy0, x + dx1, y + dy1))

special = def_text[def_text.index("\nSPECIALNETS "):def_text.index("\nEND SPECIALNETS")]
for match in re.finditer(r"Metal5 (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special):
    width, x0, y0, x1, y1 = match.groups()
    half = int(width) // 2
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    obstacles.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
for match in re.finditer(r"Metal[45] \d+ \+ SHAPE \S+ \( (\d+) (\d+) \) (via\d_\d_(\d+)_(\d+)\S*|Via4\S*|TopVia1\S*)", special):
    x, y = int(match.group(1)), int(match.group(2))
    half_x = int(match.group(4)) // 2 if match.group(4) else 600
    half_y = int(match.group(5)) // 2 if match.group(5) else 600
    obstacles.append((x - half_x, y - half_y, x + half_x, y + half_y))
print(f"jumpers: {len(obstacles)} Metal5 and Via4 shapes read")


def has_room(rect):
    x0, y0, x1, y1 = rect
    for ox0, oy0, ox1, oy1 in obstacles:
        if ox0 < x1 + CLEARANCE and ox1 > x0 - CLEARANCE and oy0 < y1 + CLEARANCE and oy1 > y0 - CLEARANCE:
            return False
    return True


# ===========================================================================
# Jumpers
# ===========================================================================
def pin_runs(elements, iterm):
    """Return (segment, pin end y) of each Metal4 run from the pin that can take a jumper, nearest first."""
    box = iterm.getBBox()
    up = {"Via2_YX": "Metal3", "Via2_XY": "Metal3", "Via3_XY": "Metal4", "Via3_YX": "Metal4"}
    segments = [segment for segment in segments_of(elements) if segment[0] in ("Metal2", "Metal3", "Metal4")]
    vias = list(vias_of(elements))

    # Points joined to the pin below Metal5, grown wave by wave from the
    # pin's own shape through shared points and vias, so that runs are met
    # in their order along the wire
    reached = {("Metal2", x, y) for layer, x0, y0, x1, y1, _ in segments if layer == "Metal2"
               for x, y in ((x0, y0), (x1, y1))
               if box.xMin() <= x <= box.xMax() and box.yMin() - 200 <= y <= box.yMax() + 200}
    seen = set()
    runs = []
    while True:
        found = set()
        for segment in segments:
            layer, x0, y0, x1, y1, _ = segment
            if segment in seen:
                continue
            touching = [(x, y) for l, x, y in reached if l == layer and x0 <= x <= x1 and y0 <= y <= y1]
            if not touching:
                continue
            seen.add(segment)
            found |= {(layer, x0, y0), (layer, x1, y1)}
            if layer == "Metal4" and x0 == x1 and y1 - y0 >= MIN_RUN:
                runs.append((segment, touching[0][1]))
        for layer, x, y, via in vias:
            if (layer, x, y) in reached and via in up:
                found.add((up[via], x, y))
        if found <= reached:
            return runs
        reached |= found


jumpers = []
for name in jumper_nets:
    net = block.findNet(name)
    if net is None or name not in routes:
        sys.exit(f"jumpers: no net or route {name}")
    elements = routes[name]
    for iterm in net.getITerms():
        if not iterm.getInst().getMaster().isBlock():
            continue
        pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        placed = None
        for (_, x, y0, _, y1, index), end in pin_runs(elements, iterm):
            direction = 1 if end == y0 else -1
            joints = {py for layer, px, py, _ in vias_of(elements) if px == x and layer in ("Metal3", "Metal4")}
            for offset in range(FIRST_OFFSET, LAST_OFFSET + 1, STEP):
                first = end + direction * offset
                second = first + direction * GAP
                low, high = min(first, second), max(first, second)
                if low < y0 + FIRST_OFFSET // 2 or high > y1 - FIRST_OFFSET // 2:
                    break
                if any(low - 500 <= joint <= high + 500 for joint in joints):
                    continue
                bridge = (x - BRIDGE_HALF_WIDTH, low - 100, x + BRIDGE_HALF_WIDTH, high + 100)
                if has_room(bridge):
                    placed = (low, high, offset)
                    break
            if placed:
                break
        if placed is None:
            sys.exit(f"jumpers: no room for a Metal5 jumper on {pin} ({name}); it needs a diode")
        low, high, offset = placed
        elements[index] = f"Metal4 ( {x} {y0} ) ( * {low} )"
        elements += [f"Metal4 ( {x} {high} ) ( * {y1} )",
                     f"Metal4 ( {x} {low} ) Via4_YX", f"Metal4 ( {x} {high} ) Via4_YX",
                     f"Metal5 ( {x} {low} ) ( * {high} )"]
        obstacles.append((x - BRIDGE_HALF_WIDTH, low - 100, x + BRIDGE_HALF_WIDTH, high + 100))
        jumpers.append((pin, name, x, low, high, offset))
        print(f"jumpers: {pin} on {name}: Metal4 run at x {x / 1000:.3f} um cut from {low / 1000:.3f} "
              f"to {high / 1000:.3f} um, {offset / 1000:.2f} um from its pin end, bridged on Metal5")
    def_routes.encode(net, elements)

# ===========================================================================
# Tie link
# ===========================================================================
# B_BIST_ADDR[2] and [3] reach their gates only through the SRAM's own
# Metal3, so their 13 um2 of Metal2 inside the SRAM has no gate below Metal3.
# The router joined B_BIST_ADDR[7] to them on Metal2, which puts that metal
# on the one gate of B_BIST_ADDR[7]. The Metal2 link is replaced by a Metal3
# link on the track that the net already uses, over a new Via2 at the end of
# the B_BIST_ADDR[2] stub. A patch fills the notch between that Via2's
# landing and the Metal2 jog to B_BIST_ADDR[3] just below it.
elements = routes.get(tie_net)
if not elements:
    sys.exit(f"jumpers: no route of {tie_net} in the final DEF")
removed = ["Metal2 ( 449760 567840 ) ( 450240 * )"]
added = [
    "Metal2 ( 450240 568800 ) ( * 569100 )",
    "Metal2 ( 450240 569100 ) Via2_YX",
    "Metal2 ( 450240 568800 ) RECT ( -105 -100 105 445 )",
    "Metal3 ( 449760 569100 ) ( 450240 * )",
]
for element in removed:
    if element not in elements:
        sys.exit(f"jumpers: the route of {tie_net} has no element '{element}'")
    elements.remove(element)
def_routes.encode(block.findNet(tie_net), elements + added)
print(f"jumpers: {tie_net}: Metal2 link from B_BIST_ADDR[7] to B_BIST_ADDR[2] replaced on Metal3")

print(f"jumpers: {len(jumpers)} Metal5 jumpers on {len(jumper_nets)} nets, 1 Metal3 tie link")
design.writeDb(os.path.join(results, "eco1_1_jumpers.odb"))
