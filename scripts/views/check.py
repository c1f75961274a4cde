#!/usr/bin/env python3
# ============================================================================
# check.py : read-back of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

NAME = "views_check"
PROJECT_ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_LEF = FLOW_HOME / "platforms/asap7/lef/fakeram_256x64.lef"
SRAM_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/fakeram_256x64.lib"

CORNERS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
SIDES = ("late", "early")
MODES = ("func", "shift")
MACROS = {"pa_tile": 8, "fakeram_256x64": 9}

# Liberty cells of each macro in the read-back: the SRAM's view at each
# corner, and the tile's early and late views at each corner
LIBERTY_CELLS = {"pa_tile": 4, "fakeram_256x64": 2}

VIEWS = (
    ["pa_tile.lef", "pa_tile.gds", "pa_tile.v", "murrelet_pa.lef", "murrelet_pa.gds", "murrelet_pa.v"]
    + [f"{level}_{corner}.spef" for level in ("pa_tile", "murrelet_pa") for corner in CORNERS]
    + [f"pa_tile_{corner}_{side}.lib" for corner in CORNERS for side in SIDES]
    + [f"{level}_{mode}.sdc" for level in ("pa_tile", "murrelet_pa") for mode in MODES]
)

RESULT = re.compile(r"^RESULT (\S+)((?: \S+)*)$")
OPENROAD_MESSAGE = re.compile(r"^\[(WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\] (.*)$")
STA_MESSAGE = re.compile(r"^(Warning|Error) (\d+): (.*)$")

# Reader messages about the kit's own files and the corners' shared library
# names. Each is allowed only with text of the kind shown; every other
# warning or error fails the check.
ALLOWED_MESSAGES = {
    "STA-1212": re.compile(r"/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    "STA-1111": re.compile(r"^cell asap7sc7p5t_\w+/\w+ \w+ -> \w+ timing group \w+ not found in cell "
                           r"asap7sc7p5t_\w+/\w+\.$"),
    "STA-1140": re.compile(r"line 1, library (pa_tile|fakeram_256x64) already exists\.$"),
}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare the tile's "
                                                 "Liberty views with its flat timing.")
    parser.add_argument("--views", required=True, help="folder that make views wrote")
    parser.add_argument("--model-sdc-ss", required=True, help="SDC from which the tile's SS Liberty view was written")
    parser.add_argument("--model-sdc-ff", required=True, help="SDC from which the tile's FF Liberty view was written")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=PATH",
                        help="read PATH in place of the views' FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def require_file(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} {path or '(not given)'} is missing")
    return Path(path).resolve()


def read_manifest(views):
    """{file: (bytes, sha256)} from the views' manifest."""
    manifest = require_file(views / "manifest.txt", "manifest")
    rows = {}
    listing = False
    for line in manifest.read_text().splitlines():
        if line.startswith("file "):
            listing = True
            continue
        if not listing or not line.strip():
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise CheckError(f"unparsed manifest line: {line}")
        rows[fields[0]] = (int(fields[1]), fields[2])
    if not rows:
        raise CheckError(f"{manifest} lists no files")
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_files(views, replacements):
    """Each listed view's path after the manifest check. A replaced file is named, not checked."""
    rows = read_manifest(views)
    unlisted = [name for name in VIEWS if name not in rows]
    if unlisted:
        raise CheckError(f"the manifest lists no {', '.join(unlisted)}")
    files = {}
    for name, (size, digest) in rows.items():
        if name in replacements:
            files[name] = require_file(replacements[name], f"replacement of {name}")
            print(f"  manifest   {name:24} replaced by {files[name]}, not checked against the manifest")
            continue
        path = require_file(views / name, "view")
        if path.stat().st_size != size or sha256(path) != digest:
            raise CheckError(f"{name} differs from the manifest")
        files[name] = path
    unknown = set(replacements) - set(rows)
    if unknown:
        raise CheckError(f"replacements of files that the manifest does not list: {sorted(unknown)}")
    print(f"  manifest   {len(rows)} files, sizes and sha256 as listed                PASS")
    return files


