import argparse
import re
import sys

import odb

TOLERANCE = 0.0005


def fail(messages):
    for message in messages:
        print(f"ABSTRACT-ANTENNA FAIL: {message}")
    sys.exit(1)


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def metal_areas(net, units):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if piece.shape.isVia():
                continue
            layer = piece.shape.getTechLayer().getName()
            areas[layer] = areas.get(layer, 0.0) + piece.shape.getDX() * piece.shape.getDY() / units ** 2
    return areas


# figures of every signal pin from the layout
# Gate area is what the kit's LEFs give each cell or SRAM input on the pin's net, diffusion area
# that of the driving outputs and antenna diodes on it, and metal area the net's own routing.
def layout_figures(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        pins = [box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()]
        if net is None or not pins:
            continue
        gate = diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.hasDefaultAntennaModel():
                gate += largest(mterm.getDefaultAntennaModel().getGateArea())
            diff += largest(mterm.getDiffArea())
        figures[bterm.getName()] = {"layer": pins[0], "direction": bterm.getIoType(), "gate": gate, "diff": diff,
                                    "metal": metal_areas(net, units)}
    return block.getName(), figures


def pin_lines(figure):
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;"
             for layer, area in sorted(figure["metal"].items()) if area > 0]
    if figure["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {figure['diff']:.4f} LAYER {figure['layer']} ;")
    if figure["gate"] > 0:
        lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {figure['gate']:.4f} LAYER {figure['layer']} ;"]
    return lines


def plain(name):
    return name.replace("\\", "")


# figures of every pin in the abstract
def lef_figures(text, macro):
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        fail([f"no MACRO {macro} in the abstract"])
    figures = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        head = pin.split("PORT")[0]
        figure = {"gate": 0.0, "diff": 0.0, "metal": {}, "use": "SIGNAL"}
        for line in head.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "ANTENNAMODEL", "SHAPE"):
                continue
            if words[0] == "USE":
                figure["use"] = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA") \
                    and len(words) == 5 and words[2] == "LAYER" and words[4] == ";":
                value = float(words[1])
                if words[0] == "ANTENNAPARTIALMETALAREA":
                    figure["metal"][words[3]] = value
                else:
                    figure["gate" if words[0] == "ANTENNAGATEAREA" else "diff"] += value
            else:
                fail([f"PIN {plain(name)}: unread line '{line.strip()}'"])
        figures[plain(name)] = figure
    return figures


def compare(expected, found):
    faults = []
    for name, figure in sorted(expected.items()):
        if name not in found:
            faults.append(f"PIN {name} is missing from the abstract")
            continue
        for kind, label in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
            if abs(found[name][kind] - figure[kind]) > TOLERANCE:
                faults.append(f"PIN {name}: {label} {found[name][kind]:g} in the abstract, {figure[kind]:.4f} in the layout")
        for layer in sorted(set(figure["metal"]) | set(found[name]["metal"])):
            mine, theirs = figure["metal"].get(layer, 0.0), found[name]["metal"].get(layer, 0.0)
            if abs(mine - theirs) > TOLERANCE:
                faults.append(f"PIN {name}: ANTENNAPARTIALMETALAREA on {layer} {theirs:g} in the abstract, "
                              f"{mine:.4f} in the layout")
    faults += [f"PIN {name} of the abstract is no signal pin of the layout" for name, figure in found.items()
               if name not in expected and figure["use"] not in ("POWER", "GROUND")]
    return faults


def annotate(text, macro, figures):
    lines = text.splitlines()
    out = []
    inside = False
    pin = None
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif words[:2] == ["END", macro]:
            inside = False
        if inside and len(words) == 2 and words[0] == "PIN":
            pin = plain(words[1])
        elif inside and pin and words[:1] == ["PORT"]:
            out += pin_lines(figures[pin]) if pin in figures else []
            pin = None
        if inside and pin and words and words[0].startswith("ANTENNA"):
            continue
        out.append(line)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="antenna figures of a block's abstract from its layout")
    parser.add_argument("odb")
    parser.add_argument("lef")
    parser.add_argument("--check", action="store_true", help="compare the abstract with the layout, write nothing")
    args = parser.parse_args()

    macro, expected = layout_figures(args.odb)
    with open(args.lef) as handle:
        text = handle.read()
    if not args.check:
        text = annotate(text, macro, expected)
        with open(args.lef, "w") as handle:
            handle.write(text)

    faults = compare(expected, lef_figures(text, macro))
    if faults:
        fail(faults[:20] + ([f"{len(faults) - 20} more"] if len(faults) > 20 else []))
    gates = sum(1 for figure in expected.values() if figure["gate"] > 0)
    diffs = sum(1 for figure in expected.values() if figure["diff"] > 0)
    bare = sorted(name for name, figure in expected.items() if figure["gate"] == figure["diff"] == 0)
    print(f"ABSTRACT-ANTENNA PASS: {macro}, {len(expected)} signal pins, {gates} with gate area, "
          f"{diffs} with diffusion area" + (f", {len(bare)} with neither: {' '.join(bare[:8])}" if bare else ""))


main()
