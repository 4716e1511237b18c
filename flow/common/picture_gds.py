#!/usr/bin/env python3
"""Layout picture of the top from its merged GDS."""

import argparse
import os
import re
import sys
import time

START = time.time()


def log(msg):
    print(f"picture_gds: [{time.time() - START:6.1f} s] {msg}", flush=True)


def fail(msg):
    print(f"picture_gds: error: {msg}", flush=True)
    sys.exit(1)


def parse_args():
    env = os.environ.get
    flow_home = env("FLOW_HOME", "/opt/orfs/flow")
    p = argparse.ArgumentParser(
        description="Draw the top's merged GDS into a PNG")
    p.add_argument("--gds", default=env("PICTURE_GDS"))
    p.add_argument("--out", default=env("PICTURE_PNG"))
    p.add_argument("--size", type=int, default=int(env("PICTURE_SIZE", "1280")))
    p.add_argument("--part", default=env("PICTURE_PART", "mps_part"))
    p.add_argument("--platform", default=env(
        "PICTURE_PLATFORM", os.path.join(flow_home, "platforms", "asap7")))
    p.add_argument("--power-nets", default=env("PICTURE_POWER_NETS", "VDD VSS"))
    p.add_argument("--workers", type=int, default=int(env("PICTURE_WORKERS", "1")))
    p.add_argument("--oversampling", type=int,
                   default=int(env("PICTURE_OVERSAMPLING", "4")))
    a = p.parse_args()
    if not a.gds:
        fail("no GDS given (--gds or PICTURE_GDS)")
    if not a.out:
        fail("no output PNG given (--out or PICTURE_PNG)")
    if a.size < 64:
        fail(f"picture size {a.size} is too small")
    return a


# Platform: layer numbers, metal widths, macro outlines -----------------------

METALS = [f"M{i}" for i in range(1, 10)]


def platform_layers(platform):
    """Layer name -> (layer, datatype) from the platform's KLayout technology"""
    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(lyt):
        fail(f"layer technology not found: {lyt}")
    with open(lyt) as f:
        text = f.read()
    layers = {}
    for name, layer, dtype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        layers.setdefault(name, (int(layer), int(dtype)))
    missing = [n for n in ["BOUNDARY", "DIEAREA"] + METALS if n not in layers]
    if missing:
        fail(f"{lyt} names no layer for {', '.join(missing)}")
    return layers


def metal_widths(platform):
    """Metal name -> minimum (signal) width in um, from the tech LEF"""
    lef_dir = os.path.join(platform, "lef")
    lefs = sorted(f for f in os.listdir(lef_dir)
                  if f.startswith("asap7_tech") and f.endswith(".lef"))
    if not lefs:
        fail(f"no asap7_tech*.lef in {lef_dir}")
    with open(os.path.join(lef_dir, lefs[0])) as f:
        text = f.read()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(M\d)\s*$(.*?)^END\s+\1", text,
                                 re.M | re.S):
        w = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if w:
            widths[name] = float(w.group(1))
    return widths


def lef_macro_box(platform, name):
    """Outline (x1, y1, x2, y2) in um of macro `name` from lef/<name>.lef"""
    path = os.path.join(platform, "lef", f"{name}.lef")
    if not os.path.isfile(path):
        return None
    with open(path) as f:
        text = f.read()
    m = re.search(rf"MACRO\s+{re.escape(name)}\b(.*?)END\s+{re.escape(name)}\b",
                  text, re.S)
    size = m and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", m.group(1))
    if not size:
        return None
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", m.group(1))
    ox, oy = (float(origin.group(1)), float(origin.group(2))) if origin else (0, 0)
    return (-ox, -oy, -ox + float(size.group(1)), -oy + float(size.group(2)))


# Layout preparation ----------------------------------------------------------

# A wire without a net name is power when wider than STRAP_WIDTHS signal
# widths, or when it is an M1/M2 shape longer than RAIL_LENGTH um
STRAP_WIDTHS = 2.5
RAIL_LENGTH = 10.0
RAIL_METALS = ("M1", "M2")


def new_layer(ly, layers, name):
    """A free layer number for a picture-only layer"""
    spot = 10000
    while ly.find_layer(spot, 0) is not None or (spot, 0) in layers.values():
        spot += 1
    layers[name] = (spot, 0)
    return ly.layer(spot, 0)


def classify_cells(ly, boundary_li):
    """Design cells (with instances: the top and the partition), library
    cells (with a cell boundary) and the rest (vias, empty macros)"""
    design, library, other = [], [], []
    for cell in ly.each_cell():
        if cell.child_cells() > 0:
            design.append(cell)
        elif boundary_li is not None and not cell.shapes(boundary_li).is_empty():
            library.append(cell)
        else:
            other.append(cell)
    return design, library, other


