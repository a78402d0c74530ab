import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK_DIR = Path("ihp-sg13g2/libs.tech/klayout/tech/drc")
MACRO_PREFIX = "RM_IHPSG13"
BOUNDARY_LAYER = 189
PLACES = ["macro to macro edge", "macro to logic edge", "over a macro", "inside a macro",
          "inside a standard cell", "in the logic", "area rule", "window border"]
FAILING = PLACES[:3]


def macros_of(top):
    return [{"name": inst.property(1) or inst.cell.name, "master": inst.cell.name,
             "trans": str(inst.dcplx_trans), "box": list(box_values(inst.dbbox()))}
            for inst in top.each_inst() if inst.cell.name.startswith(MACRO_PREFIX)]


def box_values(box):
    return (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def write_cut(layout, top, cells, out, macros, windows):
    """Writes the cut cells under a new top cell of the old top's name, and what was cut beside it."""
    name = top.name
    die = top.dbbox()
    layout.rename_cell(top.cell_index(), f"{name}_whole")
    cut = layout.create_cell(name)
    for index in cells:
        cut.insert(db.CellInstArray(index, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(cut.cell_index())
    layout.write(out, options)
    with open(out + ".json", "w") as file:
        json.dump({"die": box_values(die), "windows": [box_values(box) for box in windows], "macros": macros},
                  file, indent=1)


def clip(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    macros = macros_of(top)

    # windows that overlap are joined, so that no shape is taken twice
    boxes = [db.DBox(*macro["box"]).enlarged(args.margin, args.margin) & top.dbbox() for macro in macros]
    joined = True
    while joined:
        joined = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                if boxes[first].overlaps(boxes[second]) or boxes[first].touches(boxes[second]):
                    boxes[first] = boxes[first] + boxes.pop(second)
                    joined = True
                    break
            if joined:
                break

    cells = layout.multi_clip(top.cell_index(), [box.to_itype(layout.dbu) for box in boxes])
    area = sum(box.area() for box in boxes) / top.dbbox().area()
    write_cut(layout, top, cells, args.out, macros, boxes)
    print(f"drc windows: {len(boxes)} windows {args.margin:g} um around {len(macros)} macros, "
          f"{area:.1%} of the layout, written to {args.out}")


def abut(args):
    """Banks 2 and 1 back to back, as in the first layout, cut to the line where they meet."""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    banks = {inst.property(1): inst for inst in top.each_inst() if str(inst.property(1)).startswith("u_bank")}
    lower, upper = banks["u_bank2.u_macro"], banks["u_bank1.u_macro"]
    gap = upper.dbbox().bottom - lower.dbbox().top
    upper.transform(db.DTrans(0.0, -gap))
    macros = macros_of(top)

    line = lower.dbbox().top
    window = db.DBox(lower.dbbox().left - args.margin, line - args.margin,
                     lower.dbbox().right + args.margin, line + args.margin)
    cell = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
    write_cut(layout, top, [cell], args.out, macros, [window])
    print(f"drc abutment: bank 1 moved {-gap:.3f} um onto bank 2, cut to {window}, written to {args.out}")


def deck_parts(pdk_root, density, extra):
    sys.path.insert(0, str(Path(pdk_root) / DECK_DIR))
    import run_drc

    switches = {name: "false" for name in ("no_feol", "no_beol", "no_forbidden", "no_offgrid", "no_angle", "no_pin")}
    parts = run_drc.get_list_of_tables(str(Path(pdk_root) / DECK_DIR), switches)
    if density:
        parts.append("density")
    if extra:
        parts.append("sg13g2_maximal")
    return parts


def check_run(run_dir, stem, parts):
    """Every part of the deck must have finished, whatever the markers say."""
    problems = []
    for part in parts:
        log = run_dir / f"{stem}_{part}.log"
        if not log.is_file():
            problems.append(f"{part}: no log in {run_dir}")
        elif not re.search(r"KLayout DRC run for .* completed in", log.read_text(errors="replace")):
            problems.append(f"{part}: did not finish, see {log}")
    runner_logs = sorted(run_dir.glob("drc_run_*.log"))
    if not runner_logs:
        problems.append(f"no log of the deck's runner in {run_dir}")
    else:
        text = runner_logs[-1].read_text(errors="replace")
        if any(sign in text for sign in ("generated an exception", "Traceback", "Error parsing")):
            problems.append(f"the runner reports an exception, see {runner_logs[-1]}")
        if "Total DRC Run time" not in text:
            problems.append(f"the runner did not finish, see {runner_logs[-1]}")
    report = run_dir / f"{stem}_full.lyrdb"
    if not report.is_file():
        problems.append(f"no merged report {report}")
    return problems, report


def value_box(value):
    for test, getter in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                         ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, getter)().bbox()
    return None


def markers(report, top_name):
    """Rule, cell, box in the cell and box in the top cell of every marker of a report."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        boxes = [box for box in map(value_box, item.each_value()) if box is not None]
        if not boxes:
            raise ValueError(f"marker of {rule} in {cell.name()} without a shape")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other

        # the deck records one example placement of the cell, which leads to the top
        placed, parent, depth = box, cell, 0
        while parent.name() != top_name and depth < 64:
            references = list(parent.each_reference())
            if not references:
                break
            placed = placed.transformed(references[0].trans)
            parent = database.cell_by_id(references[0].parent_cell_id)
            depth += 1

        # a cell that the deck split by surroundings carries a variant or ':org'
        name = cell.name().split(":")[0]
        found.append({"rule": rule, "cell": name, "variant": bool(cell.variant()) or ":" in cell.name(),
                      "box": box, "placed": placed})
    return found


def own_markers(references, macros, parts):
    """Markers of each macro run alone, by cell and as placed in the layout."""
    by_cell, by_place = set(), set()
    for folder in references:
        master = Path(folder).name
        problems, report = check_run(Path(folder), f"{master}_{master}", parts)
        if problems:
            raise ValueError(f"the macro {master} alone: {problems[0]}")
        for marker in markers(report, master):
            by_cell.add((marker["rule"], marker["cell"], box_values(marker["box"])))
            for macro in macros:
                if macro["master"] == master:
                    placed = marker["placed"].transformed(db.DCplxTrans.from_s(macro["trans"]))
                    by_place.add((marker["rule"], box_values(placed)))
    return by_cell, by_place


def summary(args):
    run_dir = Path(args.run_dir)
    parts = deck_parts(args.pdk_root, not args.no_density, not args.no_extra)
    problems, report = check_run(run_dir, f"{Path(args.gds).stem}_{args.top}", parts)
    if problems:
        for problem in problems[:args.show]:
            print(f"kit drc: {problem}")
        print(f"kit drc: FAILED, the deck did not run in full ({len(problems)} problems)")
        sys.exit(1)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    cut = json.loads(Path(args.cut).read_text()) if args.cut else {"macros": macros_of(top), "windows": []}
    outlines = {macro["name"]: db.DBox(*macro["box"]) for macro in cut["macros"]}
    die = db.DBox(*cut["die"]) if "die" in cut else top.dbbox()
    try:
        own_by_cell, own_by_place = own_markers(args.reference, cut["macros"], parts)
        found_markers = markers(report, top.name)
    except ValueError as error:
        print(f"kit drc: FAILED, {error}")
        sys.exit(1)

    # a window's cut sides are shrunk by the border, its sides on the die edge are not
    interiors = []
    for values in cut["windows"]:
        window = db.DBox(*values)
        interiors.append(db.DBox(
            window.left if window.left <= die.left else window.left + args.border,
            window.bottom if window.bottom <= die.bottom else window.bottom + args.border,
            window.right if window.right >= die.right else window.right - args.border,
            window.top if window.top >= die.top else window.top - args.border))

    owners = {}
    for cell in layout.each_cell():
        if cell.name.startswith("sg13g2_"):
            owners[cell.name] = "standard cell"
            for index in cell.called_cells():
                owners[layout.cell(index).name] = "standard cell"
    for cell in layout.each_cell():
        if cell.name.startswith(MACRO_PREFIX):
            owners[cell.name] = "macro"
            for index in cell.called_cells():
                owners[layout.cell(index).name] = "macro"
    placements = {}
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        placements[cell.name] = 1 if index == top.cell_index() else sum(
            placements.get(layout.cell(parent.parent_cell_index()).name, 0) * parent.inst().size()
            for parent in cell.each_parent_inst())

    # A marker involves the project where a macro shape and a project shape (wire, via, pin
    # or standard cell) meet it on one layer. The outline layer is left out, because the die
    # outline covers every macro.
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer != BOUNDARY_LAYER]

    def touches_project(box):
        probe = box.enlarged(0.005, 0.005).to_itype(layout.dbu)
        for index in layers:
            owners_here = set()
            shapes = top.begin_shapes_rec_touching(index, probe)
            while not shapes.at_end():
                owners_here.add(owners.get(layout.cell(shapes.cell_index()).name) == "macro")
                shapes.next()
            if owners_here == {True, False}:
                return True
        return False

    def near(box):
        return [name for name, outline in outlines.items() if outline.enlarged(args.margin, args.margin).touches(box)]

    def within(outer, box):
        return outer.contains(box.p1) and outer.contains(box.p2)

    def place(marker):
        rule, box = marker["rule"], marker["placed"]
        if (rule, marker["cell"], box_values(marker["box"])) in own_by_cell or (rule, box_values(box)) in own_by_place:
            return "inside a macro"
        if box.width() > args.area_rule and box.height() > args.area_rule:
            return "area rule"
        if interiors and not any(within(interior, box) for interior in interiors):
            return "window border"
        if owners.get(marker["cell"]) == "standard cell" and not marker["variant"] and placements.get(marker["cell"], 0) > 1:
            return "inside a standard cell"
        macros = near(box)
        if len(macros) >= 2:
            return "macro to macro edge"
        if len(macros) == 1:
            # The deck marks M2.c1 in the 2P row decoder once that macro stands both upright
            # and mirrored, though neither alone has it, with no project shape near.
            if within(outlines[macros[0]], box) and not touches_project(box):
                return "inside a macro"
            if within(outlines[macros[0]].enlarged(-args.margin, -args.margin), box):
                return "over a macro"
            return "macro to logic edge"
        return "in the logic"

    counts = Counter()
    found = defaultdict(list)
    for marker in found_markers:
        where = place(marker)
        counts[(marker["rule"], where)] += 1
        found[where].append(marker)

    print(f"kit drc: {len(parts)} parts of the deck finished on the layout and on {len(args.reference)} macros alone, "
          f"{len(found_markers)} markers in {report}")
    print("kit drc: a marker in a cell is counted once for all its placements")
    rules = sorted({rule for rule, _ in counts})
    used = [where for where in PLACES if found[where]]
    if rules:
        width = max(len(rule) for rule in rules + ["rule"])
        print("  ".join(["rule".ljust(width)] + used))
        for rule in rules:
            print("  ".join([rule.ljust(width)] + [str(counts[(rule, where)]).rjust(len(where)) for where in used]))
    for where in FAILING:
        for marker in found[where][:args.show]:
            print(f"{where}: {marker['rule']} at {marker['placed']}, {' '.join(near(marker['placed']))}")
    failing = sum(len(found[where]) for where in FAILING)
    if failing:
        print(f"kit drc: FAILED, {failing} markers at macro edges outside the macros' own content")
        sys.exit(1)
    print("kit drc: passed, no marker at a macro edge outside the macros' own content")


def main():
    parser = argparse.ArgumentParser(description="the kit's DRC deck at the macro edges of the merged layout")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("clip", help="cut the layout to windows around the macros")
    command.add_argument("gds")
    command.add_argument("out")
    command.add_argument("--margin", type=float, default=20.0)
    command.set_defaults(run=clip)

    command = commands.add_parser("abut", help="banks 2 and 1 back to back, cut to where they meet")
    command.add_argument("gds")
    command.add_argument("out")
    command.add_argument("--margin", type=float, default=15.0)
    command.set_defaults(run=abut)

    command = commands.add_parser("summary", help="sort the markers of a finished run by rule and place")
    command.add_argument("run_dir")
    command.add_argument("gds", help="the layout the deck ran on")
    command.add_argument("--reference", nargs="+", required=True,
                         help="run folders of the deck on each macro alone, named by the macro")
    command.add_argument("--cut", help="windows and macros written beside a cut layout")
    command.add_argument("--pdk-root", required=True)
    command.add_argument("--top", default="mre", help="top cell the deck ran on")
    command.add_argument("--no-density", action="store_true")
    command.add_argument("--no-extra", action="store_true")
    command.add_argument("--margin", type=float, default=2.0, help="reach of a macro edge in um")
    command.add_argument("--border", type=float, default=3.0, help="markers this close to a window's cut are dropped")
    command.add_argument("--area-rule", type=float, default=100.0,
                         help="markers wider and taller than this belong to area rules")
    command.add_argument("--show", type=int, default=20)
    command.set_defaults(run=summary)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
