#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold across tiles and top
# ============================================================================

import argparse
import sys
from pathlib import Path

from sta_session import (PROJECT_ROOT, SRAM_LIBERTY, CheckError, fail_exit, flow_libraries,
                         mended_libraries, number, require_file, require_spef, run_sessions)

NAME = "flat_timing"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SLACK_LIMIT = 0.0

# Endpoints behind the tiles' outputs that both readings list, by slack
# under these limits in ps (hold, setup). Setup in shift has over 4 ns.
ENDPOINT_LIMITS = {"func": "100 400", "shift": "100 6000"}

# The side that each corner's sign-off view carries: the FF view holds the
# earliest clock-to-output, which binds hold, and the SS view the latest,
# which binds setup. The other side at each corner is judged by flat timing
# alone.
VIEW_SIDES = {"FF": "min", "SS": "max"}
COMPARED = 100

# Tolerance at an endpoint, as the views' read-back gives it for a tile
# output: 1 ps and 1% of the arrival at the endpoint
FIXED_TOLERANCE = 1.0
RELATIVE_TOLERANCE = 0.01


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of murrelet_pa with its eight tiles.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--top-spef-{corner.lower()}")
        parser.add_argument(f"--tile-spef-{corner.lower()}")
        parser.add_argument(f"--tile-liberty-{corner.lower()}", required=True,
                            help=f"the tile's Liberty view that sign-off reads at {corner}")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF, for netlists that have no extraction yet")
    parser.add_argument("--sdc", default=str(PROJECT_ROOT / "constraints/murrelet_pa.sdc"))
    parser.add_argument("--out", default=str(PROJECT_ROOT / "build/signoff_checks/flat_timing"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session_jobs(options, out):
    script = Path(__file__).resolve().with_suffix(".tcl")
    view_script = Path(__file__).resolve().with_name("view_timing.tcl")
    netlists = {
        "FLAT_TOP_NETLIST": str(require_file(options.top_netlist, "top netlist")),
        "FLAT_TILE_NETLIST": str(require_file(options.tile_netlist, "tile netlist")),
        "FLAT_SDC": str(require_file(options.sdc, "SDC")),
    }
    require_file(str(SRAM_LIBERTY), "SRAM Liberty")

    jobs = {}
    for corner in CORNERS:
        top_spef = getattr(options, f"top_spef_{corner.lower()}")
        tile_spef = getattr(options, f"tile_spef_{corner.lower()}")
        if options.no_parasitics:
            if top_spef or tile_spef:
                raise CheckError("--no-parasitics with SPEF files given")
            top_spef = tile_spef = ""
        else:
            top_spef = str(require_spef(top_spef, f"{corner} top SPEF"))
            tile_spef = str(require_spef(tile_spef, f"{corner} tile SPEF"))

        libraries = mended_libraries(flow_libraries(corner), out / "liberty")
        tile_liberty = str(require_file(getattr(options, f"tile_liberty_{corner.lower()}"), f"{corner} tile view"))
        for mode in MODES:
            settings = dict(netlists)
            settings.update({
                "FLAT_LIBERTY": " ".join(libraries + [str(SRAM_LIBERTY)]),
                "FLAT_TOP_SPEF": top_spef,
                "FLAT_TILE_SPEF": tile_spef,
                "FLAT_MODE": mode,
                "FLAT_ENDPOINT_LIMIT": ENDPOINT_LIMITS[mode],
            })
            log = out / f"{corner}_{mode}.log"
            jobs[(corner, mode)] = (script, settings, log, options.timeout)

            view = dict(settings)
            view["VIEW_TILE_LIBERTY"] = tile_liberty
            jobs[("view", corner, mode)] = (view_script, view, out / f"view_{corner}_{mode}.log", options.timeout)
    return jobs


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(corner, mode, results, parasitics):
    """Printed rows and the number of misses of one session."""
    misses = 0
    found = {}
    paths = []
    for key, values in results:
        if key == "path":
            if len(values) != 3:
                raise CheckError(f"unparsed path result {values}")
            paths.append(values)
        elif key not in ("endpoint", "endpoints", "tile_outputs"):
            found[key] = values

    for key in ("unannotated", "problems", "setup", "hold"):
        if key not in found:
            raise CheckError(f"{corner} {mode}: no {key} result")

    unannotated = found["unannotated"]
    if parasitics:
        count = int(number(unannotated[0], unannotated)) + int(number(unannotated[1], unannotated))
        verdict = "PASS" if count == 0 else "FAIL"
        misses += count > 0
        print(f"  {corner:2} {mode:5}  drivers without parasitics  {count:>9}  limit 0      {verdict}")

    problems = int(number(found["problems"][0], found["problems"]))
    verdict = "PASS" if problems == 0 else "FAIL"
    misses += problems > 0
    print(f"  {corner:2} {mode:5}  unclocked or looped pins    {problems:>9}  limit 0      {verdict}")

    for key in ("setup", "hold"):
        wns, tns = found[key]
        if wns == "none":
            print(f"  {corner:2} {mode:5}  {key:5} WNS                   none  (nothing timed)  FAIL")
            misses += 1
            continue
        slack = number(wns, found[key])
        verdict = "PASS" if slack >= SLACK_LIMIT else "FAIL"
        misses += slack < SLACK_LIMIT
        print(f"  {corner:2} {mode:5}  {key:5} WNS {slack:9.2f} ps  TNS {number(tns, found[key]):11.2f} ps"
              f"  limit {SLACK_LIMIT:.0f}  {verdict}")

    expected = 14 if mode == "func" else 48
    if len(paths) != expected:
        raise CheckError(f"{corner} {mode}: {len(paths)} paths between tiles, {expected} expected")
    # Scan hops are printed as the worst of the eight chains of each pair of
    # tiles; the session log holds every hop.
    rows = {}
    for name, setup, hold in paths:
        row = name.rsplit("_", 1)[0] if name.startswith("scan_") else name
        worst = rows.setdefault(row, {"setup": None, "hold": None, "missing": 0})
        for label, value in (("setup", setup), ("hold", hold)):
            if value == "none":
                worst["missing"] += 1
                continue
            slack = number(value, [name, setup, hold])
            if worst[label] is None or slack < worst[label]:
                worst[label] = slack

    for row, worst in rows.items():
        figures = [f"{label} {'none' if worst[label] is None else format(worst[label], '8.2f')}"
                   for label in ("setup", "hold")]
        missed = worst["missing"] > 0 or any(worst[label] < SLACK_LIMIT for label in ("setup", "hold"))
        misses += missed
        note = f"  ({worst['missing']} without a path)" if worst["missing"] else ""
        print(f"  {corner:2} {mode:5}  {row:14}  {'  '.join(figures)} ps  {'FAIL' if missed else 'PASS'}{note}")
    return misses


def endpoint_slacks(results, side):
    """{endpoint: (slack, arrival)} on one side, with the count that the session gave."""
    slacks = {}
    counts = {}
    for key, values in results:
        if key == "endpoint":
            if len(values) != 5:
                raise CheckError(f"unparsed endpoint result {values}")
            if values[0] == side:
                slacks[values[1]] = (number(values[2], values), number(values[3], values))
        elif key == "endpoints":
            counts[values[0]] = int(number(values[1], values))
        elif key == "tile_outputs" and int(number(values[0], values)) == 0:
            raise CheckError("no tile output found")
    if side not in counts or counts[side] != len(slacks):
        raise CheckError(f"{side} endpoints listed {len(slacks)}, counted {counts.get(side)}")
    return slacks


def judge_view(corner, mode, flat, view):
    """The top read on the tile's sign-off view against flat timing, behind the tiles' outputs."""
    side = VIEW_SIDES[corner]
    label = "hold" if side == "min" else "setup"
    flat_slacks = endpoint_slacks(flat, side)
    view_slacks = endpoint_slacks(view, side)
    worst = sorted(view_slacks.items(), key=lambda item: item[1][0])[:COMPARED]
    if not worst:
        print(f"  {corner:2} {mode:5}  view {label:5} behind tile outputs: no endpoint listed  FAIL")
        return 1
    over = []
    largest = None
    for endpoint, (slack, arrival) in worst:
        tolerance = FIXED_TOLERANCE + RELATIVE_TOLERANCE * abs(arrival)
        if endpoint not in flat_slacks:
            over.append(f"{endpoint} (flat lists none)")
            continue
        difference = slack - flat_slacks[endpoint][0]
        if abs(difference) > tolerance:
            over.append(f"{endpoint} ({difference:+.2f} ps)")
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, tolerance, endpoint)
    verdict = "FAIL" if over or largest is None else "PASS"
    line = f"{len(worst)} worst endpoints"
    if largest is not None:
        line += f", view less flat {largest[0]:+.2f} ps at {largest[2]} (tolerance {largest[1]:.2f})"
    print(f"  {corner:2} {mode:5}  view {label:5} {line}, {len(over)} over  {verdict}")
    for item in over[:10]:
        print(f"  {corner:2} {mode:5}    over: {item}")
    return verdict == "FAIL"


def main():
    options = arguments()
    out = Path(options.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    try:
        jobs = session_jobs(options, out)
    except CheckError as error:
        fail_exit(NAME, str(error))

    outcome = run_sessions(jobs, max(1, options.jobs))

    misses = 0
    errors = 0
    print(f"{NAME}: slack in ps, every figure at least {SLACK_LIMIT:.0f}")
    if options.no_parasitics:
        print(f"{NAME}: note: no parasitics were read, so the figures are no sign-off figures")
    for corner, mode in [name for name in jobs if name[0] != "view"]:
        results = outcome[(corner, mode)]
        if isinstance(results, CheckError):
            print(f"  {corner:2} {mode:5}  ERROR {results}")
            errors += 1
            continue
        try:
            misses += judge(corner, mode, results, not options.no_parasitics)
        except CheckError as error:
            print(f"  {corner:2} {mode:5}  ERROR {error}")
            errors += 1
            continue

        view = outcome[("view", corner, mode)]
        if isinstance(view, CheckError):
            print(f"  {corner:2} {mode:5}  view ERROR {view}")
            errors += 1
            continue
        try:
            misses += judge_view(corner, mode, results, view)
        except CheckError as error:
            print(f"  {corner:2} {mode:5}  view ERROR {error}")
            errors += 1

    print(f"{NAME}: logs in {out}")
    if misses or errors:
        print(f"{NAME}: FAIL ({misses} misses, {errors} sessions in error)")
        sys.exit(1)
    print(f"{NAME}: PASS")


main()