def split_power(ly, layers, widths, design, power_nets):
    """Move the power wires of the design cells from Mn to Mn.power"""
    net_of = {}

    def net(pid):
        if pid not in net_of:
            net_of[pid] = dict(ly.properties(pid)).get(1) if pid else None
        return net_of[pid]

    counts = {}
    unnamed = 0
    for name in METALS:
        src = ly.find_layer(*layers[name])
        dst = new_layer(ly, layers, f"{name}.power")
        if src is None:
            continue
        strap = STRAP_WIDTHS * widths.get(name, 0.0) / ly.dbu
        rail = RAIL_LENGTH / ly.dbu if name in RAIL_METALS else None
        n_sig = n_pow = 0
        for cell in design:
            shapes = cell.shapes(src)
            power = []
            for s in shapes.each():
                n = net(s.prop_id)
                if n is None:
                    unnamed += 1
                    b = s.bbox()
                    is_power = (min(b.width(), b.height()) > strap
                                or (rail is not None and b.width() > rail
                                    and b.width() > b.height()))
                else:
                    is_power = n in power_nets
                if is_power:
                    power.append(s)
            out = cell.shapes(dst)
            for s in power:
                out.insert(s)
                shapes.erase(s)
            n_pow += len(power)
            n_sig += shapes.size()
        counts[name] = (n_sig, n_pow)
    return counts, unnamed


# Style -----------------------------------------------------------------------

BACKGROUND = "#000000"

# (layer, fill, frame, dither pattern, transparent), in drawing order, last
# on top. Mn holds the signal wires of the design cells (and, for M1, the M1
# inside the library cells), Mn.power their power wires. KLayout's dither
# patterns: 0 solid, 1 hollow, 2 dotted, 3 coarsely dotted.
STYLE = [
    ("BOUNDARY", 0x1c1c24, 0x1c1c24, 0, False),   # cell rows
    ("M1",       0x2c2c3c, 0x2c2c3c, 0, False),   # mostly inside the cells
    ("M1.power", 0x3a3a3a, 0x3a3a3a, 0, False),   # rails
    ("M2.power", 0x3a3a3a, 0x3a3a3a, 0, False),
    ("MACRO",    0x342a18, 0xc0a060, 0, False),   # SRAM outlines (LEF)
    ("M2",       0x3f7fe0, 0x3f7fe0, 0, False),
    ("M3",       0x30c050, 0x30c050, 0, False),
    ("M4",       0xe0d040, 0xe0d040, 0, False),
    ("M5",       0xf08030, 0xf08030, 0, False),
    ("M6",       0xe050d0, 0xe050d0, 0, False),
    ("M7",       0x50e0f0, 0x50e0f0, 0, False),
    ("M8",       0xffffff, 0xffffff, 0, False),
    ("M9",       0xffffff, 0xffffff, 0, False),
    ("M8.power", 0x686868, 0x686868, 3, True),    # straps, sparse dots
    ("M9.power", 0x787878, 0x787878, 3, True),
    ("DIEAREA",  0xffffff, 0xffffff, 1, False),
]


