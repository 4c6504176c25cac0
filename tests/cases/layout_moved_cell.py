import os
import sys

import klayout.db as db

SITE = 480
ROW = 3780
SITES = 84
TOP = "layout_moved_cell"
FILL = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]

# cell widths in sites, from the kit's LEF
sizes = {}
macro = None
with open(sys.argv[2]) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = round(float(words[1]) * 1000) // SITE

# release: four cells on two rows
released = {
    "u_inv_0": ("sg13g2_inv_1", 0, 4),
    "u_nand_0": ("sg13g2_nand2_1", 0, 20),
    "u_inv_1": ("sg13g2_inv_1", 1, 10),
    "u_buf_0": ("sg13g2_buf_2", 1, 40),
}
diode = dict(released, antenna_diode_0_0=("sg13g2_antennanp", 1, 60))
moved = dict(diode, u_inv_1=("sg13g2_inv_1", 1, 14))

# wires as (layer, from, to) in DBU, and vias as (cut, point)
routes = {
    "n_data": [("Metal2", (0, 2000), (2400, 2000))],
    "n_mid": [("Metal2", (2400, 1400), (10300, 1400)), ("Metal3", (10300, 1400), (10300, 5500)),
              ("Metal2", (5300, 5500), (10300, 5500))],
    "n_out": [("Metal3", (11200, 2200), (20000, 2200)), ("Metal2", (20000, 2200), (20000, 5200))],
    "n_q": [("Metal2", (21000, 5000), (40320, 5000))],
}
connections = {
    "n_data": ["PIN data_in", "u_inv_0 A"],
    "n_mid": ["u_inv_0 Y", "u_nand_0 A", "u_inv_1 A"],
    "n_out": ["u_nand_0 Y", "u_buf_0 A"],
    "n_q": ["u_buf_0 X", "PIN data_out"],
}
diode_routes = dict(routes, n_mid=routes["n_mid"] + [("Metal3", (10300, 5500), (29300, 5500))])
diode_connections = dict(connections, n_mid=connections["n_mid"] + ["antenna_diode_0_0 A"])
moved_routes = dict(diode_routes, n_mid=[("Metal2", (2400, 1400), (10300, 1400)), ("Metal3", (10300, 1400), (10300, 5500)),
                                         ("Metal2", (7200, 5500), (10300, 5500)),
                                         ("Metal3", (10300, 5500), (29300, 5500))])


def with_fill(cells):
    placed = dict(cells)
    for row in range(2):
        taken = sorted((site, site + sizes[master]) for master, cell_row, site in cells.values() if cell_row == row)
        gaps = []
        start = 0
        for left, right in taken:
            gaps.append((start, left))
            start = right
        gaps.append((start, SITES))
        for left, right in gaps:
            site = left
            while site < right:
                master = next(name for name in FILL if sizes[name] <= right - site)
                placed[f"FILLER_{row}_{site}"] = (master, row, site)
                site += sizes[master]
    return placed


def write_def(path, cells, nets, nets_connections):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {TOP} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SITES * SITE} {2 * ROW} ) ;",
             f"ROW ROW_0 CoreSite 0 0 N DO {SITES} BY 1 STEP {SITE} 0 ;",
             f"ROW ROW_1 CoreSite 0 {ROW} FS DO {SITES} BY 1 STEP {SITE} 0 ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, (master, row, site) in sorted(cells.items()):
        status = "FIXED" if name.startswith("antenna_diode_") else "PLACED"
        source = " + SOURCE DIST" if master in FILL else ""
        lines.append(f"    - {name} {master}{source} + {status} ( {site * SITE} {row * ROW} ) {'N' if row == 0 else 'FS'} ;")
    lines.append("END COMPONENTS")
    lines += ["PINS 2 ;",
              "    - data_in + NET n_data + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 100 2000 ) N ;",
              "    - data_out + NET n_q + DIRECTION OUTPUT + USE SIGNAL",
              f"      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( {SITES * SITE - 100} 5000 ) N ;",
              "END PINS"]
    lines += ["SPECIALNETS 2 ;",
              "    - VDD ( * VDD ) + USE POWER",
              f"      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 0 {ROW} ) ( {SITES * SITE} {ROW} ) ;",
              "    - VSS ( * VSS ) + USE GROUND",
              f"      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 0 0 ) ( {SITES * SITE} 0 )",
              f"      NEW Metal1 310 + SHAPE FOLLOWPIN ( 0 {2 * ROW} ) ( {SITES * SITE} {2 * ROW} ) ;",
              "END SPECIALNETS"]
    lines.append(f"NETS {len(nets)} ;")
    for name in sorted(nets):
        pins = " ".join(f"( {item} )" for item in nets_connections[name])
        lines.append(f"    - {name} {pins} + USE SIGNAL")
        for number, (layer, start, end) in enumerate(nets[name]):
            keyword = "+ ROUTED" if number == 0 else "NEW"
            lines.append(f"      {keyword} {layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# GDS: every master as a boundary, supply rails, a diffusion and, for logic, a gate
layout = db.Layout()
layout.dbu = 0.001
numbers = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Via2": (29, 0),
           "Metal3": (30, 0), "Recog.diode": (99, 31), "prBoundary": (189, 4)}
