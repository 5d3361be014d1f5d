# ---------------------------------------------------------------------------
# antenna_probe.py
# Strict antenna deck with SRAM pin and net names
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

# OpenROAD's Python runs odb-dump and need not have the klayout module
try:
    import klayout.db as kdb
except ImportError:
    kdb = None

PROBE = os.path.abspath(__file__)
PDK_ROOT = os.environ.get("PDK_ROOT", "")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# Deck layers and ratio names
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
        ("TopVia1", "tv1"), ("TopVia2", "tv2")]
LAYER_ORDER = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]

# Layers of the SRAM extraction (GDS layer, datatype)
EXTRACT_LAYERS = [("GatPoly", 5, 0), ("Cont", 6, 0), ("Metal1", 8, 0), ("Via1", 19, 0),
                  ("Metal2", 10, 0), ("Via2", 29, 0), ("Metal3", 30, 0), ("Via3", 49, 0),
                  ("Metal4", 50, 0)]

# Edits of the strict deck, each exactly once
STRICT_EDITS = ["put('has_diode', 0)", '{ "d" => diode, var =>',
                "area(d) > 0.16 ? 0 : area(#{var}) / area"]

THREAD_LINE = re.compile(r"KLayout will use (\d+) thread\(s\) in tiling mode")
FLOAT_VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
GEOMETRY_VALUE = re.compile(r"^(polygon|box): (\(.*\))$")


class ProbeError(Exception):
    pass


def cumulative_tag(rule):
    """Ratio tag that the deck compares against the limit of a rule, None for Ant.a/c/g/h/i."""
    match = re.match(r"^Ant\.([bedf])_(\w+)$", rule)
    if not match:
        return None
    kind, layer = match.groups()
    if kind in "be":
        short = dict(METALS).get(layer)
        return None if short is None else ("m1_ratio" if short == "m1" else f"sum_m1_{short}")
    short = dict(VIAS).get(layer)
    return None if short is None else ("sum_v1" if short == "v1" else f"sum_v1_{short}")


def expected_rules():
    rules = ["Ant.a", "Ant.c"]
    rules += [f"Ant.{kind}_{name}" for name, _ in METALS for kind in "be"]
    rules += [f"Ant.{kind}_{name}" for name, _ in VIAS for kind in "df"]
    return rules + ["Ant.g", "Ant.h", "Ant.i"]


