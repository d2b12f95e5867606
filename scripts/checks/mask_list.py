#!/usr/bin/env python3
# ============================================================================
# mask_list.py : layers an ECO's GDS changes against its base
# ============================================================================

import argparse
import hashlib
import re
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

from checklib import CannotRun, existing, run

ROUTING = re.compile(r"^(M[1-9]|V[0-9])(?![0-9A-Za-z])")
SHOWN = 4


# ----------------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------------

def read_layer_names(platform_dir):
    """{(layer, datatype): name} from the kit's layer properties, then its
    LEF/DEF layer map for the layers those lack."""
    properties = existing(Path(platform_dir) / "KLayout" / "asap7.lyp")
    technology = existing(Path(platform_dir) / "KLayout" / "asap7.lyt")
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source, label = entry.findtext("source"), entry.findtext("name")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not match or not label:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s+|\s+drawing\s*$", "", label).strip()
        names[int(match.group(1)), int(match.group(2))] = label.replace(" ", "_")
    if not names:
        raise CannotRun(f"{properties}: no layer read")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", technology.read_text()):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def kind_of(name):
    """metal, via or base, from the kit's layer name."""
    match = ROUTING.match(name or "")
    if not match:
        return "base"
    return "metal" if match.group(1)[0] == "M" else "via"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Comparison:
    def __init__(self, base_path, eco_path, top_name, names):
        try:
            import klayout.db as kdb
        except ImportError as error:
            raise CannotRun(f"no klayout Python module ({error})")
        self.kdb = kdb
        self.names = names
        self.layouts = {}
        for side, path in (("base", base_path), ("eco", eco_path)):
            layout = kdb.Layout()
            layout.read(str(existing(path)))
            tops = [layout.cell(index).name for index in layout.each_top_cell()]
            if top_name not in tops:
                raise CannotRun(f"{path}: top cells {' '.join(tops) or 'none'}, not {top_name}")
            self.layouts[side] = layout

        self.added = Counter()
        self.removed = Counter()
        self.cells = defaultdict(set)
        self.placements = []
        self.cell_changes = []
        self.other = []
        self.instances = self.layouts["base"].cell(top_name).child_instances()
        self.routing_cells = {}
        self.shape_counts = {}
        self.compare()

    def layer_name(self, key):
        return self.names.get(key, "unmapped")

    def routing_only(self, side, cell):
        """True for a cell whose shapes, its children's included, all lie on
        metal and via layers: a via master."""
        key = (side, cell.cell_index())
        if key not in self.routing_cells:
            layout = self.layouts[side]
            layers = [index for index in layout.layer_indexes() if not cell.bbox(index).empty()]
            self.routing_cells[key] = bool(layers) and all(
                kind_of(self.layer_name(self.key(layout, index))) != "base" for index in layers)
        return self.routing_cells[key]

    @staticmethod
    def key(layout, index):
        info = layout.get_info(index)
        return info.layer, info.datatype

    def count_instance(self, side, array, tally, where):
        """Shapes that a via instance places, by layer, or else a placement."""
        layout = self.layouts[side]
        cell = layout.cell(array.cell_index)
        if not self.routing_only(side, cell):
            verb = "added" if side == "eco" else "removed"
            at = array.cplx_trans.to_itrans(layout.dbu) if array.is_complex() else array.trans.to_dtype(layout.dbu)
            self.placements.append(f"{cell.name} {verb} at {at} um in {where}")
            return
        for layer, shapes in self.shapes_of(side, cell).items():
            tally[layer] += shapes * array.size()
            self.cells[layer].add(where)

    def shapes_of(self, side, cell):
        """{layer: shapes} of a cell with its children, counted once a cell."""
        key = (side, cell.cell_index())
        if key not in self.shape_counts:
            layout = self.layouts[side]
            counts = {}
            for index in layout.layer_indexes():
                shapes = 0
                iterator = cell.begin_shapes_rec(index)
                while not iterator.at_end():
                    shapes += 1
                    iterator.next()
                if shapes:
                    counts[self.key(layout, index)] = shapes
            self.shape_counts[key] = counts
        return self.shape_counts[key]

    def compare(self):
        kdb = self.kdb
        base, eco = self.layouts["base"], self.layouts["eco"]
        state = {"cell": None, "layer": None}
        diff = kdb.LayoutDiff()

        def begin_cell(cell_a, cell_b):
            state["cell"] = (cell_a or cell_b).name

        def begin_layer(info, index_a, index_b):
            state["layer"] = (info.layer, info.datatype)

        def shape_in(tally):
            def record(*_):
                tally[state["layer"]] += 1
                self.cells[state["layer"]].add(state["cell"])
            return record

        def cell_only(side):
            def record(cell):
                if not self.routing_only(side, cell):
                    self.cell_changes.append(f"cell {cell.name} only in the {side} GDS")
            return record

        diff.on_begin_cell(begin_cell)
        diff.on_begin_layer(begin_layer)
        for shape in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{shape}_in_a_only")(shape_in(self.removed))
            getattr(diff, f"on_{shape}_in_b_only")(shape_in(self.added))
        diff.on_instance_in_a_only(lambda array, _: self.count_instance("base", array, self.removed, state["cell"]))
        diff.on_instance_in_b_only(lambda array, _: self.count_instance("eco", array, self.added, state["cell"]))
        diff.on_cell_in_a_only(cell_only("base"))
        diff.on_cell_in_b_only(cell_only("eco"))
        diff.on_dbu_differs(lambda dbu_a, dbu_b: self.other.append(f"database unit {dbu_a} against {dbu_b}"))

        # Missing layers count shape by shape, so that a layer dropped or
        # added whole shows its shapes too.
        flags = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoLayerNames | kdb.LayoutDiff.BoxesAsPolygons
                 | kdb.LayoutDiff.PathsAsPolygons | kdb.LayoutDiff.FlattenArrayInsts
                 | kdb.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(base, eco, flags)

    def layers(self):
        found = set(self.added) | set(self.removed)
        for layout in self.layouts.values():
            found |= {self.key(layout, index) for index in layout.layer_indexes()}
        return sorted(found)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_report(path, comparison, options):
    rows = []
    for layer in comparison.layers():
        name = comparison.layer_name(layer)
        added, removed = comparison.added[layer], comparison.removed[layer]
        cells = sorted(comparison.cells[layer])
        rows.append((f"{layer[0]}/{layer[1]}", name, kind_of(name),
                     "differs" if added or removed else "same", added, removed,
                     ",".join(cells[:SHOWN]) + (f",+{len(cells) - SHOWN}" if len(cells) > SHOWN else "")))

    lines = [
        f"# Mask list of {options.top}: ECO GDS against its base, cell by cell",
        f"# base {options.base} sha256 {sha256(options.base)}",
        f"# eco  {options.eco} sha256 {sha256(options.eco)}",
        f"# {'layer':<8} {'name':<16} {'kind':<6} {'state':<8} {'added':>8} {'removed':>8}  cells",
    ]
    lines += [f"  {layer:<8} {name:<16} {kind:<6} {state:<8} {added:>8} {removed:>8}  {cells}".rstrip()
              for layer, name, kind, state, added, removed, cells in rows]
    lines.append(f"# placements of cells with base layers: {len(comparison.placements)} differ "
                 f"of {comparison.instances} top-level instances")
    lines += [f"#   {text}" for text in comparison.placements[:20]]
    lines.append(f"# cells with base layers in one GDS alone: {len(comparison.cell_changes)}")
    lines += [f"#   {text}" for text in comparison.cell_changes[:20]]
    Path(path).write_text("\n".join(lines) + "\n")
    return rows


