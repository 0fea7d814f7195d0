import argparse
import json
import math
import pathlib
import re
import sys

import odb

SRAM_MASTER = "fakeram_256x64"
UTILIZATION = 0.54
ASPECT = 1.6                # die width over height
MARGIN = 2.16               # die edge to core edge, 40 sites and 8 rows
CHANNEL = 8.0               # pin-side channel of each SRAM
ROW_HALO = 1.0              # rows kept clear around each SRAM
PIN_LENGTH = 0.192
PIN_GAP = 2.0               # pins keep this far from a macro corner

TRACK_OFFSET = 0.012        # M4 (rows of pins on east and west) and M5 (north and south)
TRACK_PITCH = 0.048

# Port groups by edge, in the order that their pins run along the edge.
EDGES = {
    "west": [r"amb_.*", r"flash_.*"],
    "east": [r"out_.*"],
    "north": [r"h.*", r"irq"],
    "south": [r"core_clk", r"core_rst_n", r"test_mode", r"scan_en", r"scan_in.*", r"scan_out.*"],
}


def microns(value, dbu):
    return value / dbu


def snap(value, step, offset=0.0):
    return offset + round((value - offset) / step) * step


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def instance_index(inst):
    return int(re.search(r"(\d+)\D*$", inst.getName().split("/u_macro")[0]).group(1))