def flow_settings(out):
    """The platform's LEFs and each corner's cell libraries, as the flow's settings list them."""
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"] + list(CORNERS.values())
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={PROJECT_ROOT / 'flow/pa_tile/config.mk'}", f"WORK_HOME={out / 'make'}"]
    command += [f"print-{name}" for name in names]
    try:
        output = subprocess.run(command, capture_output=True, text=True, timeout=120, check=True).stdout
    except (OSError, subprocess.SubprocessError) as error:
        raise CheckError(f"cannot read the flow's settings: {error}")
    settings = {}
    for name in names:
        match = re.search(rf"^{name}: (.+)$", output, re.MULTILINE)
        if not match:
            raise CheckError(f"make printed no {name}")
        settings[name] = [str(require_file(path, name)) for path in match.group(1).split()]
    return settings


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(command, settings, log, timeout):
    """RESULT lines of one session, and its reader messages by identifier."""
    environment = dict(os.environ)
    environment.update(settings)
    try:
        with open(log, "w") as stream:
            process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                     cwd=log.parent, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")

    results = []
    allowed = {}
    refused = []
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("[INFO"):
            continue
        if line.startswith("RESULT"):
            match = RESULT.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            if match.group(1) == "end":
                ended = True
            else:
                results.append((match.group(1), match.group(2).split()))
            continue
        match = OPENROAD_MESSAGE.match(line)
        if match:
            identifier, text = match.group(2), match.group(3)
        else:
            match = STA_MESSAGE.match(line)
            if match:
                identifier, text = f"STA-{match.group(2)}", match.group(3)
            elif re.search(r"warning|error", line, re.IGNORECASE):
                refused.append(f"unparsed: {line}")
                continue
            else:
                continue
        rule = ALLOWED_MESSAGES.get(identifier)
        if match.group(1) in ("WARNING", "Warning") and rule and rule.search(text):
            allowed[identifier] = allowed.get(identifier, 0) + 1
        else:
            refused.append(line)
    if process.returncode != 0 or not ended:
        refused.append(f"{command[0]} stopped early (exit {process.returncode}), see {log}")
    return results, allowed, refused


def openroad(script):
    return ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]


def sta(script):
    return ["sta", "-no_splash", "-threads", "1", "-exit", str(script)]


def report_messages(label, allowed, refused):
    counts = ", ".join(f"{identifier} {count}" for identifier, count in sorted(allowed.items()))
    verdict = "PASS" if not refused else "FAIL"
    print(f"  {label:10} reader messages: allowed {counts or 'none'}, refused {len(refused)}  {verdict}")
    for line in refused[:20]:
        print(f"  {label:10}   {line}")
    if len(refused) > 20:
        print(f"  {label:10}   ... {len(refused) - 20} more, see the log")
    return verdict == "FAIL"


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def readback_job(files, settings, out, timeout):
    lefs = settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]
    lefs += [str(require_file(str(SRAM_LEF), "SRAM LEF")), str(files["pa_tile.lef"]), str(files["murrelet_pa.lef"])]
    environment = {
        "READBACK_LEFS": " ".join(lefs),
        "READBACK_NETLIST": str(files["murrelet_pa.v"]),
        "READBACK_SDC": " ".join(str(files[f"murrelet_pa_{mode}.sdc"]) for mode in MODES),
    }
    environment["READBACK_CELLS"] = " ".join(f"{name} {count}" for name, count in LIBERTY_CELLS.items())
    for corner, variable in CORNERS.items():
        environment[f"READBACK_LIBERTY_{corner}"] = " ".join(settings[variable] + [str(SRAM_LIBERTY)])
        for side in SIDES:
            environment[f"READBACK_TILE_{corner}_{side.upper()}"] = str(files[f"pa_tile_{corner}_{side}.lib"])
        environment[f"READBACK_SPEF_{corner}"] = str(files[f"murrelet_pa_{corner}.spef"])
    script = Path(__file__).resolve().with_name("readback.tcl")
    return openroad(script), environment, out / "readback.log", timeout