# ===========================================================================
# Report database
# ===========================================================================
def read_lyrdb(path, top_name):
    """Categories, cells and markers of a KLayout report, with the items it could not read."""
    if not os.path.isfile(path):
        raise ProbeError(f"no report database {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ProbeError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ProbeError(f"{path} is not a KLayout report database")
    if root.findtext("top-cell") != top_name:
        raise ProbeError(f"{path} has top cell {root.findtext('top-cell')}, not {top_name}")

    rules = [category.findtext("name") for category in root.findall("categories/category")]
    missing = [rule for rule in expected_rules() if rule not in rules]
    if missing:
        raise ProbeError(f"{path} lacks the rules {' '.join(missing)}")
    cells = {}
    for cell in root.findall("cells/cell"):
        cells[cell.findtext("name")] = cell.findtext("layout-name") or cell.findtext("name")
    items = root.find("items")
    if items is None:
        raise ProbeError(f"{path} has no items section")

    markers = []
    errors = []
    for number, item in enumerate(items.findall("item"), 1):
        try:
            markers.append(read_item(number, item, rules, cells))
        except ProbeError as error:
            errors.append(f"item {number}: {error}")
    return rules, markers, errors


def read_item(number, item, rules, cells):
    category = item.findtext("category") or ""
    match = re.match(r"^'([^']+)'$", category)
    if not match or match.group(1) not in rules:
        raise ProbeError(f"unknown category {category!r}")
    rule = match.group(1)
    cell = item.findtext("cell")
    if cell not in cells:
        raise ProbeError(f"unknown cell {cell!r}")

    shape = None
    values = {}
    for value in item.findall("values/value"):
        text = (value.text or "").strip()
        geometry = GEOMETRY_VALUE.match(text)
        number_value = FLOAT_VALUE.match(text)
        if geometry and shape is None:
            try:
                if geometry.group(1) == "box":
                    shape = kdb.DPolygon(kdb.DBox.from_s(geometry.group(2)))
                else:
                    shape = kdb.DPolygon.from_s(geometry.group(2))
            except RuntimeError:
                raise ProbeError(f"unparsed shape {text!r}")
        elif number_value:
            try:
                values[number_value.group(1)] = float(number_value.group(2))
            except ValueError:
                raise ProbeError(f"unparsed value {text!r}")
        else:
            raise ProbeError(f"unparsed value {text!r}")
    if shape is None or shape.area() <= 0:
        raise ProbeError("no shape")
    tag = cumulative_tag(rule)
    if tag is not None and tag not in values:
        raise ProbeError(f"{rule} without its ratio {tag}")
    return dict(number=number, rule=rule, cell=cells[cell], shape=shape, values=values,
                ratio=values.get(tag) if tag else None)


# ===========================================================================
# Routed databases
# ===========================================================================
def dump_odb(odb_path, json_path):
    """Macro instances with transforms and pin nets, run inside OpenROAD's Python."""
    import odb
    from openroad import Tech

    tech = Tech()
    database = tech.getDB()
    odb.read_db(database, odb_path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"antenna probe: no design in {odb_path}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        points = []
        for x, y in ((0, 0), (dbu, 0), (0, dbu)):
            point = odb.Point(x, y)
            transform.apply(point)
            points.append((point.x() / dbu, point.y() / dbu))
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
        instances.append(dict(name=inst.getName(), master=master.getName(), points=points, pins=pins))
    with open(json_path, "w") as target:
        json.dump(dict(block=block.getName(), odb=odb_path, instances=instances), target)


def load_odbs(paths, out):
    """Macro instances of each database, keyed by the design name."""
    designs = {}
    for index, path in enumerate(paths):
        if not os.path.isfile(path):
            raise ProbeError(f"no database {path}")
        dump = path
        if not path.endswith(".json"):
            dump = os.path.join(out, f"macros_{index}.json")
            if os.path.exists(dump):
                os.remove(dump)
            if shutil.which("openroad") is None:
                raise ProbeError("openroad is not on the PATH")
            log = os.path.join(out, f"macros_{index}.log")
            with open(log, "w") as output:
                try:
                    result = subprocess.run(["openroad", "-python", "-exit", PROBE, "odb-dump", path, dump],
                                            stdout=output, stderr=subprocess.STDOUT, timeout=900)
                except subprocess.TimeoutExpired:
                    raise ProbeError(f"openroad timed out on {path}")
            if result.returncode != 0 or not os.path.isfile(dump):
                raise ProbeError(f"openroad failed on {path}, see {log}")
        with open(dump) as source:
            design = json.load(source)
        designs[design["block"]] = design
    return designs


def odb_instance(designs, parent, child, trans):
    """Instance of child in the parent's database whose transform equals the GDS one."""
    if parent not in designs:
        raise ProbeError(f"no routed database of {parent}")
    points = [trans * kdb.DPoint(0, 0), trans * kdb.DPoint(1, 0), trans * kdb.DPoint(0, 1)]
    found = []
    for inst in designs[parent]["instances"]:
        if inst["master"] != child:
            continue
        if all(abs(point.x - x) < 5e-4 and abs(point.y - y) < 5e-4
               for point, (x, y) in zip(points, inst["points"])):
            found.append(inst)
    if len(found) != 1:
        raise ProbeError(f"{len(found)} instances of {child} in the routed database of {parent} "
                         f"match the GDS placement {trans}")
    return found[0]


# ===========================================================================
# SRAM masters
# ===========================================================================
def lef_pins(master):
    """Signal pin rectangles of an SRAM LEF, by layer."""
    path = os.path.join(SRAM_DIR, "lef", f"{master}.lef")
    if not os.path.isfile(path):
        raise ProbeError(f"no LEF {path}")
    pins = {}
    pin = None
    power = False
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin, power, layer = words[1], False, None
            elif pin is None:
                continue
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                power = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and not power:
                if words[0] == "POLYGON" or words[1] == "MASK":
                    raise ProbeError(f"{path}: unsupported pin shape in {pin}")
                box = tuple(float(word) for word in words[1:5])
                pins.setdefault(pin, []).append((layer, box))
    if not pins:
        raise ProbeError(f"no signal pins in {path}")
    return pins


class SramMaster:
    """Net extraction of one SRAM master from the kit's GDS, with its LEF pins."""

    def __init__(self, name, cell_in_design):
        path = os.path.join(SRAM_DIR, "gds", f"{name}.gds")
        if not os.path.isfile(path):
            raise ProbeError(f"no GDS {path}")
        self.layout = kdb.Layout()
        self.layout.read(path)
        cell = self.layout.cell(name)
        if cell is None:
            raise ProbeError(f"no cell {name} in {path}")
        if cell.dbbox() != cell_in_design.dbbox():
            raise ProbeError(f"{name} in the design differs from {path}")
        self.netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(self.layout, cell, []))
        self.layers = {}
        for layer_name, layer, datatype in EXTRACT_LAYERS:
            self.layers[layer_name] = self.netlist.make_layer(self.layout.layer(layer, datatype), layer_name)
        sequence = [self.layers[layer_name] for layer_name, _, _ in EXTRACT_LAYERS]
        for region in sequence:
            self.netlist.connect(region)
        for lower, upper in zip(sequence, sequence[1:]):
            self.netlist.connect(lower, upper)
        self.netlist.extract_netlist()
        self.pins = lef_pins(name)

    def pins_of_gate(self, point):
        """LEF pins on the net of the GatPoly at a point in master coordinates."""
        net = self.netlist.probe_net(self.layers["GatPoly"], point)
        if net is None:
            return None
        dbu = self.layout.dbu
        shapes = {}
        found = []
        for pin, rectangles in sorted(self.pins.items()):
            for layer, (left, bottom, right, top) in rectangles:
                if layer not in self.layers:
                    continue
                if layer not in shapes:
                    shapes[layer] = self.netlist.shapes_of_net(net, self.layers[layer], True)
                box = kdb.DBox(left, bottom, right, top).to_itype(dbu).enlarged(1)
                if not (shapes[layer] & kdb.Region(box)).is_empty():
                    found.append(pin)
                    break
        return found


# ===========================================================================
# Marker mapping
# ===========================================================================
def placements(layout, cell, top):
    """Every placement of a cell in the top cell: lists of (parent, child, transform)."""
    if cell.cell_index() == top.cell_index():
        return [[]]
    chains = []
    for parent_inst in cell.each_parent_inst():
        parent = layout.cell(parent_inst.parent_cell_index())
        inst = parent_inst.child_inst()
        if inst.is_regular_array() or inst.dcplx_trans.mag != 1:
            raise ProbeError(f"arrayed or scaled instance of {cell.name} in {parent.name}")
        step = (parent.name, cell.name, inst.dcplx_trans)
        chains += [chain + [step] for chain in placements(layout, parent, top)]
    return chains


def chain_trans(chain):
    trans = kdb.DCplxTrans()
    for _, _, step in chain:
        trans = trans * step
    return trans


def centre_of(shape):
    """A point inside the shape, its centre for a rectangle."""
    centre = shape.bbox().center()
    if shape.inside(centre):
        return centre
    for part in shape.to_itype(0.001).decompose_trapezoids():
        return part.bbox().center().to_dtype(0.001)
    raise ProbeError("shape without an inner point")


def map_markers(markers, gds, top_name, designs):
    """Each marker in each placement, with its SRAM pins and nets."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise ProbeError(f"no cell {top_name} in {gds}")
    sram_cells = [cell for cell in layout.each_cell()
                  if os.path.isfile(os.path.join(SRAM_DIR, "gds", f"{cell.name}.gds"))]
    srams = []
    for cell in sram_cells:
        for chain in placements(layout, cell, top):
            trans = chain_trans(chain)
            srams.append((chain, trans, trans * cell.dbbox()))
    if not srams:
        raise ProbeError(f"no SRAM from {SRAM_DIR} in {gds}")

    # A marker in a subcell holds for every placement of it, while the report
    # database names just one of them
    masters = {}
    mapped = []
    errors = []
    contexts = {}
    for marker in markers:
        cell = layout.cell(marker["cell"])
        if cell is None:
            errors.append(f"item {marker['number']}: no cell {marker['cell']} in {gds}")
            continue
        if cell.name not in contexts:
            contexts[cell.name] = placements(layout, cell, top)
        for context in contexts[cell.name]:
            shape = chain_trans(context) * marker["shape"]
            entry = dict(marker, shape=shape, where=centre_of(shape))
            try:
                entry.update(name_gate(layout, entry["where"], srams, masters, designs))
            except ProbeError as error:
                entry.update(pins=[], nets=[], error=str(error))
                errors.append(f"item {marker['number']} at {entry['where']}: {error}")
            mapped.append(entry)
    counts = {name: len(chains) for name, chains in contexts.items()}
    return mapped, errors, counts


def name_gate(layout, point, srams, masters, designs):
    hits = [(chain, trans) for chain, trans, box in srams if box.contains(point)]
    if len(hits) != 1:
        raise ProbeError("outside every SRAM" if not hits else "inside more than one SRAM")
    chain, trans = hits[0]
    master = chain[-1][1]
    if master not in masters:
        masters[master] = SramMaster(master, layout.cell(master))
    pins = masters[master].pins_of_gate(trans.inverted() * point)
    if pins is None:
        raise ProbeError(f"no GatPoly net in {master} at the gate's centre")
    if not pins:
        raise ProbeError(f"the gate's net reaches no signal pin of {master}")

    names = [odb_instance(designs, parent, child, step) for parent, child, step in chain]
    prefix = "".join(inst["name"] + "/" for inst in names[:-1])
    sram = names[-1]
    nets = []
    for pin in pins:
        if sram["pins"].get(pin) is None:
            raise ProbeError(f"{sram['name']}/{pin} has no net in the routed database")
        nets.append(prefix + sram["pins"][pin])
    return dict(pins=[f"{prefix}{sram['name']}/{pin}" for pin in pins], nets=nets)


# ===========================================================================
# Report
# ===========================================================================
def layer_ratios(values):
    return " ".join(f"{short} {values[short + '_ratio']:.2f}" for short in LAYER_ORDER
                    if values.get(short + "_ratio"))


def ratio_text(ratio):
    return "-" if ratio is None else f"{ratio:.2f}"


def summary_lines(rules, mapped, errors):
    order = {rule: index for index, rule in enumerate(rules)}
    mapped = sorted(mapped, key=lambda entry: (order[entry["rule"]], " ".join(entry["pins"]),
                                               entry["where"].x, entry["where"].y))
    lines = []
    if mapped:
        lines += ["Markers", ""]
        rows = [("rule", "gate (um)", "instance/pin", "net", "ratio", "layer ratios")]
        for entry in mapped:
            rows.append((entry["rule"], f"{entry['where'].x:.3f},{entry['where'].y:.3f}",
                         " ".join(entry["pins"]) or "unmapped", " ".join(entry["nets"]) or "-",
                         ratio_text(entry["ratio"]), layer_ratios(entry["values"])))
        lines += table(rows) + [""]

    nets = {}
    for entry in mapped:
        for pin, net in zip(entry["pins"], entry["nets"]):
            record = nets.setdefault(net, dict(pins=set(), worst=None, rule=""))
            record["pins"].add(pin)
            if entry["ratio"] is not None and (record["worst"] is None or entry["ratio"] > record["worst"]):
                record["worst"], record["rule"] = entry["ratio"], entry["rule"]
    if nets:
        lines += ["Nets", ""]
        rows = [("net", "worst ratio", "rule", "pins")]
        for net, record in sorted(nets.items(), key=lambda item: (-(item[1]["worst"] or 0), item[0])):
            rows.append((net, ratio_text(record["worst"]), record["rule"], " ".join(sorted(record["pins"]))))
        lines += table(rows) + [""]
    if errors:
        lines += ["Errors", ""] + errors + [""]

    shapes = {entry["shape"].to_s() for entry in mapped}
    pins = {pin for entry in mapped for pin in entry["pins"]}
    verdict = (f"antenna probe: {len(mapped)} markers on {len(shapes)} gate shapes, "
               f"{len(pins)} pins, {len(nets)} nets")
    if errors:
        verdict += f", {len(errors)} errors"
    verdict += ": FAIL" if mapped or errors else ": PASS"
    return lines, verdict


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1]
            for row in rows]


def finish(out, header, lines, verdict):
    text = "\n".join(header + [""] + lines + [verdict]) + "\n"
    print(text, end="")
    with open(os.path.join(out, "report.txt"), "w") as target:
        target.write(text)


# ===========================================================================
# Deck run
# ===========================================================================
def run_deck(args, out, header):
    """The strict deck on the GDS under a time limit; the report database it wrote."""
    if not os.path.isfile(args.deck):
        raise ProbeError(f"no deck {args.deck}")
    with open(args.deck) as source:
        deck = source.read()
    for edit in STRICT_EDITS:
        if deck.count(edit) != 1:
            raise ProbeError(f"{args.deck} is not the strict deck, {edit!r} is not there exactly once")

    lyrdb = os.path.join(out, "strict.lyrdb")
    log = os.path.join(out, "klayout.log")
    command = [args.klayout, "-b", "-r", os.path.abspath(args.deck),
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(lyrdb)}", "-rd", f"threads={args.threads}"]
    print(f"antenna probe: strict deck on {args.gds} with {args.threads} threads, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ProbeError(f"KLayout stopped after the time limit of {args.timeout} s, see {log}")
    minutes = (time.time() - start) / 60
    with open(log, errors="replace") as source:
        threads = THREAD_LINE.findall(source.read())
    if result.returncode != 0:
        raise ProbeError(f"KLayout exited with {result.returncode} after {minutes:.1f} min, see {log}")
    if threads != [str(args.threads)]:
        raise ProbeError(f"KLayout reported {' and '.join(threads) or 'no'} threads, not {args.threads}, "
                         f"see {log}")
    if not os.path.isfile(lyrdb):
        raise ProbeError(f"KLayout wrote no {lyrdb}, see {log}")
    header.append(f"Deck run   {minutes:.1f} min on {args.threads} threads")
    return lyrdb


def probe(args, header):
    out = args.out
    stale = ["report.txt"] + (["strict.lyrdb", "klayout.log"] if args.command == "run" else [])
    for name in stale:
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    header += [f"Antenna probe of {args.top} with the strict deck", f"GDS        {args.gds}",
               f"Databases  {' '.join(args.odb)}"]

    if kdb is None:
        raise ProbeError(f"no klayout module in {sys.executable}")
    if args.command == "run":
        for tool in (args.klayout, "openroad"):
            if shutil.which(tool) is None:
                raise ProbeError(f"{tool} is not on the PATH")
    if not os.path.isfile(args.gds):
        raise ProbeError(f"no GDS {args.gds}")
    if not os.path.isdir(SRAM_DIR):
        raise ProbeError(f"no SRAM library {SRAM_DIR}, PDK_ROOT is {PDK_ROOT or 'not set'}")

    # Databases first, so that a bad one is found before the long deck run
    designs = load_odbs(args.odb, out)
    if args.command == "run":
        header.append(f"Deck       {args.deck}")
        lyrdb = run_deck(args, out, header)
    else:
        lyrdb = args.lyrdb
    header.append(f"Report     {lyrdb}")

    rules, markers, errors = read_lyrdb(lyrdb, args.top)
    items = len(markers) + len(errors)
    mapped = []
    counts = {}
    if markers:
        mapped, mapping_errors, counts = map_markers(markers, args.gds, args.top, designs)
        errors += mapping_errors
    placed = "".join(f", cell {name} placed {count} times" for name, count in sorted(counts.items())
                     if name != args.top)
    header.append(f"Items      {items}{placed}")
    lines, verdict = summary_lines(rules, mapped, errors)
    finish(out, header, lines, verdict)
    return 2 if errors else 1 if mapped else 0


# ===========================================================================
# Selftest
# ===========================================================================
# A gate of the release 1.0 GDS on u_state1.u_macro/B_ADDR[6], net10489
RELEASE_GATE = "polygon: (1259.42,1791.47;1259.42,1792.455;1259.55,1792.455;1259.55,1791.47)"
RELEASE_VALUES = dict(m1_ratio=0.906148867314, v1_ratio=0.359472242967, m2_ratio=72.5187951207,
                      v2_ratio=0.179736121484, m3_ratio=0.731391585761, v3_ratio=0.179736121484,
                      m4_ratio=139.001493652, v4_ratio=0.0898680607418, has_diode=0,
                      sum_m1_m2=73.4249439881, sum_m1_m3=74.1563355738, sum_m1_m4=213.157829226)


def lyrdb_text(items, top="selenga_cfe", rules=None):
    rules = expected_rules() if rules is None else rules
    categories = "".join(f"  <category>\n   <name>{rule}</name>\n   <description/>\n"
                         f"   <categories>\n   </categories>\n  </category>\n" for rule in rules)
    cells = f"  <cell>\n   <name>{top}</name>\n   <variant/>\n   <layout-name/>\n   <references>\n" \
            f"   </references>\n  </cell>\n"
    body = ""
    for rule, shape, values in items:
        lines = "".join(f"    <value>{value}</value>\n" for value in
                        [shape] + [f"[#{tag}] float: {number}" for tag, number in values.items()])
        body += (f"  <item>\n   <tags/>\n   <category>'{rule}'</category>\n   <cell>{top}</cell>\n"
                 f"   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <comment/>\n"
                 f"   <image/>\n   <values>\n{lines}   </values>\n  </item>\n")
    return (f'<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n'
            f" <description>DRC Run Report at</description>\n <original-file/>\n"
            f" <generator>drc: script='strict_antenna.drc'</generator>\n <top-cell>{top}</top-cell>\n"
            f" <tags>\n </tags>\n <categories>\n{categories} </categories>\n <cells>\n{cells} </cells>\n"
            f" <items>\n{body} </items>\n</report-database>\n")


def selftest(args):
    """The probe on hand-made report databases and on missing inputs."""
    os.makedirs(args.out, exist_ok=True)
    load_odbs([args.odb], args.out)
    dump_path = os.path.join(args.out, "macros_0.json")
    gate = ("Ant.b_Metal4", RELEASE_GATE, RELEASE_VALUES)
    outside = ("Ant.b_Metal4", "polygon: (10,10;10,10.5;10.13,10.5;10.13,10)", RELEASE_VALUES)
    no_ratio = dict(RELEASE_VALUES)
    del no_ratio["sum_m1_m4"]
    good = lyrdb_text([gate])
    cases = [
        ("no items", lyrdb_text([]), 0, "0 markers on 0 gate shapes, 0 pins, 0 nets: PASS"),
        ("a release gate", good, 1, "1 markers on 1 gate shapes, 1 pins, 1 nets: FAIL"),
        ("a gate outside every SRAM", lyrdb_text([outside]), 2, "outside every SRAM"),
        ("a truncated file", good[:len(good) // 2], 2, "cannot read"),
        ("an unparsed value", lyrdb_text([("Ant.b_Metal4", RELEASE_GATE, {})]).replace(
            "</values>", " <value>text: 'x'</value>\n   </values>"), 2, "unparsed value"),
        ("a marker without its ratio", lyrdb_text([("Ant.b_Metal4", RELEASE_GATE, no_ratio)]), 2,
         "without its ratio sum_m1_m4"),
        ("a missing rule", lyrdb_text([], rules=expected_rules()[1:]), 2, "lacks the rules Ant.a"),
        ("another top cell", lyrdb_text([], top="selenga_cfe_pair"), 2, "has top cell selenga_cfe_pair"),
    ]
    failures = 0
    for name, text, status, message in cases:
        folder = os.path.join(args.out, re.sub(r"\W+", "_", name))
        os.makedirs(folder, exist_ok=True)
        lyrdb = os.path.join(folder, "case.lyrdb")
        with open(lyrdb, "w") as target:
            target.write(text)
        command = ["report", "--lyrdb", lyrdb]
        failures += selftest_case(name, command, args.gds, dump_path, folder, status, message)
        if name == "a release gate":
            failures += selftest_listing(folder)
            missing = command + ["--odb", os.path.join(folder, "none.odb")]
            failures += selftest_case("a missing database", missing, args.gds, dump_path, folder, 2,
                                      "no database")

    # Deck runs with missing inputs and with stand-in decks that misbehave
    folder = os.path.join(args.out, "run")
    os.makedirs(folder, exist_ok=True)
    deck = os.path.join(folder, "none.drc")
    failures += selftest_case("a missing KLayout", ["run", "--deck", deck, "--klayout", "no-such-klayout"],
                              args.gds, dump_path, folder, 2, "no-such-klayout is not on the PATH")
    failures += selftest_case("a missing GDS", ["run", "--deck", deck], os.path.join(folder, "none.gds"),
                              dump_path, folder, 2, "no GDS")
    failures += selftest_case("a missing deck", ["run", "--deck", deck], args.gds, dump_path, folder, 2,
                              "no deck")
    edits = "".join(f"# {edit}\n" for edit in STRICT_EDITS)
    decks = [
        ("the kit's deck", "# " + STRICT_EDITS[0] + "\n", "60", "is not the strict deck"),
        ("a deck past its time limit", edits + "sleep(600)\n", "8", "time limit of 8 s"),
        ("a deck that crashes", edits + 'raise "deck failure"\n', "60", "KLayout exited with 1"),
        ("a deck on all threads", edits + 'puts "KLayout will use 15 thread(s) in tiling mode."\n', "60",
         "KLayout reported 15 threads, not 8"),
        ("a deck without a report", edits + 'puts "KLayout will use #{$threads} thread(s) in tiling mode."\n',
         "60", "KLayout wrote no"),
    ]
    for name, text, timeout, message in decks:
        deck = os.path.join(folder, re.sub(r"\W+", "_", name) + ".drc")
        with open(deck, "w") as target:
            target.write(text)
        failures += selftest_case(name, ["run", "--deck", deck, "--threads", "8", "--timeout", timeout],
                                  args.gds, dump_path, folder, 2, message)
    if failures:
        print(f"antenna probe selftest: {failures} cases wrong: FAIL")
        return 1
    print("antenna probe selftest: every bad input is caught: PASS")
    return 0


def selftest_case(name, command, gds, dump_path, folder, status, message):
    full = [sys.executable, PROBE] + command + ["--gds", gds, "--top", "selenga_cfe",
                                               "--odb", dump_path, "--out", folder]
    result = subprocess.run(full, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    if result.returncode != status or message not in output:
        print(output)
        print(f"antenna probe selftest: {name}: exit {result.returncode}, {status} expected, "
              f"{message!r} {'found' if message in output else 'missing'}: WRONG")
        return 1
    print(f"antenna probe selftest: {name}: exit {status} with {message!r}")
    return 0


def selftest_listing(folder):
    with open(os.path.join(folder, "report.txt")) as source:
        text = source.read()
    line = re.search(r"^Ant\.b_Metal4 .*$", text, re.M)
    want = ["1259.485,1791.963", "u_state1.u_macro/B_ADDR[6]", "net10489", "213.16", "m4 139.00"]
    if not line or not all(word in line.group(0) for word in want):
        print(text)
        print("antenna probe selftest: the release gate is not listed on u_state1.u_macro/B_ADDR[6]: WRONG")
        return 1
    print("antenna probe selftest: the release gate is listed on u_state1.u_macro/B_ADDR[6], net10489")
    return 0


# ===========================================================================
# Command line
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Strict antenna deck with SRAM pin and net names.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run the strict deck on a GDS and list its markers")
    report = commands.add_parser("report", help="list the markers of a report database of the deck")
    report.add_argument("--lyrdb", required=True, help="report database of the strict deck")
    for command in (run, report):
        command.add_argument("--gds", required=True, help="layout of the design")
        command.add_argument("--top", required=True, help="top cell of the GDS")
        command.add_argument("--odb", action="append", required=True,
                             help="routed database of the top cell and of each block inside it")
        command.add_argument("--out", required=True, help="folder for the report")
    run.add_argument("--deck", required=True, help="strict antenna deck")
    run.add_argument("--threads", type=int, default=8, help="KLayout threads (default 8)")
    run.add_argument("--timeout", type=int, default=5400, help="time limit of the deck run in seconds")
    run.add_argument("--klayout", default="klayout", help="KLayout executable")
    test = commands.add_parser("selftest", help="the probe on hand-made report databases")
    test.add_argument("--gds", required=True, help="GDS of release 1.0 of selenga_cfe")
    test.add_argument("--odb", required=True, help="routed database of release 1.0 of selenga_cfe")
    test.add_argument("--out", required=True, help="folder for the cases")
    dump = commands.add_parser("odb-dump", help="macro instances of a database, inside OpenROAD")
    dump.add_argument("database")
    dump.add_argument("json")
    args = parser.parse_args()

    if args.command == "odb-dump":
        dump_odb(args.database, args.json)
        return 0
    os.makedirs(args.out, exist_ok=True)
    header = []
    try:
        return selftest(args) if args.command == "selftest" else probe(args, header)
    except ProbeError as error:
        verdict = f"antenna probe: {error}: FAIL"
    except Exception as error:
        traceback.print_exc()
        verdict = f"antenna probe: crashed with {type(error).__name__}: {error}: FAIL"
    if args.command == "selftest":
        print(verdict)
    else:
        finish(args.out, header, [], verdict)
    return 2


if __name__ == "__main__":
    sys.exit(main())