def main():
    a = parse_args()
    import klayout.db as db
    import klayout.lay as lay

    log(f"klayout {getattr(db, '__version__', '')}, {max(1, a.workers)} drawing "
        "thread(s) beside the main one")
    if not os.path.isfile(a.gds):
        fail(f"GDS not found: {a.gds}")
    layers = platform_layers(a.platform)
    widths = metal_widths(a.platform)
    log(f"layers from {a.platform}/KLayout/asap7.lyt: "
        + ", ".join(f"{n} {layers[n][0]}/{layers[n][1]}"
                    for n in ["BOUNDARY", "DIEAREA"] + METALS))

    # Load ------------------------------------------------------------------
    log(f"reading {a.gds} ({os.path.getsize(a.gds) / 1e6:.1f} MB)")
    ly = db.Layout(True)  # editable: power wires are moved to layers of their own
    try:
        ly.read(a.gds)
    except Exception as e:  # unreadable or not a GDS
        fail(f"cannot read {a.gds}: {str(e).splitlines()[0]}")
    tops = ly.top_cells()
    if len(tops) != 1:
        fail(f"{a.gds} has {len(tops)} top cells "
             f"({', '.join(c.name for c in tops) or 'none'}), expected one")
    top = tops[0]
    die = top.dbbox()
    log(f"read {ly.cells()} cells, top {top.name}, "
        f"die {die.width():.3f} x {die.height():.3f} um")

    # The partition must hold its routed layout ------------------------------
    part = ly.cell(a.part)
    if part is None:
        fail(f"{a.gds} has no {a.part} cell")
    placed = sum(1 for i in top.each_inst() if i.cell_index == part.cell_index())
    if placed == 0:
        fail(f"{a.part} is not placed in {top.name} of {a.gds}")
    if part.bbox().empty():
        fail(f"{a.part} in {a.gds} is empty (a stub): no shape and no instance")
    boundary_li = ly.find_layer(*layers["BOUNDARY"])
    design, library, other = classify_cells(ly, boundary_li)
    part_cells = sum(1 for i in part.each_inst() if i.cell in library)
    wires = {}
    for n in METALS[1:7]:
        li = ly.find_layer(*layers[n])
        wires[n] = part.shapes(li).size() if li is not None else 0
    if part_cells == 0 or sum(wires.values()) == 0:
        fail(f"{a.part} in {a.gds} is a stub: {part_cells} placed library cells "
             f"and {sum(wires.values())} M2-M7 wires (the routed partition "
             "layout was not merged)")
    log(f"{a.part}: placed {placed} times, {part_cells} library cells, wires "
        + ", ".join(f"{n} {c}" for n, c in wires.items()))
    log(f"{len(design)} design cells ({', '.join(c.name for c in design)}), "
        f"{len(library)} library cells, {len(other)} via and other cells")

    # Vias are not drawn: clear the via cells -------------------------------
    macros = []
    for cell in other:
        if cell.bbox().empty():
            box = lef_macro_box(a.platform, cell.name)
            if box is not None:
                macros.append((cell, box))
        else:
            cell.clear_shapes()

    # SRAM outlines: the fakerams are empty cells in the GDS ------------------
    macro_li = new_layer(ly, layers, "MACRO")
    for cell, box in macros:
        cell.shapes(macro_li).insert(db.DBox(*box))
    if macros:
        log("macros without layout drawn from their LEF outline: "
            + ", ".join(c.name for c, _ in macros))

    # Power apart from signal wiring ----------------------------------------
    t0 = time.time()
    counts, unnamed = split_power(ly, layers, widths, design,
                                  set(a.power_nets.split()))
    log(f"power apart in {time.time() - t0:.1f} s, signal+power wires: "
        + ", ".join(f"{n} {s}+{p}" for n, (s, p) in counts.items() if s + p))
    if unnamed:
        log(f"{unnamed} wires carry no net name; sorted by their size")

    # View ------------------------------------------------------------------
    oversampling = max(1, a.oversampling)
    view = lay.LayoutView()
    for key, value in [
        ("background-color", BACKGROUND),
        ("grid-visible", "false"),
        ("text-visible", "false"),
        ("ghost-cells-visible", "false"),
        ("inst-visible", "false"),
        ("drawing-workers", str(max(1, a.workers))),
        ("bitmap-oversampling", str(oversampling)),
    ]:
        view.set_config(key, value)
    view.show_layout(ly, False)
    view.clear_layers()
    for name, fill, frame, dither, transparent in STYLE:  # last drawn on top
        lp = lay.LayerPropertiesNode()
        lp.source = f"{layers[name][0]}/{layers[name][1]}@1"
        lp.name = name
        lp.fill_color = fill
        lp.frame_color = frame
        lp.dither_pattern = dither
        lp.transparent = transparent
        # wires at one pixel of the oversampled bitmap, so that they blend by
        # density; outlines at one pixel of the picture
        lp.width = oversampling if name in ("MACRO", "DIEAREA") else 1
        view.insert_layer(view.end_layers(), lp)
    view.max_hier()

    side = max(die.width(), die.height()) * 1.02
    c = die.center()
    target = db.DBox(c.x - side / 2, c.y - side / 2, c.x + side / 2, c.y + side / 2)
    out_dir = os.path.dirname(os.path.abspath(a.out))
    os.makedirs(out_dir, exist_ok=True)
    log(f"rendering {view.max_hier_levels} hierarchy levels, {a.size} x {a.size}, "
        f"oversampling {oversampling}, into {a.out}")
    t0 = time.time()
    view.save_image_with_options(a.out, a.size, a.size, 1, oversampling, 0,
                                 target, False)
    if not os.path.isfile(a.out) or os.path.getsize(a.out) == 0:
        fail(f"no picture written to {a.out}")
    log(f"rendered in {time.time() - t0:.1f} s, "
        f"wrote {a.out} ({os.path.getsize(a.out) / 1e3:.0f} kB)")


if __name__ == "__main__":
    main()