def judge_readback(outcome):
    results, allowed, refused = outcome
    failures = report_messages("reader", allowed, refused)
    found = {}
    for key, values in results:
        found.setdefault(key, []).append(values)

    for key in ("instances", "liberty_cells", "top_pins", "unannotated"):
        if key not in found:
            print(f"  reader     no {key} result                                       FAIL")
            return failures + 1

    for what, name in found.get("missing", []):
        print(f"  reader     missing {what}: {name}")
    for corner, name in found.get("unknown_driver", []):
        print(f"  reader     {corner} driver not in the database: {name}")
    for corner, section, name in found.get("unannotated_driver", []):
        state = "partly annotated" if section == "partial" else "unannotated"
        print(f"  reader     {corner} {state} loaded driver: {name}")

    instances, masters = found["instances"][0]
    macros = {values[0]: int(values[1]) for values in found.get("macro", [])}
    wrong = {name: macros.get(name, 0) for name, count in MACROS.items() if macros.get(name, 0) != count}
    missing = int(found["liberty_cells"][0][0])
    verdict = "PASS" if not wrong and missing == 0 else "FAIL"
    failures += verdict == "FAIL"
    listing = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
    print(f"  reader     linked {instances} instances of {masters} masters ({listing}), "
          f"{missing} without Liberty  {verdict}")
    if wrong:
        print(f"  reader     macro counts {wrong}, expected {MACROS}")

    for name, cells, pins, missing in found.get("macro_pins", []):
        verdict = "PASS" if int(missing) == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"  reader     {name}: {pins} LEF signal pins against {cells} Liberty cells, "
              f"{missing} missing  {verdict}")
    if "pa_tile" not in [values[0] for values in found.get("macro_pins", [])]:
        print("  reader     pa_tile pins were not compared                            FAIL")
        failures += 1

    read = [values[0] for values in found.get("sdc_read", [])]
    verdict = "PASS" if read == [f"murrelet_pa_{mode}.sdc" for mode in MODES] else "FAIL"
    failures += verdict == "FAIL"
    print(f"  reader     top SDC of each mode read: {', '.join(read) or 'none'}  {verdict}")

    lef_pins, ports, missing = found["top_pins"][0]
    verdict = "PASS" if int(missing) == 0 else "FAIL"
    failures += verdict == "FAIL"
    print(f"  reader     murrelet_pa: {lef_pins} LEF signal pins against {ports} netlist ports, "
          f"{missing} missing  {verdict}")

    if sorted(values[0] for values in found["unannotated"]) != sorted(CORNERS):
        print(f"  reader     annotation was not reported at every corner               FAIL")
        return failures + 1
    for corner, listed, partial, unloaded in found["unannotated"]:
        loaded = len([values for values in found.get("unannotated_driver", []) + found.get("unknown_driver", [])
                      if values[0] == corner])
        verdict = "PASS" if loaded == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"  reader     top SPEF at {corner}: {int(listed) + int(partial)} drivers without parasitics, "
              f"{unloaded} of them with no load, {loaded} loaded or unknown  {verdict}")
    return failures


# ----------------------------------------------------------------------------
# Tile arcs
# ----------------------------------------------------------------------------

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")


def tile_ports(netlist):
    """(direction, msb, lsb, name) of each port of the tile's netlist."""
    ports = []
    with open(netlist) as stream:
        for line in stream:
            match = PORT.match(line)
            if match:
                ports.append(match.groups())
            elif ports and not line.strip().startswith(("input", "output")):
                break
    if not ports:
        raise CheckError(f"no ports read from {netlist}")
    return ports


