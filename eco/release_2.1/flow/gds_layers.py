#!/usr/bin/env python3
"""Compare two layouts layer by layer under one top cell, write which GDS layers changed, and fail when any layer
other than the metals and vias did."""
import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
BELOW_METAL1 = ("Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
                "ThickGateOx", "Cont", "BiWind", "BasPoly", "EmWind", "EmWiHV", "EmPoly", "DeepCo", "ColOpen",
                "ColWind")

# arrays larger than this are covered by one box over all their elements
ARRAY_LIMIT = 64

# tile edge in um for the flat exclusive-or, and the largest result that is merged across tiles to count polygons
TILE = 100
MERGE_LIMIT = 100000


class Unreadable(Exception):
    pass


def read_properties(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source")
        name = entry.findtext("name")
        if not source or not name:
            continue
        numbers = source.split("@")[0].split("/")
        try:
            names.setdefault((int(numbers[0]), int(numbers[1])), name.strip())
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: layer source {source!r} is not LAYER/DATATYPE")
    if not names:
        raise Unreadable(f"{path}: no layers")
    return names


def read_map(path):
    numbers = {}
    try:
        with open(path) as f:
            lines = f.readlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for count, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise Unreadable(f"{path}:{count}: cannot parse {line.strip()!r}")
        numbers.setdefault(words[0], set()).add(int(words[2]))
    return numbers


def stack_layers(map_numbers, names):
    """GDS layer numbers of the metals and vias, from the flow's map, checked against the kit's names."""
    kinds = {}
    for kind, stack in (("metal", METALS), ("via", VIAS)):
        for layer in stack:
            found = map_numbers.get(layer)
            if not found or len(found) != 1:
                raise Unreadable(f"layer map gives {layer} as {sorted(found or [])}, not one GDS layer")
            number = next(iter(found))
            kit = names.get((number, 0), "")
            if kit.split(".")[0] != layer:
                raise Unreadable(f"layer map puts {layer} on GDS layer {number}, which the kit names {kit!r}")
            kinds[number] = kind
    return kinds


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path}: no cell {top_name}")
    return layout, top


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def cell_names(layout, top_name):
    top = layout.cell(top_name)
    return {layout.cell(index).name for index in top.called_cells()} | {top_name}


def placements(instance):
    """Transformations of an instance's elements, or None where the array is too large to walk."""
    if not instance.is_regular_array():
        return [instance.cplx_trans]
    if instance.na * instance.nb > ARRAY_LIMIT:
        return None
    return [db.ICplxTrans(db.Trans(instance.a * i + instance.b * j)) * instance.cplx_trans
            for i in range(instance.na) for j in range(instance.nb)]


def placed(region, instance):
    transforms = placements(instance)
    if transforms is not None:
        result = db.Region()
        for transform in transforms:
            result += region.transformed(transform)
        return result
    hull = db.Box()
    for i in (0, instance.na - 1):
        for j in (0, instance.nb - 1):
            shift = db.ICplxTrans(db.Trans(instance.a * i + instance.b * j))
            hull += region.transformed(shift * instance.cplx_trans).bbox()
    return db.Region(hull)


