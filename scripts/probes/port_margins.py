#!/usr/bin/env python3
# ============================================================================
# port_margins.py : worst setup and hold slack of each port group
# ============================================================================
"""Worst setup slack at SS and hold slack at FF of each group of ports.

A measurement for the integration notes, not a check: it reads a level's
final netlist and parasitics as sign-off extracted them, with the level's
SDC in the func and shift modes, and prints one table. Each figure is the
worst slack over the paths that start at an input group or end at an
output group. Any session that stops, or a group that matches no port, ends
the script with an error.

    port_margins.py --level pa_tile --netlist build/signoff/pa_tile/layout/final.v \
        --spef-ss build/signoff/pa_tile/parasitics/SS.spef \
        --spef-ff build/signoff/pa_tile/parasitics/FF.spef --out build/probes/ports
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff_checks"))
from sta_session import (PROJECT_ROOT, SRAM_LIBERTY, CheckError, flow_libraries,  # noqa: E402
                         mended_libraries, require_file, require_spef, run_sessions)

GROUPS = {
    "pa_tile": {
        "func": [
            ("ins_rst_scan_en", "in", "ins_* rst scan_en"),
            ("fd_wdata", "in", "fd_wdata*"),
            ("sh_in", "in", "sh_west_in sh_east_in"),
            ("sh_out", "out", "sh_west_out sh_east_out"),
            ("fd_rdata", "out", "fd_rdata*"),
            ("acc", "out", "acc_sum* acc_valid"),
        ],
        "shift": [
            ("scan_in", "in", "scan_in*"),
            ("scan_out", "out", "scan_out*"),
        ],
    },
    "murrelet_pa": {
        "func": [
            ("ld_in", "in", "ld_valid ld_data*"),
            ("st_ready", "in", "st_ready"),
            ("ld_ready", "out", "ld_ready"),
            ("st_out", "out", "st_valid st_data*"),
            ("ahb_in", "in", "ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* "
                             "ahb_hprot* ahb_hwdata* ahb_hready"),
            ("fabric_rst_n", "in", "fabric_rst_n"),
            ("ahb_out", "out", "ahb_hreadyout ahb_hrdata* ahb_hresp irq"),
            ("core_rst_n", "in", "core_rst_n"),
        ],
        "shift": [
            ("scan_in", "in", "scan_in*"),
            ("scan_out", "out", "scan_out*"),
        ],
    },
}
SDC = {"pa_tile": PROJECT_ROOT / "constraints/pa_tile.sdc",
       "murrelet_pa": PROJECT_ROOT / "constraints/murrelet_pa.sdc"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--tile-liberty-ss")
    parser.add_argument("--tile-liberty-ff")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().with_suffix(".tcl")
    netlist = str(require_file(options.netlist, "netlist"))
    jobs = {}
    for corner in ("SS", "FF"):
        spef = str(require_spef(getattr(options, f"spef_{corner.lower()}"), f"{corner} SPEF"))
        macros = [str(require_file(str(SRAM_LIBERTY), "SRAM Liberty"))]
        if options.level == "murrelet_pa":
            macros.append(str(require_file(getattr(options, f"tile_liberty_{corner.lower()}"),
                                           f"{corner} tile Liberty")))
        libraries = mended_libraries(flow_libraries(corner), out / "liberty")
        for mode, groups in GROUPS[options.level].items():
            settings = {
                "PORTS_LIBERTY": " ".join(libraries + macros),
                "PORTS_NETLIST": netlist,
                "PORTS_DESIGN": options.level,
                "PORTS_SPEF": spef,
                "PORTS_SDC": str(SDC[options.level]),
                "PORTS_MODE": mode,
                "PORTS_GROUPS": "\n".join(f"{name} {direction} {patterns}"
                                          for name, direction, patterns in groups),
            }
            jobs[(corner, mode)] = (script, settings, out / f"{corner}_{mode}.log", 1800)

    outcome = run_sessions(jobs, 4)
    failed = False
    table = {}
    for (corner, mode), results in outcome.items():
        if isinstance(results, CheckError):
            print(f"port_margins: {corner} {mode}: {results}")
            failed = True
            continue
        for key, values in results:
            if key == "unannotated" and values[0] != "0":
                print(f"port_margins: {corner} {mode}: {values[0]} unannotated drivers")
                failed = True
            if key == "group":
                table[(mode, values[0], corner, values[1])] = " ".join(values[2:])
    if failed:
        sys.exit(1)

    print(f"port_margins: {options.level}, setup at SS, hold at FF, slack in ps")
    for mode, groups in GROUPS[options.level].items():
        for name, direction, _ in groups:
            setup = table.get((mode, name, "SS", "max"), "missing")
            hold = table.get((mode, name, "FF", "min"), "missing")
            print(f"  {mode:<6} {name:<16} {direction:<4} setup {setup:<60} hold {hold}")


if __name__ == "__main__":
    main()