def judge(options):
    report = Path(options.output)
    report.unlink(missing_ok=True)
    names = read_layer_names(options.platform)
    comparison = Comparison(options.base, options.eco, options.top, names)
    rows = write_report(report, comparison, options)

    changed = [row for row in rows if row[3] == "differs"]
    routing = [row[1] for row in changed if row[2] != "base"]
    base_layers = [f"{row[1]} ({row[0]}, +{row[4]} -{row[5]})" for row in changed if row[2] == "base"]
    faults = base_layers + comparison.placements + comparison.cell_changes + comparison.other
    if faults:
        shown = "; ".join(faults[:SHOWN]) + (f" and {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
        return False, len(faults), f"beyond metal and via: {shown}; see {report}"
    if not changed:
        return True, 0, f"no layer of {len(rows)} differs; see {report}"
    return True, 0, (f"{len(changed)} of {len(rows)} layers differ, all metal or via: {' '.join(routing)}; "
                     f"no base layer, cell or placement changed; see {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--eco", required=True, help="GDS of the ECO")
    parser.add_argument("--platform", required=True, help="kit platform folder with KLayout/asap7.lyp")
    parser.add_argument("--top", default="aurochs_dbf", help="top cell of both")
    parser.add_argument("-o", "--output", required=True, help="mask list, one line a layer")
    options = parser.parse_args()
    run("mask_list", 0, lambda: judge(options))


if __name__ == "__main__":
    main()