class Comparison:
    """Finds, for every layer, a region of the top cell outside of which the flat geometry of both layouts is
    equal, and then compares the flat geometry inside it."""

    def __init__(self, before, after, top_name):
        self.layouts = (before, after)
        self.top_name = top_name
        self.own = collections.defaultdict(lambda: collections.defaultdict(db.Region))
        self.compared = set()
        self.cell = None
        self.layer = None

    # cells of the same name are compared by their own shapes and their instance lists
    def begin_cell(self, cell_before, cell_after):
        self.cell = (cell_before or cell_after).name
        if cell_before and cell_after:
            self.compared.add(self.cell)

    def begin_layer(self, info, index_before, index_after):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, properties):
        self.own[self.cell][self.layer].insert(shape.bbox().enlarged(1, 1))

    def instance(self, side):
        layout = self.layouts[side]

        def record(instance, properties):
            for index in layout.layer_indexes():
                box = instance.bbox_per_layer(layout, index)
                if not box.empty():
                    info = layout.get_info(index)
                    self.own[self.cell][(info.layer, info.datatype)].insert(box)
        return record

    def differing_regions(self):
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        for side in ("a", "b"):
            for kind in ("polygon", "box", "path", "edge", "edge_pair", "text"):
                getattr(diff, f"on_{kind}_in_{side}_only")(self.shape)
        diff.on_instance_in_a_only(self.instance(0))
        diff.on_instance_in_b_only(self.instance(1))
        before, after = self.layouts
        diff.compare(before.cell(self.top_name), after.cell(self.top_name), flags)

        # a shared cell that the comparison passed over would leave its changes unseen
        shared = cell_names(before, self.top_name) & cell_names(after, self.top_name)
        skipped = sorted(shared - self.compared)
        if skipped:
            raise Unreadable(f"cells {', '.join(skipped[:10])} were not compared")

        # carry every difference up to the top through the placements that both layouts share
        dirty = {}
        pushed = collections.defaultdict(lambda: collections.defaultdict(db.Region))
        for index in before.each_cell_bottom_up():
            cell = before.cell(index)
            regions = pushed.pop(index, collections.defaultdict(db.Region))
            for layer, region in self.own.get(cell.name, {}).items():
                regions[layer] += region
            dirty[index] = {layer: region.merged() for layer, region in regions.items() if not region.is_empty()}
            if not dirty[index]:
                continue
            for parent in cell.each_parent_inst():
                for layer, region in dirty[index].items():
                    pushed[parent.parent_cell_index()][layer] += placed(region, parent.child_inst())
        return dirty[before.cell(self.top_name).cell_index()]

    def flat(self, key, area, threads):
        """Exclusive-or of the flat geometry and the flat texts of one layer inside the region given."""
        tiles = db.TilingProcessor()
        tiles.dbu = self.layouts[0].dbu
        tiles.threads = threads
        tiles.tile_size(TILE, TILE)
        texts = []
        for name, layout in zip(("before", "after"), self.layouts):
            index = layer_index(layout, key)
            if index is None:
                tiles.input(name, db.Region())
                texts.append(db.Texts())
                continue
            top = layout.cell(self.top_name)
            tiles.input(name, db.RecursiveShapeIterator(layout, top, index, area, True))
            shapes = db.RecursiveShapeIterator(layout, top, index, area, True)
            shapes.shape_flags = db.Shapes.STexts
            texts.append(db.Texts(shapes))
        tiles.input("area", area)
        xor = db.Region()
        tiles.output("xor", xor)
        tiles.queue("_output(xor, (before ^ after) & area, true)")
        tiles.execute(f"exclusive-or of {key[0]}/{key[1]}")

        # every tile's output is merged and clipped to the tile, so the raw area is exact
        xor.merged_semantics = False
        pieces = xor.count()
        polygons = xor.merged().count() if pieces <= MERGE_LIMIT else None
        counts = [collections.Counter(collection.each()) for collection in texts]
        moved_texts = sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())
        return xor.area(), pieces, polygons, moved_texts


def used_layers(layout, top):
    keys = set()
    for index in layout.layer_indexes():
        if not db.RecursiveShapeIterator(layout, top, index).at_end():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def figure(area, pieces, polygons, texts, dbu):
    parts = []
    if pieces:
        if polygons is None:
            parts.append(f"{area * dbu * dbu:.4f} um2 in {pieces} pieces cut at the {TILE} um tiles")
        else:
            parts.append(f"{area * dbu * dbu:.4f} um2 in {polygons} polygon{'s' * (polygons != 1)}")
    if texts:
        parts.append(f"{texts} text{'s' * (texts != 1)} in one layout only")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--map", required=True, help="the flow's LEF/DEF to GDS layer map")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--level", default="", help="name of the level, for the list's header")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = read_properties(args.properties)
        kinds = stack_layers(read_map(args.map), names)
        before, top_before = read_layout(args.before, args.top)
        after, top_after = read_layout(args.after, args.top)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise Unreadable(f"database units differ ({before.dbu} and {after.dbu} um)")
    except Unreadable as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        return 2

    comparison = Comparison(before, after, args.top)
    try:
        dirty = comparison.differing_regions()
    except Unreadable as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        return 2
    keys = sorted(used_layers(before, top_before) | used_layers(after, top_after) | set(dirty))

    rows = []
    below = []
    outside = []
    for key in keys:
        name = names.get(key, "unnamed")
        kind = kinds.get(key[0])
        state = "same"
        text = "0 um2"
        if key in dirty:
            area, pieces, polygons, texts = comparison.flat(key, dirty[key], args.threads)
            if pieces or texts:
                state = "changed"
                text = figure(area, pieces, polygons, texts, before.dbu)
                if kind is None and name.split(".")[0] in BELOW_METAL1:
                    text += ", below Metal1"
                    below.append(f"{name} {key[0]}/{key[1]}")
                elif kind is None:
                    text += ", not a metal or via layer"
                    outside.append(f"{name} {key[0]}/{key[1]}")
        rows.append((name, f"{key[0]}/{key[1]}", state, text))

    level = f" ({args.level})" if args.level else ""
    width = max([len(row[0]) for row in rows] + [8])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        f.write(f"# written by flow/gds_layers.py: {args.before} against {args.after}, top cell {args.top}{level}\n")
        for row in rows:
            f.write(f"{row[0]:<{width}}  {row[1]:<8} {row[2]:<8} {row[3]}\n")

    changed = [row for row in rows if row[2] == "changed"]
    print(f"gds_layers: {args.top}{level}, {len(rows)} layers, {len(changed)} changed, list in {args.out}")
    if below:
        print(f"gds_layers: FAIL, changed below Metal1: {', '.join(below)}")
    if outside:
        print(f"gds_layers: FAIL, changed outside the metal and via layers: {', '.join(outside)}")
    if below or outside:
        return 1
    print("gds_layers: PASS, only metal and via layers changed" if changed else "gds_layers: PASS, no layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
