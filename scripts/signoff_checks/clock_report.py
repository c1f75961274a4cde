#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock insertion and skew of one level
# ============================================================================

import argparse
import sys
from pathlib import Path

from sta_session import (PROJECT_ROOT, SRAM_LIBERTY, CheckError, fail_exit, flow_libraries,
                         mended_libraries, number, require_file, require_spef, run_sessions)

NAME = "clock_report"
CORNERS = ("SS", "FF")
MODE = "func"

# A tile's sh_*_out holds for 150 ps after its clock pin and a tile's sh_*_in
# needs at most 120 ps of hold, so the top may clock two tiles at most 30 ps
# apart. Skew is judged at FF, where hold binds.
TILE_SKEW_LIMIT_PS = 30.0
TILE_SKEW_CORNER = "FF"
TILE_COUNT = 8
SRAM_COUNT = 9

LEVELS = {
    "pa_tile": PROJECT_ROOT / "constraints/pa_tile.sdc",
    "murrelet_pa": PROJECT_ROOT / "constraints/murrelet_pa.sdc",
}


def arguments():
    parser = argparse.ArgumentParser(description="Clock arrivals at one level's registers, SRAMs and tiles.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner.lower()}")
        parser.add_argument(f"--tile-liberty-{corner.lower()}", help="the tile's view, at the top only")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF, for netlists that have no extraction yet")
    parser.add_argument("--out")
    return parser.parse_args()


def session_jobs(options, out):
    script = Path(__file__).resolve().with_suffix(".tcl")
    netlist = str(require_file(options.netlist, "netlist"))
    sdc = str(require_file(str(LEVELS[options.level]), "SDC"))
    sram = str(require_file(str(SRAM_LIBERTY), "SRAM Liberty"))

    jobs = {}
    for corner in CORNERS:
        spef = getattr(options, f"spef_{corner.lower()}")
        if options.no_parasitics:
            if spef:
                raise CheckError("--no-parasitics with SPEF files given")
            spef = ""
        else:
            spef = str(require_spef(spef, f"{corner} SPEF"))

        macros = [sram]
        tile_liberty = getattr(options, f"tile_liberty_{corner.lower()}")
        if options.level == "murrelet_pa":
            macros.append(str(require_file(tile_liberty, f"{corner} tile Liberty")))
        elif tile_liberty:
            raise CheckError("a tile Liberty is read at the top only")

        libraries = mended_libraries(flow_libraries(corner), out / "liberty")
        settings = {
            "CLOCK_LIBERTY": " ".join(libraries + macros),
            "CLOCK_NETLIST": netlist,
            "CLOCK_DESIGN": options.level,
            "CLOCK_SPEF": spef,
            "CLOCK_SDC": sdc,
            "CLOCK_MODE": MODE,
        }
        jobs[corner] = (script, settings, out / f"{corner}.log", 1800)
    return jobs


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(options, corner, results):
    """Printed rows of one corner, and its misses."""
    misses = 0
    groups = {}
    pins = []
    found = set()
    for key, values in results:
        found.add(key)
        if key == "unannotated" and not options.no_parasitics:
            count = int(number(values[0], values)) + int(number(values[1], values))
            if count:
                print(f"  {corner}  {count} drivers have no parasitics  FAIL")
                misses += 1
        elif key == "unclocked":
            group, total, unclocked = values[0], int(number(values[1], values)), int(number(values[2], values))
            groups.setdefault(group, {})["count"] = total
            if unclocked:
                raise CheckError(f"{unclocked} of {total} {group} clock pins see no clock")
        elif key == "latency":
            group, clock = values[0], values[1]
            count, low, high, mean = (number(value, values) for value in values[2:6])
            groups.setdefault(group, {})[clock] = (int(count), low, high, mean)
        elif key == "pin":
            pins.append((values[0], values[1], number(values[2], values)))
    for key in ("unannotated", "unclocked"):
        if key not in found:
            raise CheckError(f"{corner}: no {key} result")

    if groups.get("registers", {}).get("count", 0) == 0:
        raise CheckError(f"{corner}: no register clock pins found")
    if options.level == "murrelet_pa":
        for group, expected in (("srams", SRAM_COUNT), ("tiles", TILE_COUNT)):
            if groups.get(group, {}).get("count", 0) != expected:
                raise CheckError(f"{corner}: {groups.get(group, {}).get('count', 0)} {group}, {expected} expected")

    for group in ("registers", "srams", "tiles"):
        for clock, figures in sorted(groups.get(group, {}).items()):
            if clock == "count":
                continue
            count, low, high, mean = figures
            print(f"  {corner}  {group:9}  {clock:10}  {count:6}  {low:8.2f}  {high:8.2f}  {mean:8.2f}"
                  f"  {high - low:8.2f}")

    for name, clock, latency in pins:
        print(f"  {corner}  {name.split('/')[0]:9}  {clock:10}  {1:6}  {latency:8.2f}  {latency:8.2f}  {latency:8.2f}")

    if options.level == "murrelet_pa" and corner == TILE_SKEW_CORNER:
        latencies = [latency for name, clock, latency in pins if clock == "core_clk"]
        if len(latencies) != TILE_COUNT:
            raise CheckError(f"{corner}: core_clk reaches {len(latencies)} tile clock pins")
        skew = max(latencies) - min(latencies)
        passed = skew <= TILE_SKEW_LIMIT_PS
        misses += not passed
        print(f"  {corner}  skew between tile clock pins {skew:.2f} ps, limit {TILE_SKEW_LIMIT_PS:.0f} ps"
              f"  {'PASS' if passed else 'FAIL'}")
    return misses


def main():
    options = arguments()
    out = Path(options.out or PROJECT_ROOT / f"build/signoff_checks/clock_report/{options.level}").absolute()
    out.mkdir(parents=True, exist_ok=True)
    try:
        jobs = session_jobs(options, out)
    except CheckError as error:
        fail_exit(NAME, str(error))

    outcome = run_sessions(jobs, len(jobs))

    print(f"{NAME}: {options.level}, mode {MODE}, late arrival of each clock's rising edge in ps")
    if options.no_parasitics:
        print(f"{NAME}: note: no parasitics were read, so the figures are no sign-off figures")
    print(f"  {'':2}  {'group':9}  {'clock':10}  {'pins':>6}  {'min':>8}  {'max':>8}  {'mean':>8}  {'skew':>8}")
    misses = 0
    errors = 0
    for corner in CORNERS:
        results = outcome[corner]
        try:
            if isinstance(results, CheckError):
                raise results
            misses += report(options, corner, results)
        except CheckError as error:
            print(f"  {corner}  ERROR {error}")
            errors += 1

    print(f"{NAME}: logs in {out}")
    if misses or errors:
        print(f"{NAME}: FAIL ({misses} misses, {errors} corners in error)")
        sys.exit(1)
    print(f"{NAME}: PASS")


main()
