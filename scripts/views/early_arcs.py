#!/usr/bin/env python3
# ============================================================================
# early_arcs.py : early companion of a tile timing view
# ============================================================================

"""Write the early companion of a tile's Liberty view.

The timing model writer gives each output one clock-to-output arc, the
latest. This script times the tile flat on its netlist and SPEF under the
SDC that the view was written from, without derates as the writer does,
and writes a copy of the view in which every output's cell_rise and
cell_fall tables are moved by the earliest arrival at that output on that
edge less the latest. Transitions, capacitances and the input constraints
stay as they are, because the last stage that drives each output is the
same on both paths. An output that is timed on one side only, or not at
all, is refused, as is an arc that the view does not hold.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from derate_checks import CORNER_LIBRARIES, DerateError, corner_libraries  # noqa: E402

RESULT = re.compile(r"^RESULT (\S+)((?: \S+)*)$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);\s*$")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{\s*$")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
HEADER = re.compile(r'^(\s*comment\s*:\s*)"([^"]*)";\s*$')


def flat_edges(options, libraries):
    """{port: {"rise": (latest, earliest), "fall": (...)}} in ps, nominal delays."""
    environment = dict(os.environ)
    environment.update({
        "ARCS_LIBERTY": " ".join(libraries),
        "ARCS_NETLIST": str(options.netlist),
        "ARCS_TOP": "pa_tile",
        "ARCS_SPEF": str(options.spef),
        "ARCS_SDC": str(options.sdc),
        "ARCS_HANDOFF_SDC": "",
    })
    script = Path(__file__).resolve().with_name("arcs.tcl")
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(script)]
    try:
        with open(options.log, "w") as stream:
            process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                     timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise DerateError(f"sta timed out after {options.timeout} s, see {options.log}")
    except OSError as error:
        raise DerateError(f"cannot run sta: {error}")

    edges = {}
    ended = False
    for line in Path(options.log).read_text(errors="replace").splitlines():
        if not line.startswith("RESULT"):
            if re.match(r"^(Error|\[ERROR)", line):
                raise DerateError(f"sta: {line}")
            continue
        match = RESULT.match(line)
        if not match:
            raise DerateError(f"unparsed line in {options.log}: {line}")
        key, values = match.group(1), match.group(2).split()
        if key == "end":
            ended = True
        elif key == "edge":
            if len(values) != 5 or values[2] not in ("rise", "fall"):
                raise DerateError(f"unparsed edge result {values}")
            if values[0] != "nominal":
                continue
            if "none" in values[3:]:
                raise DerateError(f"{values[1]} {values[2]}: no path on one side ({values[3]}, {values[4]})")
            latest, earliest = float(values[3]), float(values[4])
            if earliest > latest + 1e-3:
                raise DerateError(f"{values[1]} {values[2]}: earliest arrival {earliest} after latest {latest}")
            edges.setdefault(values[1], {})[values[2]] = (latest, earliest)
        elif key == "unannotated" and values != ["0", "0"]:
            raise DerateError(f"tile SPEF leaves drivers without parasitics: {values}")
    if process.returncode != 0 or not ended:
        raise DerateError(f"sta stopped early (exit {process.returncode}), see {options.log}")
    if not edges:
        raise DerateError("sta timed no output")
    for port, found in edges.items():
        if set(found) != {"rise", "fall"}:
            raise DerateError(f"{port}: timed on {sorted(found)} only")
    return edges


def shift(text, edges, generator):
    """The view with each output's clock-to-output tables moved to the earliest arrival."""
    out = []
    pin = kind = table = None
    moved = {}
    headers = 0
    for line in text.splitlines(keepends=True):
        match = HEADER.match(line)
        if match:
            line = f'{match.group(1)}"{"; ".join(filter(None, (match.group(2), generator)))}";\n'
            headers += 1
        match = PIN.match(line)
        if match:
            pin, kind, table = match.group(1), None, None
        if TIMING.match(line):
            kind = table = None
        match = TIMING_TYPE.match(line)
        if match:
            kind = match.group(1)
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        match = VALUES.match(line)
        if match and kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
            name = pin
            if name not in edges:
                raise DerateError(f"{name}: an arc in the view but no flat result")
            latest, earliest = edges[name]["rise" if table == "cell_rise" else "fall"]
            try:
                values = [float(value) for value in match.group(2).split(",")]
            except ValueError:
                raise DerateError(f"{name}: unparsed {table} values {match.group(2)}")
            values = [value + earliest - latest for value in values]
            line = f"{match.group(1)}{','.join(f'{value:.5f}' for value in values)}{match.group(3)}"
            moved.setdefault(name, set()).add(table)
            table = None
        out.append(line)
    if headers != 1:
        raise DerateError(f"the view holds {headers} comment lines, 1 expected for the generator's name")
    missing = [port for port in edges if moved.get(port) != {"cell_rise", "cell_fall"}]
    if missing:
        raise DerateError(f"{len(missing)} outputs without both clock-to-output tables in the view: "
                          f"{', '.join(sorted(missing)[:6])}")
    return "".join(out), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", type=Path, required=True, help="view with the latest arcs")
    parser.add_argument("--output", type=Path, required=True, help="early companion to write")
    parser.add_argument("--corner", choices=sorted(CORNER_LIBRARIES), required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="SDC that the view was written from")
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    generator = (f"early arcs written by scripts/views/early_arcs.py from {options.liberty.name}, "
                 f"the tile timed flat at {options.corner}")
    try:
        for path in (options.liberty, options.netlist, options.spef, options.sdc):
            if not path.is_file():
                raise DerateError(f"no file {path}")
        edges = flat_edges(options, corner_libraries(options.corner))
        text, moved = shift(options.liberty.read_text(), edges, generator)
    except DerateError as error:
        print(f"early_arcs: {options.liberty}: {error}", file=sys.stderr)
        return 1
    options.output.write_text(text)
    differences = [earliest - latest for found in edges.values() for latest, earliest in found.values()]
    print(f"early_arcs: {options.output.name}: {len(moved)} outputs, clock-to-output moved by "
          f"{min(differences):.2f} to {max(differences):.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
