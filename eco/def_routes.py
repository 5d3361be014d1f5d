# ---------------------------------------------------------------------------
# def_routes.py
# Net routes between DEF text and OpenDB wires
# ---------------------------------------------------------------------------
import re

import odb

POINT = re.compile(r"\( (\S+) (\S+)(?: (\S+))? \)")
TOKEN = re.compile(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)|\( [^)]*\)|(\S+)")


def net_routes(def_text):
    """Return {net name: [route elements]} for every routed net of a DEF."""
    section = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    routes = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        match = re.search(r"\+ ROUTED (.*?)(?:\n\s*\+ (?!ROUTED)|;\s*$)", entry, re.S)
        if match:
            parts = re.split(r"\bNEW\b", match.group(1))
            routes[name] = [" ".join(part.split()) for part in parts if part.strip()]
    return routes


def encode(net, elements):
    """Replace the wire of net with the DEF route elements given."""
    tech = net.getBlock().getDataBase().getTech()
    rule = net.getNonDefaultRule()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for element in elements:
        layer_name, rest = element.split(" ", 1)
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise ValueError(f"{net.getName()}: unknown layer in '{element}'")
        tapered = rest.startswith("TAPER ")
        if tapered:
            rest = rest[len("TAPER "):]
        if rule is not None and not tapered:
            encoder.newPath(layer, "ROUTED", rule.getLayerRule(layer))
        else:
            encoder.newPath(layer, "ROUTED")
        x = y = None
        for token in TOKEN.finditer(rest):
            text = token.group(0)
            if text.startswith("RECT"):
                encoder.addRect(*(int(token.group(index)) for index in range(1, 5)))
            elif text.startswith("("):
                px, py, extension = POINT.match(text).groups()
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if extension is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, int(extension))
            else:
                via = tech.findVia(text)
                if via is not None:
                    encoder.addTechVia(via)
                    continue
                via = net.getBlock().findVia(text)
                if via is None:
                    raise ValueError(f"{net.getName()}: unknown via or keyword '{text}' in '{element}'")
                encoder.addVia(via)
    encoder.end()
