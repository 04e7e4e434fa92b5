# Writes the routing of listed nets again in reverse order, with the same shapes.
# The extraction joins a net's shapes in the order in which they are stored, and on one
# order of the router's it left a trunk's end apart from the point it lies on. The shapes
# themselves, and so the layout, the routing check and LVS, do not change.
import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
database = os.path.join(results, os.environ["VFB_REWIRE_DB"])
with open(os.environ["VFB_REWIRE_NETS"]) as listing:
    names = [line.strip() for line in listing if line.strip()]
if not names:
    print("[INFO FLW-0950] no net to write again")
    sys.exit(0)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db_tech = block.getDataBase().getTech()

# the nets' routing as the DEF writer gives it, whose patches keep their offsets
def_file = os.path.splitext(database)[0] + "_rewire.def"
design.evalTclString(f"write_def {def_file}")
routes = {}
wanted = set(names)
with open(def_file) as handle:
    current = None
    for line in handle:
        if current is None:
            match = re.match(r"^\s+- (\S+) ", line)
            if match and match.group(1) in wanted:
                current = match.group(1)
                routes[current] = ""
            continue
        routes[current] += line
        if line.rstrip().endswith(";"):
            current = None
os.remove(def_file)

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def statements(text):
    body = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    body = body.split(";")[0]
    if re.search(r"\n\s*\+ ", body):
        body = re.split(r"\n\s*\+ ", body)[0]
    parts = re.split(r"\bNEW\b", body)
    return [part.split() for part in parts if part.strip()]


def parse(tokens):
    layer = db_tech.findLayer(tokens[0])
    if layer is None:
        raise SystemExit(f"unknown layer {tokens[0]}")
    items = []
    x = y = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f"unread point {values}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            items.append(("point", x, y, int(values[2])) if len(values) == 3 else ("point", x, y))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            items.append(("rect",) + tuple(int(value) for value in tokens[index + 2:close]))
            index = close + 1
        else:
            via = db_tech.findVia(token)
            if via is not None:
                items.append(("tech_via", via))
            elif block.findVia(token) is not None:
                items.append(("via", block.findVia(token)))
            else:
                raise SystemExit(f"unread routing word {token}")
            index += 1
    return layer, items


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, items in paths:
        encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "point":
                encoder.addPoint(*item[1:])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            elif item[0] == "tech_via":
                encoder.addTechVia(item[1])
            else:
                encoder.addVia(item[1])
    encoder.end()


def decoded(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return sorted(found)
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            found.append(("point", decoder.getLayer().getName(), tuple(decoder.getPoint())))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            found.append(("via", decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            found.append(("via", decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            found.append(("rect", decoder.getLayer().getName()))
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            raise SystemExit(f"{wire.getNet().getName()} is stored ordered, which this script does not read")


for name in names:
    net = block.findNet(name)
    if net is None or name not in routes or net.getWire() is None:
        raise SystemExit(f"net {name} is not routed in {database}")
    paths = [parse(tokens) for tokens in statements(routes[name])]
    before = decoded(net.getWire())
    encode(net.getWire(), list(reversed(paths)))
    net.setWireOrdered(False)
    if decoded(net.getWire()) != before:
        raise SystemExit(f"net {name} changed its shapes when written again")
    print(f"[INFO FLW-0951] {name}: {len(paths)} paths written again in reverse order")

odb.write_db(block.getDataBase(), database)
