import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Every layer under M1 in the kit's layer map, by its name there. Each purpose (drawing, pin,
# label, net, blockage) of these names is compared. The threshold-voltage and SRAM implants are
# masks too, so a swapped flavour counts as a change.
BASE_LAYERS = ["well", "fin", "P_SUB", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
               "LIG", "LISD", "V0", "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC"]

# Layers that a metal-only change may touch, and markers without a mask.
UPPER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
                "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9",
                "TEXT", "COMP", "BOUNDARY", "DIEAREA", "Die"]

SHOWN = 5


def kit_layers(properties_file, technology_file):
    """Layer and datatype to (name, purpose) from the kit's layer properties and LEF/DEF map."""
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        found = re.match(r"\s*(\d+)/(\d+)@", source)
        if not found or not label.strip():
            continue
        words = label.split()
        if len(words) < 4 or words[1] != "/":
            raise SystemExit(f"XOR FAIL unreadable layer name '{label}' in {properties_file}")
        names[(int(found.group(1)), int(found.group(2)))] = (words[3], " ".join(words[4:]) or "drawing")
    text = open(technology_file).read()
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        key = (int(layer), int(datatype))
        if key not in names:
            base, _, purpose = name.partition(".")
            names[key] = (base, purpose.lower() or "drawing")
    if not names:
        raise SystemExit(f"XOR FAIL no layer names in {properties_file} or {technology_file}")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"XOR FAIL cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"XOR FAIL {path} has {len(tops)} top cells")
    return layout


def shapes(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), []
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    texts = []
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            texts.append((text.string, text.x, text.y))
        iterator.next()
    return region, sorted(texts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True, help="the kit's .lyp")
    parser.add_argument("--map", required=True, help="the kit's .lyt, for layers that the .lyp leaves unnamed")
    parser.add_argument("--report")
    parser.add_argument("reference")
    parser.add_argument("revised")
    options = parser.parse_args()

    names = kit_layers(options.layers, options.map)
    for name in BASE_LAYERS:
        if not any(entry[0] == name for entry in names.values()):
            raise SystemExit(f"XOR FAIL layer {name} is not in the kit's layer map")

    reference = read(options.reference)
    revised = read(options.revised)
    lines = [f"XOR {options.reference} against {options.revised}"]
    failures = []
    if reference.dbu != revised.dbu:
        failures.append(f"database units differ ({reference.dbu} and {revised.dbu})")
    if reference.top_cell().name != revised.top_cell().name:
        failures.append(f"top cells differ ({reference.top_cell().name} and {revised.top_cell().name})")

    # LAYERS IN THE FILES
    present = set()
    for layout in (reference, revised):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    # A layer that the kit's map does not name (the flow's placement blockages, written under a
    # number of the writer's choosing) cannot be placed under or above M1, so it is compared
    # like a layer under M1 and must not change either.
    unknown = sorted(key for key in present if key not in names)
    for key in unknown:
        names[key] = (f"unnamed {key[0]}/{key[1]}", "any")
        lines.append(f"XOR layer {key[0]}/{key[1]} is not in the kit's map and is compared as well")
    unclassified = sorted({names[key][0] for key in present if key in names and key not in unknown}
                          - set(BASE_LAYERS) - set(UPPER_LAYERS))
    if unclassified:
        failures.append("layers neither under nor above M1: " + ", ".join(unclassified))

    # XOR
    compared = sorted(key for key, (name, _) in names.items() if name in BASE_LAYERS or key in unknown)
    reference_total = 0
    revised_total = 0
    for key in compared:
        name, purpose = names[key]
        region_a, texts_a = shapes(reference, key)
        region_b, texts_b = shapes(revised, key)
        count_a = region_a.count() + len(texts_a)
        count_b = region_b.count() + len(texts_b)
        reference_total += count_a
        revised_total += count_b
        difference = region_a ^ region_b
        text_difference = sorted(set(texts_a) ^ set(texts_b))
        line = (f"XOR LAYER {name} {purpose} {key[0]}/{key[1]}: {count_a} and {count_b} shapes, "
                f"{difference.count()} differing polygons, {len(text_difference)} differing labels")
        lines.append(line)
        if difference.count() or text_difference:
            area = difference.area() * reference.dbu * reference.dbu
            failures.append(f"{name} {purpose} {key[0]}/{key[1]} differs ({area:.4f} um2)")
            for polygon in list(difference.each_merged())[:SHOWN]:
                box = polygon.bbox().to_dtype(reference.dbu)
                lines.append(f"XOR DIFF {name} {purpose} at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
            for string, x, y in text_difference[:SHOWN]:
                lines.append(f"XOR DIFF {name} {purpose} label '{string}' at ({x * reference.dbu:.3f}, {y * reference.dbu:.3f}) um")

    # A file without cell geometry would compare clean against another such file.
    if reference_total == 0 or revised_total == 0:
        failures.append(f"no shapes under M1 ({reference_total} and {revised_total})")

    lines.append(f"XOR {len(compared)} layers under M1 compared: " + ", ".join(sorted({names[key][0] for key in compared})))
    for failure in failures:
        lines.append(f"XOR FAIL {failure}")
    if not failures:
        lines.append(f"XOR PASS no difference under M1 ({reference_total} shapes)")
    output = "\n".join(lines) + "\n"
    sys.stdout.write(output)
    if options.report:
        with open(options.report, "w") as report:
            report.write(output)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