def write_if_changed(path, text):
    # Unchanged files keep their time stamps, so the flow does not redo the floorplan.
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die in um, fixed at RTL freeze; without it the die is sized from the netlist")
    return parser.parse_args()


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "asap7sc7p5t")
    site_width = microns(site.getWidth(), dbu)
    row_height = microns(site.getHeight(), dbu)

    # MACROS
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    flash = sorted((inst for inst in srams if "flash" in inst.getName()), key=instance_index)
    ambient = sorted((inst for inst in srams if "amb" in inst.getName()), key=instance_index)
    if len(flash) != 8 or len(ambient) != 7 or len(srams) != 15:
        sys.exit(f"expected 8 flash and 7 ambient {SRAM_MASTER}, found {len(flash)} and {len(ambient)} of {len(srams)}")
    master = srams[0].getMaster()
    sram_width = microns(master.getWidth(), dbu)
    sram_height = microns(master.getHeight(), dbu)

    # AREA
    cell_area = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            cell_area += microns(inst.getMaster().getWidth(), dbu) * microns(inst.getMaster().getHeight(), dbu)
    macro_area = len(srams) * sram_width * sram_height
    core_target = (cell_area + macro_area) / UTILIZATION

    # DIE
    # (ASPECT h - 2 m)(h - 2 m) = core area, solved for the die height h.
    a = ASPECT
    b = -2 * MARGIN * (ASPECT + 1)
    c = 4 * MARGIN * MARGIN - core_target
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(die_height - 2 * MARGIN, row_height)
    core_width = snap(ASPECT * (core_height + 2 * MARGIN) - 2 * MARGIN, site_width)
    sized = (core_width + 2 * MARGIN, core_height + 2 * MARGIN)
    if args.outline:
        core_width = args.outline[0] - 2 * MARGIN
        core_height = args.outline[1] - 2 * MARGIN
        if abs(snap(core_width, site_width) - core_width) > 1e-6 or abs(snap(core_height, row_height) - core_height) > 1e-6:
            sys.exit(f"outline {args.outline[0]} x {args.outline[1]} um leaves a core off the site grid")
        print(f"outline fixed at {args.outline[0]:.3f} x {args.outline[1]:.3f} um; "
              f"this netlist alone would give {sized[0]:.3f} x {sized[1]:.3f} um")
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN
    core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)
    utilization = (cell_area + macro_area) / (core_width * core_height)

    # BANKS
    # Both banks start at the west core edge with their pins facing east, so each channel lies
    # east of its macro. Flash macros sit on a y that puts their mirrored pins on M4 tracks.
    step = snap(sram_width + CHANNEL, site_width)
    if len(flash) * step > core_width:
        sys.exit(f"core is {core_width:.2f} um wide, the flash bank needs {len(flash) * step:.2f} um")
    flash_y = core[3] - sram_height
    flash_y = math.floor((flash_y - 0.024) / TRACK_PITCH) * TRACK_PITCH + 0.024
    placements = []
    for index, inst in enumerate(ambient):
        placements.append((inst.getName(), "ambient", core[0] + index * step, core[1], "MY"))
    for index, inst in enumerate(flash):
        placements.append((inst.getName(), "flash", core[0] + index * step, flash_y, "R180"))
    ambient_end = core[0] + len(ambient) * step
    flash_end = core[0] + len(flash) * step
    band = (core[1] + sram_height, flash_y)

    # PINS
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    edges = {}
    for edge, patterns in EDGES.items():
        for pattern in patterns:
            names = sorted((name for name in ports if re.fullmatch(pattern, name)), key=bit_key)
            edges.setdefault(edge, []).extend(name for name in names if name not in sum(edges.values(), []))
    placed = set(sum(edges.values(), []))
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"ports with no edge: {' '.join(missing)}")

    # core_clk enters through the ambient channel nearest the middle of the south edge.
    channels = [core[0] + index * step + sram_width + (step - sram_width) / 2 for index in range(len(ambient) - 1)]
    clock_x = min(channels, key=lambda x: abs(x - die_width / 2))
    spans = {
        "west": (band[0] + PIN_GAP, band[1] - PIN_GAP),
        "east": (band[0] + PIN_GAP, band[1] - PIN_GAP),
        "north": (flash_end + PIN_GAP, core[2] - PIN_GAP),
        "south": (ambient_end + PIN_GAP, core[2] - PIN_GAP),
    }
    pins = []
    for edge, names in edges.items():
        if edge == "south":
            pins.append(("core_clk", "south", snap(clock_x, TRACK_PITCH, TRACK_OFFSET)))
            names = [name for name in names if name != "core_clk"]
        low, high = spans[edge]
        pitch = (high - low) / len(names)
        if pitch < 2 * TRACK_PITCH:
            sys.exit(f"{len(names)} pins do not fit on the {edge} edge between {low:.2f} and {high:.2f} um")
        for index, name in enumerate(names):
            pins.append((name, edge, snap(low + (index + 0.5) * pitch, TRACK_PITCH, TRACK_OFFSET)))

    # OUTPUT
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die_area = f"0 0 {die_width:.3f} {die_height:.3f}"
    core_area = " ".join(f"{value:.3f}" for value in core)
    write_if_changed(out / "floorplan.mk", f"export DIE_AREA = {die_area}\nexport CORE_AREA = {core_area}\n")

    halo = int(round(ROW_HALO * dbu))
    lines = ["set block [ord::get_db_block]"]
    for name, bank, x, y, orientation in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
        lines.append(f"[$block findInst {{{name}}}] setHalo {halo} {halo} {halo} {halo} 0")
    write_if_changed(out / "macros.tcl", "\n".join(lines) + "\n")

    lines = []
    for name, edge, position in pins:
        if edge in ("west", "east"):
            x = 0.0 if edge == "west" else die_width
            lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{x:.3f} {position:.3f}}} "
                         f"-pin_size {{{PIN_LENGTH} 0.024}} -force_to_die_boundary")
        else:
            y = 0.0 if edge == "south" else die_height
            lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{position:.3f} {y:.3f}}} "
                         f"-pin_size {{0.024 {PIN_LENGTH}}} -force_to_die_boundary")
    write_if_changed(out / "pins.tcl", "\n".join(lines) + "\n")

    summary = {
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(value, 3) for value in core],
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "target_utilization": UTILIZATION,
        "channel_um": CHANNEL,
        "row_halo_um": ROW_HALO,
        "band": [round(value, 3) for value in band],
        "macros": [{"name": name, "bank": bank, "x": round(x, 3), "y": round(y, 3), "orientation": orientation}
                   for name, bank, x, y, orientation in placements],
        "pins": {name: edge for name, edge, _ in pins},
        "clock_pin_x": round(snap(clock_x, TRACK_PITCH, TRACK_OFFSET), 3),
    }
    write_if_changed(out / "floorplan.json", json.dumps(summary, indent=2) + "\n")

    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"die {die_width:.3f} x {die_height:.3f} um (aspect {die_width / die_height:.3f})")
    print(f"core {core_width:.3f} x {core_height:.3f} um, utilization {100 * utilization:.1f}%")
    print(f"middle band {band[1] - band[0]:.2f} um high, core_clk at x = {clock_x:.2f} um")


main()