# The tile's Liberty cell, placed alone in a top whose ports carry the
# tile's names, so that the tile's SDC applies to it unchanged.
def write_wrapper(netlist, path):
    ports = tile_ports(netlist)
    lines = [f"module pa_tile_model ({', '.join(port[3] for port in ports)});"]
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  pa_tile u_model ({', '.join(f'.{port[3]}({port[3]})' for port in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def model_sdc(sdc, path):
    text = require_file(sdc, "model SDC").read_text()
    path.write_text("".join(line for line in text.splitlines(keepends=True)
                            if not line.startswith("current_design")))


def arcs_jobs(files, settings, options, out):
    script = Path(__file__).resolve().with_name("arcs.tcl")
    wrapper = out / "pa_tile_model.v"
    write_wrapper(files["pa_tile.v"], wrapper)
    # Each corner is compared under the SDC that its view was written from.
    written_from = {"SS": options.model_sdc_ss, "FF": options.model_sdc_ff}

    jobs = {}
    for corner, variable in CORNERS.items():
        sdc = out / f"pa_tile_model_{corner}.sdc"
        model_sdc(written_from[corner], sdc)
        jobs[("flat", corner)] = (sta(script), {
            "ARCS_LIBERTY": " ".join(settings[variable]),
            "ARCS_NETLIST": str(files["pa_tile.v"]),
            "ARCS_TOP": "pa_tile",
            "ARCS_SPEF": str(files[f"pa_tile_{corner}.spef"]),
            "ARCS_SDC": str(require_file(written_from[corner], "model SDC")),
            "ARCS_HANDOFF_SDC": " ".join(str(files[f"pa_tile_{mode}.sdc"]) for mode in MODES),
        }, out / f"flat_{corner}.log", options.timeout)
        for side in SIDES:
            jobs[("model", corner, side)] = (sta(script), {
                "ARCS_LIBERTY": str(files[f"pa_tile_{corner}_{side}.lib"]),
                "ARCS_NETLIST": str(wrapper),
                "ARCS_TOP": "pa_tile_model",
                "ARCS_SPEF": "",
                "ARCS_SDC": str(sdc),
                "ARCS_HANDOFF_SDC": "",
            }, out / f"model_{corner}_{side}.log", options.timeout)
    return jobs


def output_wire_delays(spef, sdc):
    """{output port: total resistance of its net in the tile times its SDC load, in ps}."""
    loads = {}
    for match in re.finditer(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", Path(sdc).read_text(),
                             re.MULTILINE):
        loads[match.group(2)] = float(match.group(1))

    names = {}
    outputs = set()
    resistance = {}
    section = None
    net = None
    unit = None
    with open(spef, errors="replace") as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                unit = line.split()[1:]
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                section = line.split()[0]
                if section == "*D_NET":
                    net = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                    resistance[net] = 0.0
                continue
            if section == "*NAME_MAP" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif section == "*PORTS" and line.strip():
                fields = line.split()
                if fields[-1] == "O":
                    outputs.add(names.get(fields[0], fields[0]).replace("\\", ""))
            elif section == "*D_NET":
                if line.startswith("*RES"):
                    section = "*RES"
            elif section == "*RES":
                if line.startswith("*END"):
                    section = None
                elif line.strip():
                    resistance[net] += float(line.split()[3])
    if unit != ["1", "OHM"]:
        raise CheckError(f"{spef} gives resistance in {unit}, 1 OHM expected")
    # ohm times fF is 1e-3 ps
    return {port: resistance.get(port, 0.0) * loads.get(port, 0.0) / 1000 for port in outputs}


def port_figures(results):
    """{(pass, port): (direction, setup slack, setup delay, hold slack, hold delay)}, with None for none."""
    figures = {}
    for key, values in results:
        if key != "port":
            continue
        if len(values) != 7:
            raise CheckError(f"unparsed port result {values}")
        numbers = [None if value == "none" else float(value) for value in values[3:]]
        figures[(values[0], values[1])] = (values[2], *numbers)
    return figures


# Each family: (direction, check, view sides that carry it, label). A
# difference is the model's slack less the flat slack, so a positive figure
# is the model's optimism. A view carries one clock-to-output delay for each
# output: the late view the latest, for setup, and the early view the
# earliest, for hold. The other side of each view is reported but not
# judged, and flat timing of the top covers it. The model writer also sets
# the SDC's derates aside, and the flow then adds the tile's own derate to
# each input's setup and hold values, while a top derates the delay arcs
# itself. The views are therefore judged in the derated pass, as a top
# reads them, and the nominal pass is reported.
FAMILIES = (
    ("input", "setup", ("late", "early"), "input setup against core_clk"),
    ("input", "hold", ("late", "early"), "input hold against core_clk"),
    ("output", "setup", ("late",), "clock to output, latest"),
    ("output", "hold", ("early",), "clock to output, earliest"),
)

# Tolerance of each port: 1 ps, 1% of the path's delay from its startpoint,
# and for an output the resistance of its net in the tile times its SDC
# load. The model's tables carry the port driver's delay into a load but
# not that of the tile's own wire, which the last term bounds. The rest
# covers rounding and any difference in delay calculation between the
# flow's session and this one.
FIXED_TOLERANCE = 1.0
RELATIVE_TOLERANCE = 0.01


def judge_arcs(corner, side, flat, model, wires):
    failures = 0
    flat_figures = port_figures(flat[0])
    model_figures = port_figures(model[0])
    label_view = f"{corner} {side:5}"
    if not flat_figures or set(flat_figures) != set(model_figures):
        print(f"  arcs {label_view} flat and model sessions time different ports  FAIL")
        return 1

    for run in ("nominal", "derated"):
        for direction, check, sides, label in FAMILIES:
            judged = side in sides
            index = 1 if check == "setup" else 3
            worst = None
            unmatched = []
            over = []
            for (figure_pass, port), flat_values in flat_figures.items():
                if figure_pass != run or flat_values[0] != direction:
                    continue
                model_values = model_figures[(figure_pass, port)]
                flat_slack, delay = flat_values[index], flat_values[index + 1]
                model_slack = model_values[index]
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    unmatched.append(port)
                    continue
                difference = model_slack - flat_slack
                tolerance = FIXED_TOLERANCE + RELATIVE_TOLERANCE * abs(delay)
                if direction == "output":
                    tolerance += wires.get(port, 0.0)
                if abs(difference) > tolerance:
                    over.append(port)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, tolerance, port)
            count = len([key for key in flat_figures if key[0] == run and flat_figures[key][0] == direction])
            line = f"{count:3} ports"
            if worst is not None:
                line += f", worst {worst[0]:+7.2f} ps at {worst[2]}"
            gated = judged and run == "derated"
            if gated:
                if worst is not None:
                    line += f" (tolerance {worst[1]:.2f} ps), {len(over)} over"
                missed = worst is None or bool(over) or bool(unmatched)
                verdict = "FAIL" if missed else "PASS"
                failures += missed
            else:
                verdict = "note"
            if unmatched:
                line += f", {len(unmatched)} timed on one side only ({', '.join(unmatched[:4])})"
            print(f"  arcs {label_view} {run:7} {label:30} {line}  {verdict}")
    return failures


def judge_flat(corner, flat):
    """The tile's own session at a corner: annotation and the handed-off SDCs."""
    failures = 0
    annotation = [values for key, values in flat[0] if key == "unannotated"]
    if len(annotation) != 1 or annotation[0] != ["0", "0"]:
        print(f"  arcs {corner}    tile SPEF: drivers without parasitics {annotation}  FAIL")
        failures += 1
    else:
        print(f"  arcs {corner}    tile SPEF: every loaded driver annotated              PASS")
    read = [values[0] for key, values in flat[0] if key == "sdc_read"]
    verdict = "PASS" if read == [f"pa_tile_{mode}.sdc" for mode in MODES] else "FAIL"
    failures += verdict == "FAIL"
    print(f"  arcs {corner}    tile SDC of each mode read: {', '.join(read) or 'none'}  {verdict}")
    return failures


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def judge_gds(files):
    """The tile's layout is merged into the top's GDS, cell for cell."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"cannot read GDS: {error}")

    tile = kdb.Layout()
    tile.read(str(files["pa_tile.gds"]))
    top = kdb.Layout()
    top.read(str(files["murrelet_pa.gds"]))

    # Distinct shapes by layer and placements of a cell and of every cell
    # below it. The top's merge writes each library cell's shapes twice,
    # once from the kit's GDS and once from the tile's, so copies count once.
    def contents(layout, name):
        cell = layout.cell(name)
        if cell is None:
            return None
        found = {}
        for index in [cell.cell_index()] + list(cell.called_cells()):
            child = layout.cell(index)
            shapes = {}
            copies = 0
            for layer in layout.layer_indexes():
                texts = [str(shape) for shape in child.shapes(layer).each()]
                if texts:
                    shapes[str(layout.get_info(layer))] = frozenset(texts)
                    copies += len(texts) - len(set(texts))
            found[child.name] = (shapes, child.child_instances(), copies)
        return found

    expected = contents(tile, "pa_tile")
    merged = contents(top, "pa_tile")
    top_cell = top.cell("murrelet_pa")
    if not expected or merged is None or top_cell is None:
        print("  gds        pa_tile or murrelet_pa cell missing                      FAIL")
        return 1
    tile_index = top.cell("pa_tile").cell_index()
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == tile_index)
    differing = sorted(name for name in expected if name not in merged or merged[name][:2] != expected[name][:2])
    doubled = sum(1 for name in merged if merged[name][2] > 0)
    shapes = sum(len(texts) for layers, _, _ in expected.values() for texts in layers.values())
    verdict = "PASS" if not differing and placed == MACROS["pa_tile"] else "FAIL"
    print(f"  gds        pa_tile in the top: {placed} placements, {len(expected)} cells and {shapes} distinct "
          f"shapes as in the tile's GDS, {len(differing)} differ  {verdict}")
    if doubled:
        print(f"  gds        note: {doubled} library cells hold each of their shapes twice in the top's GDS")
    for name in differing[:10]:
        print(f"  gds          {name} differs")
    return verdict == "FAIL"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    views = Path(options.views).absolute()
    out = Path(options.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    replacements = {}
    for item in options.replace:
        name, _, path = item.partition("=")
        replacements[name] = path

    print(f"{NAME}: views in {views}")
    failures = 0
    try:
        files = view_files(views, replacements)
        settings = flow_settings(out)
        jobs = {"readback": readback_job(files, settings, out, options.timeout)}
        jobs.update(arcs_jobs(files, settings, options, out))
        wires = output_wire_delays(files["pa_tile_SS.spef"], options.model_sdc_ss)
    except CheckError as error:
        print(f"{NAME}: ERROR {error}")
        print(f"{NAME}: FAIL")
        sys.exit(1)

    outcome = {}
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {name: pool.submit(run_session, *job) for name, job in jobs.items()}
        for name, future in futures.items():
            try:
                outcome[name] = future.result()
            except CheckError as error:
                print(f"  {' '.join(name) if isinstance(name, tuple) else name:10} ERROR {error}")
                failures += 1

    try:
        failures += judge_gds(files)
    except (CheckError, RuntimeError) as error:
        print(f"  gds        ERROR {error}")
        failures += 1

    if "readback" in outcome:
        failures += judge_readback(outcome["readback"])
    for corner in CORNERS:
        flat = outcome.get(("flat", corner))
        if flat is None:
            continue
        failures += report_messages(f"arcs {corner}", flat[1], flat[2])
        failures += judge_flat(corner, flat)
        for side in SIDES:
            model = outcome.get(("model", corner, side))
            if model is None:
                continue
            failures += report_messages(f"arcs {corner} {side}", model[1], model[2])
            try:
                failures += judge_arcs(corner, side, flat, model, wires)
            except CheckError as error:
                print(f"  arcs {corner} {side} ERROR {error}")
                failures += 1

    print(f"{NAME}: logs in {out}")
    if failures:
        print(f"{NAME}: FAIL ({failures} failures)")
        sys.exit(1)
    print(f"{NAME}: PASS")


main()