layers = {name: layout.layer(*pair) for name, pair in numbers.items()}
masters = {}
for master in set(sizes) & {"sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_buf_2", "sg13g2_antennanp"} | set(FILL):
    cell = layout.create_cell(master)
    width = sizes[master] * SITE
    cell.shapes(layers["prBoundary"]).insert(db.Box(0, 0, width, ROW))
    cell.shapes(layers["Metal1"]).insert(db.Box(0, -145, width, 145))
    cell.shapes(layers["Metal1"]).insert(db.Box(0, ROW - 145, width, ROW + 145))
    if master in FILL:
        cell.shapes(layers["GatPoly"]).insert(db.Box(width // 2 - 65, 1600, width // 2 + 65, 2200))
    elif master == "sg13g2_antennanp":
        cell.shapes(layers["Activ"]).insert(db.Box(240, 800, width - 240, 2800))
        cell.shapes(layers["Recog.diode"]).insert(db.Box(240, 800, width - 240, 2800))
    else:
        cell.shapes(layers["Activ"]).insert(db.Box(180, 500, width - 180, 3200))
        cell.shapes(layers["GatPoly"]).insert(db.Box(width // 2 - 65, 300, width // 2 + 65, 3400))
    masters[master] = cell


def write_gds(path, cells, nets, changed_master=None):
    design = layout.dup()
    if changed_master:
        design.cell(changed_master).shapes(design.layer(*numbers["Metal1"])).insert(db.Box(300, 1000, 500, 2000))
    top = design.create_cell(TOP)
    for name, (master, row, site) in cells.items():
        flip = db.Trans(site * SITE, 0) if row == 0 else db.Trans(db.Trans.M0, site * SITE, 2 * ROW)
        top.insert(db.CellInstArray(design.cell(master).cell_index(), flip))
    for wires in nets.values():
        for layer, start, end in wires:
            box = db.Box(min(start[0], end[0]) - 100, min(start[1], end[1]) - 100,
                         max(start[0], end[0]) + 100, max(start[1], end[1]) + 100)
            top.shapes(design.layer(*numbers[layer])).insert(box)
    design.write(path)


output = sys.argv[1]
os.makedirs(output, exist_ok=True)
cases = [("release", released, routes, connections),
         ("diode", diode, diode_routes, diode_connections),
         ("moved", moved, moved_routes, diode_connections)]
for name, cells, nets, nets_connections in cases:
    write_def(os.path.join(output, f"{name}.def"), with_fill(cells), nets, nets_connections)
    write_gds(os.path.join(output, f"{name}.gds"), with_fill(cells), nets)

# a diode dropped on the fill, which is left in place
overlap = with_fill(released)
overlap["antenna_diode_0_0"] = ("sg13g2_antennanp", 1, 60)
write_def(os.path.join(output, "overlap.def"), overlap, diode_routes, diode_connections)
write_gds(os.path.join(output, "overlap.gds"), overlap, diode_routes)

# the release again, with an inverter's layout changed
write_def(os.path.join(output, "library.def"), with_fill(released), routes, connections)
write_gds(os.path.join(output, "library.gds"), with_fill(released), routes, "sg13g2_inv_1")
