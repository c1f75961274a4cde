#!/usr/bin/env python3
# ============================================================================
# floorplan.py : murrelet_pa outline and macro plan from the tile size
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Fixed sizes (um)
# ----------------------------------------------------------------------------

# EDGE_X leaves room beside the outer tiles for the wires of link 3-4 and
# the west pins. SRAM_OFFSET keeps a lane between each tile row and its
# SRAMs for the feeder wires that run along the tile's band side.
CHANNEL = 10.0
PIN_TRACK = 0.048
EDGE_X = 6.0
ASPECT = 1.5
BAND = 74.0
HALO = 2.0
PIN_CLEARANCE = 10.0
SRAM_OFFSET = 5.0
KEEP_OUT = 25.0
CORE_MARGIN = 0.54

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID = 0.001


def macro_size(lef_path, macro):
    if not Path(lef_path).is_file():
        sys.exit(f"floorplan.py: {lef_path} is missing")
    text = Path(lef_path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile_width, tile_height = macro_size(args.tile_lef, "pa_tile")
    sram_width, sram_height = macro_size(args.sram_lef, "fakeram_256x64")

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    # The width follows the tile row. The height gives 3:2 and leaves equal
    # margins above and below the tile rows.
    die_width = snap(4 * tile_width + 3 * CHANNEL + 2 * EDGE_X, GRID)
    die_height = snap(die_width / ASPECT, GRID)
    edge_y = (die_height - 2 * tile_height - BAND) / 2
    if edge_y < HALO:
        sys.exit(f"floorplan.py: {die_height} um leaves no margin for two tile rows and the band")

    band_bottom = snap(edge_y + tile_height, GRID)
    band_top = snap(band_bottom + BAND, GRID)
    centre_x = die_width / 2

    # ------------------------------------------------------------------------
    # Tiles
    # ------------------------------------------------------------------------

    # Tiles 0 to 3 stand west to east in the bottom row in R0, and tiles 4 to
    # 7 east to west in the top row in R180, so tile 7 - p stands above tile
    # p and every band side faces the band. place_macro moves a tile east by
    # up to one M5 track to put its pins on track, so the plan keeps the
    # channels one track short of 10 um.
    column_x = [EDGE_X + p * (tile_width + CHANNEL - PIN_TRACK) for p in range(4)]
    tiles = {}
    for p in range(4):
        tiles[p] = (column_x[p], edge_y, "R0")
        tiles[7 - p] = (column_x[p], band_top, "R180")

    # ------------------------------------------------------------------------
    # Buffer SRAMs
    # ------------------------------------------------------------------------

    # Zone p keeps SRAM p low in the band, next to its tile, and SRAM 7 - p
    # high. Their pin edges face each other across twice the pin clearance at
    # the zone's centre, where the zone's broadcast register drives both
    # addresses and the tiles' instruction pins.
    srams = {}
    for p in range(4):
        zone_centre = column_x[p] + tile_width / 2
        low_y = band_bottom + SRAM_OFFSET
        high_y = band_top - SRAM_OFFSET - sram_height
        srams[p] = (zone_centre - PIN_CLEARANCE - sram_width, low_y, "MY")
        srams[7 - p] = (zone_centre + PIN_CLEARANCE, high_y, "R0")

    # ------------------------------------------------------------------------
    # Instruction SRAM
    # ------------------------------------------------------------------------

    # Wholly west of the centre line with its pins facing east, so the
    # sequencer sits on the centre line between it and zone 2.
    instruction = (centre_x - HALO - sram_width, (band_bottom + band_top - sram_height) / 2, "MY")

    # ------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------

    # Centred on the line of the channel between tiles 2 and 3, halfway up
    # the band.
    keep_out_x = column_x[2] + tile_width + CHANNEL / 2
    keep_out_y = (band_bottom + band_top) / 2
    keep_out = (keep_out_x - KEEP_OUT / 2, keep_out_y - KEEP_OUT / 2,
                keep_out_x + KEEP_OUT / 2, keep_out_y + KEEP_OUT / 2)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    bodies = {f"tile {t}": (x, y, x + tile_width, y + tile_height) for t, (x, y, _) in tiles.items()}
    sram_places = {f"buffer SRAM {t}": place for t, place in srams.items()}
    sram_places["instruction SRAM"] = instruction
    for name, (x, y, _) in sram_places.items():
        bodies[name] = (x, y, x + sram_width, y + sram_height)
    bodies["keep-out"] = keep_out

    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    # no two macros or the keep-out overlap, and every SRAM keeps its halo
    names = list(bodies)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a = bodies[first]
            if first in sram_places:
                a = (a[0] - HALO, a[1] - HALO, a[2] + HALO, a[3] + HALO)
            if overlap(a, bodies[second]):
                sys.exit(f"floorplan.py: {first} overlaps {second}")

    # the free area in front of each SRAM's pin edge holds no macro
    for name, (x, y, orient) in sram_places.items():
        if orient == "MY":
            front = (x + sram_width, y, x + sram_width + PIN_CLEARANCE, y + sram_height)
        else:
            front = (x - PIN_CLEARANCE, y, x, y + sram_height)
        for other, box in bodies.items():
            if other != name and overlap(front, box):
                sys.exit(f"floorplan.py: the pin edge of {name} faces {other}")

    if bodies["instruction SRAM"][2] > centre_x:
        sys.exit("floorplan.py: the instruction SRAM crosses the centre line")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sites = math.floor((die_width - 2 * CORE_MARGIN) / SITE_WIDTH)
    rows = math.floor((die_height - 2 * CORE_MARGIN) / ROW_HEIGHT)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + sites * SITE_WIDTH, CORE_MARGIN + rows * ROW_HEIGHT)

    banner = "# " + "=" * 76
    (out / "floorplan.mk").write_text(
        f"{banner}\n# floorplan.mk : generated by flow/murrelet_pa/floorplan.py\n{banner}\n\n"
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    lines = [banner, "# floorplan.tcl : generated by flow/murrelet_pa/floorplan.py", banner, ""]
    lines += ["# outline and band",
              f"set die_width        {die_width:9.3f}",
              f"set die_height       {die_height:9.3f}",
              f"set band_bottom      {band_bottom:9.3f}",
              f"set band_top         {band_top:9.3f}",
              f"set centre_x         {centre_x:9.3f}",
              f"set sram_halo        {HALO:9.3f}", ""]
    lines += ["# macro plan: role, index, lower-left x and y, orientation", "set macro_plan {"]
    for t in range(8):
        x, y, orient = tiles[t]
        lines.append(f"  tile             {t}  {x:9.3f} {y:9.3f}  {orient}")
    for t in range(8):
        x, y, orient = srams[t]
        lines.append(f"  buffer_sram      {t}  {x:9.3f} {y:9.3f}  {orient}")
    x, y, orient = instruction
    lines.append(f"  instruction_sram -  {x:9.3f} {y:9.3f}  {orient}")
    lines += ["}", ""]
    lines += ["# process and temperature monitor: x1 y1 x2 y2",
              "set keep_out {%.3f %.3f %.3f %.3f}" % keep_out, ""]
    (out / "floorplan.tcl").write_text("\n".join(lines))

    print(f"die {die_width:.3f} x {die_height:.3f} um, tile {tile_width:.3f} x {tile_height:.3f} um, "
          f"band {band_bottom:.3f} to {band_top:.3f} um, keep-out {keep_out[0]:.3f} {keep_out[1]:.3f}")


if __name__ == "__main__":
    main()
