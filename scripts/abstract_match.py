"""The partition's routed abstract against the one that the top's flow was laid out against.

The top is placed and routed against the abstract of the partition's clock-tree stage, and its GDS takes the routed
partition. Pins and size must be equal. Every obstruction of the flow's abstract must lie inside one of the routed
abstract's on the same layer; where the routed abstract obstructs more (its wires reach the outline's margin), no
shape of the top's own, wire or via, may lie in that difference on that layer in any copy of the partition.

usage: abstract_match.py FLOW_LEF ROUTED_LEF [TOP_DEF LEF...]
Without TOP_DEF, a difference in the obstructions fails, since nothing shows that the top keeps out of it.
"""
import re
import sys


def read_lef(path):
    """Text outside the OBS block, and the OBS rectangles by layer, in microns."""
    outside = []
    obs = {}
    layer = None
    in_obs = False
    macro = None
    with open(path) as lef:
        for line in lef:
            stripped = line.strip()
            if stripped.startswith("MACRO "):
                macro = stripped.split()[1]
            if stripped == "OBS":
                in_obs = True
                continue
            if in_obs:
                if stripped == "END":
                    in_obs = False
                    continue
                words = stripped.rstrip(";").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = tuple(float(word) for word in words[1:5])
                    obs.setdefault(layer, []).append(box)
                elif stripped:
                    raise SystemExit(f"FAIL: {path}: unread line in OBS: {stripped}")
                continue
            outside.append(line)
    if macro is None:
        raise SystemExit(f"FAIL: {path}: no MACRO")
    return macro, outside, obs


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3])


def subtract(box, cut):
    """Parts of box outside cut, as up to four rectangles."""
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    parts = []
    if cy1 > y1:
        parts.append((x1, y1, x2, cy1))
    if cy2 < y2:
        parts.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        parts.append((x1, low, cx1, high))
    if cx2 < x2:
        parts.append((cx2, low, x2, high))
    return parts


def differences(flow_obs, routed_obs):
    """Rectangles by layer that the routed abstract obstructs and the flow's does not; fails where the flow's
    abstract obstructs what the routed one leaves free."""
    failures = []
    extra = {}
    for layer, boxes in flow_obs.items():
        for box in boxes:
            if not any(contains(outer, box) for outer in routed_obs.get(layer, [])):
                failures.append(f"flow obstruction {box} on {layer} is not inside the routed abstract's")
    for layer, boxes in routed_obs.items():
        for box in boxes:
            pieces = [box]
            for cut in flow_obs.get(layer, []):
                pieces = [part for piece in pieces for part in subtract(piece, cut)]
            pieces = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
            if pieces:
                extra.setdefault(layer, []).extend(pieces)
    return failures, extra


def top_shapes_in(def_path, lef_paths, macro, extra):
    """Number of the top's own shapes, by layer, that overlap the difference rectangles in any copy of macro."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lef_paths
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    library_cells = set()
    for path in lef_paths:
        with open(path) as lef:
            library_cells.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    copies = [inst for inst in top.each_inst() if inst.cell.name == macro]
    if not copies:
        raise SystemExit(f"FAIL: {def_path}: no copy of {macro}")
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name.split(".")[0]
        if name not in extra:
            continue
        zones = db.Region()
        for inst in copies:
            for box in extra[name]:
                zones.insert(db.DBox(*box).transformed(inst.dcplx_trans).to_itype(layout.dbu))
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.name in library_cells])
        overlap = db.Region(shapes) & zones
        if not overlap.is_empty():
            found[name] = found.get(name, 0) + overlap.count()
    return len(copies), found


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    flow_macro, flow_outside, flow_obs = read_lef(argv[1])
    routed_macro, routed_outside, routed_obs = read_lef(argv[2])
    if flow_macro != routed_macro:
        raise SystemExit(f"FAIL: macros {flow_macro} and {routed_macro}")
    if flow_outside != routed_outside:
        raise SystemExit("FAIL: size or pins of the routed abstract differ from the flow's")
    failures, extra = differences(flow_obs, routed_obs)
    if failures:
        raise SystemExit("FAIL: " + "; ".join(failures))
    if not extra:
        print("abstract match: the routed abstract equals the flow's")
        return
    for layer, boxes in sorted(extra.items()):
        print(f"abstract match: routed abstract obstructs more on {layer}: " +
              ", ".join("(%.3f %.3f %.3f %.3f)" % box for box in boxes))
    if len(argv) < 5:
        raise SystemExit("FAIL: the obstructions differ and no top layout was given to check against them")
    copies, found = top_shapes_in(argv[3], argv[4:], flow_macro, extra)
    if found:
        raise SystemExit("FAIL: top shapes in the routed abstract's added obstructions: " +
                         ", ".join(f"{layer} {count}" for layer, count in sorted(found.items())))
    print(f"abstract match: pins and size equal; no shape of the top lies in the added obstructions "
          f"of its {copies} copies")


if __name__ == "__main__":
    main(sys.argv)
