#!/usr/bin/env python3
# Mask differences between two layouts

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer classes by the kit's layer name
# MIM, its via and the passivation openings are masks outside the metal stack, so they count as
# base layers: a metal-only ECO must not change them either.
BASE_LAYERS = [
    "Activ", "GatPoly", "PolyRes", "NWell", "PWell", "nBuLay", "nBuLayCut", "pSD", "nSD",
    "SalBlock", "ThickGateOx", "Cont", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt",
    "NExtHV", "PExtHV", "INLDPWL", "isoNWell", "RedBuLay", "BiWind", "BasPoly", "EmWind",
    "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo", "DeepVia", "ColOpen", "ColWind",
    "Varicap", "ThinFilmRes", "MIM", "Vmim", "Passiv", "dfpad",
]
METAL_LAYERS = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]
METAL_ONLY_FROZEN = ["TopMetal1", "TopVia1"]

# Purposes that never reach a mask, whatever the layer
NON_MASK_PURPOSES = [
    "label", "text", "net", "boundary", "lvs", "nofill", "noqrc", "res", "iprobe", "diffprb",
]

LAYER_TABLE = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def fail_run(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_layer_names():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail_run("PDK_ROOT is not set, so no layer can be named")
    path = os.path.join(pdk_root, LAYER_TABLE)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail_run(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        fail_run(f"no layer names in {path}")
    print(f"Read {len(names)} layer names from {path}")
    return names


def layer_class(name):
    if name is None:
        return "unnamed"
    layer, _, purpose = name.partition(".")
    if purpose in NON_MASK_PURPOSES:
        return "other"
    if layer in BASE_LAYERS:
        return "base"
    if layer in METAL_LAYERS:
        return "metal"
    return "other"


def read_layout(path, top_name):
    print(f"Reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_run(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail_run(f"{path} has no cell {top_name}")
    return layout, top


def xor_layer(before, before_top, after, after_top, key, tile_size, threads):
    info = db.LayerInfo(*key)
    before_layer = before.layer(info)
    after_layer = after.layer(info)

    # Flatten and compare tile by tile
    processor = db.TilingProcessor()
    processor.input("before", before, before_top.cell_index(), before_layer)
    processor.input("after", after, after_top.cell_index(), after_layer)
    processor.dbu = before.dbu
    processor.tile_size(tile_size, tile_size)
    processor.threads = threads
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, before ^ after)")
    processor.execute(f"XOR {key[0]}/{key[1]}")

    # Join the pieces cut at the tile edges
    difference.merge()
    area = difference.area() * before.dbu * before.dbu
    polygons = difference.count()

    # Compare the texts, which the XOR does not see
    texts = collections.Counter()
    for text in db.Texts(before.begin_shapes(before_top, before_layer)).each():
        texts[(text.string, text.x, text.y)] += 1
    for text in db.Texts(after.begin_shapes(after_top, after_layer)).each():
        texts[(text.string, text.x, text.y)] -= 1
    text_changes = sum(abs(count) for count in texts.values())
    return area, polygons, text_changes


def write_table(path, before_path, after_path, top_name, changes, compared, unnamed):
    lines = [
        f"Mask changes of {top_name}",
        "=" * len(f"Mask changes of {top_name}"),
        "",
        f"The layout {after_path} (after) is compared layer by layer with",
        f"{before_path} (before), both flattened from {top_name}.",
        f"{compared} layers were compared, {unnamed} of them not named in the kit's layer table.",
        "",
    ]
    if not changes:
        lines.append("There are no layer changes.")
    else:
        header = ["Layer", "GDS", "Class", "Changed area (um2)", "Polygons", "Texts"]
        rows = [
            [name, f"{key[0]}/{key[1]}", kind, f"{area:.3f}", str(polygons), str(texts)]
            for key, name, kind, area, polygons, texts in changes
        ]
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two layouts mask by mask")
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("--report", required=True, help="reStructuredText table to write")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail when a base layer, TopMetal1 or TopVia1 changes")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    # Load the layer names and both layouts
    for path in (arguments.before, arguments.after):
        if not os.path.isfile(path):
            fail_run(f"{path} is missing")
    names = read_layer_names()
    before, before_top = read_layout(arguments.before, arguments.top)
    after, after_top = read_layout(arguments.after, arguments.top)
    if abs(before.dbu - after.dbu) > 1e-9:
        fail_run(f"database units differ: {before.dbu} and {after.dbu} um")

    # List every layer present in either file
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    unnamed = [key for key in keys if key not in names]
    print(f"Comparing {len(keys)} layers of {arguments.top} in {arguments.tile:g} um tiles "
          f"on {arguments.threads} threads")

    # Compare each layer
    changes = []
    for key in keys:
        layer_start = time.time()
        name = names.get(key)
        kind = layer_class(name)
        label = name or f"{key[0]}/{key[1]}"
        area, polygons, texts = xor_layer(before, before_top, after, after_top, key,
                                          arguments.tile, arguments.threads)
        changed = polygons > 0 or texts > 0
        state = f"{area:.3f} um2 in {polygons} polygons, {texts} texts" if changed else "same"
        print(f"  {label:<20} {key[0]:>3}/{key[1]:<3} {kind:<7} {state} "
              f"({time.time() - layer_start:.1f} s)", flush=True)
        if changed:
            changes.append((key, label, kind, area, polygons, texts))

    # Write the table
    write_table(arguments.report, arguments.before, arguments.after, arguments.top,
                changes, len(keys), len(unnamed))
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"Layers compared: {len(keys)}, changed: {len(changes)}, unnamed: {len(unnamed)}")
    for key in unnamed:
        print(f"Unnamed layer {key[0]}/{key[1]}")
    if not changes:
        print("No layer changes")
    print(f"Wrote {arguments.report} in {time.time() - start:.1f} s, peak memory {memory:.0f} MB")

    # Hold a metal-only change to the lower metal and via masks
    if arguments.metal_only:
        failures = 0
        for key, label, kind, area, polygons, texts in changes:
            if polygons == 0:
                continue
            frozen = kind == "metal" and label.partition(".")[0] in METAL_ONLY_FROZEN
            if kind == "base" or frozen:
                layer_kind = "base layer" if kind == "base" else "frozen metal layer"
                print(f"FAIL {layer_kind} {label} {key[0]}/{key[1]} changes: "
                      f"{area:.3f} um2 in {polygons} polygons")
                failures += 1
        if failures:
            print(f"Metal-only check failed on {failures} layers")
            return 1
        print("Metal-only check passed: no base layer, TopMetal1 or TopVia1 changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
