#!/usr/bin/env python3
"""Carry the tile's on-chip variation into the setup and hold values of a Liberty view.

The timing model writer sets the SDC's derates aside, and a top that reads
the view derates its delay arcs but not its setup and hold values. Timed so,
an input of the tile looked up to 38 ps better at SS than the tile timed
flat with the derates (release-4's views). This script times the tile flat
on its netlist and SPEF under the SDC that the view was written from, once
with the SDC's derates and once without, and adds the difference of the
worst slack at each data input to that input's setup and hold values in the
view, for the rising and the falling edge alike. A difference that would
make a value smaller is not applied, and is counted. The view is rewritten
in place; an input without a value to raise, or a value that is a table,
is refused.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PROJECT_ROOT = Path(__file__).resolve().parents[2]
CORNER_LIBRARIES = {"slow": "WC_NLDM_LIB_FILES", "typical": "TC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}

RESULT = re.compile(r"^RESULT (\S+)((?: \S+)*)$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);\s*$")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\((\w+)\)\s*\{\s*$")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
HEADER = re.compile(r'^(\s*comment\s*:\s*)"([^"]*)";\s*$')
GENERATOR = ("timing model of OpenROAD's write_timing_model, setup and hold values raised by "
             "scripts/views/derate_checks.py for the tile's derates")


class DerateError(Exception):
    pass


def corner_libraries(corner):
    """The cell libraries of a corner, as the flow's settings list them."""
    variable = CORNER_LIBRARIES[corner]
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={PROJECT_ROOT / 'flow/pa_tile/config.mk'}", f"print-{variable}"]
    try:
        output = subprocess.run(command, capture_output=True, text=True, timeout=120, check=True).stdout
    except (OSError, subprocess.SubprocessError) as error:
        raise DerateError(f"cannot read the flow's settings: {error}")
    match = re.search(rf"^{variable}: (.+)$", output, re.MULTILINE)
    if not match:
        raise DerateError(f"make printed no {variable}")
    libraries = match.group(1).split()
    for library in libraries:
        if not Path(library).is_file():
            raise DerateError(f"{variable} names a missing file {library}")
    return libraries


def flat_slacks(options, libraries):
    """{(pass, port): (setup slack, hold slack)} of every data input, in ps, None for no path."""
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

    slacks = {}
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
        elif key == "port":
            if len(values) != 7:
                raise DerateError(f"unparsed port result {values}")
            if values[2] != "input":
                continue
            setup = None if values[3] == "none" else float(values[3])
            hold = None if values[5] == "none" else float(values[5])
            slacks[(values[0], values[1])] = (setup, hold)
        elif key == "unannotated" and values != ["0", "0"]:
            raise DerateError(f"tile SPEF leaves drivers without parasitics: {values}")
    if process.returncode != 0 or not ended:
        raise DerateError(f"sta stopped early (exit {process.returncode}), see {options.log}")
    if not slacks:
        raise DerateError("sta timed no data input")
    return slacks


def differences(slacks):
    """{port: {"setup": ps, "hold": ps}}: nominal slack less derated slack."""
    result = {}
    for (run, port), (setup, hold) in slacks.items():
        if run != "derated":
            continue
        nominal = slacks.get(("nominal", port))
        if nominal is None:
            raise DerateError(f"no nominal result for {port}")
        result[port] = {}
        for kind, derated_slack, nominal_slack in (("setup", setup, nominal[0]), ("hold", hold, nominal[1])):
            if (derated_slack is None) != (nominal_slack is None):
                raise DerateError(f"{port}: {kind} timed in one pass only")
            if derated_slack is not None:
                result[port][kind] = nominal_slack - derated_slack
    return result


def apply(text, deltas):
    """The view with each input's setup and hold values raised, and what was done."""
    out = []
    pin = kind = edge = None
    applied = {}
    clipped = 0
    headers = 0
    for line in text.splitlines(keepends=True):
        match = HEADER.match(line)
        if match:
            line = f'{match.group(1)}"{"; ".join(filter(None, (match.group(2), GENERATOR)))}";\n'
            headers += 1
        match = PIN.match(line)
        if match:
            pin, kind, edge = match.group(1), None, None
            out.append(line)
            continue
        if TIMING.match(line):
            kind = edge = None
        match = TIMING_TYPE.match(line)
        if match:
            kind = KINDS.get(match.group(1))
        match = CONSTRAINT.match(line)
        if match:
            edge = match.group(1)
            if kind and pin in deltas and match.group(2) != "scalar":
                raise DerateError(f"{pin}: {kind} value is a table, not a scalar")
        match = VALUES.match(line)
        if match and kind and edge and pin in deltas and kind in deltas[pin]:
            delta = deltas[pin][kind]
            if delta < 0:
                clipped += 1
                delta = 0.0
            try:
                value = float(match.group(2))
            except ValueError:
                raise DerateError(f"{pin}: unparsed {kind} value {match.group(2)}")
            line = f"{match.group(1)}{value + delta:.5f}{match.group(3)}"
            applied.setdefault(pin, set()).add((kind, edge))
            edge = None
        out.append(line)
    if headers != 1:
        raise DerateError(f"the view holds {headers} comment lines, 1 expected for the generator's name")
    for port, kinds in deltas.items():
        wanted = {(kind, edge) for kind in kinds for edge in ("rise", "fall")}
        if applied.get(port, set()) != wanted:
            raise DerateError(f"{port}: view holds {sorted(applied.get(port, set()))}, {sorted(wanted)} expected")
    return "".join(out), clipped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", type=Path, required=True, help="view to rewrite in place")
    parser.add_argument("--corner", choices=sorted(CORNER_LIBRARIES), required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="SDC that the view was written from")
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    try:
        for path in (options.liberty, options.netlist, options.spef, options.sdc):
            if not path.is_file():
                raise DerateError(f"no file {path}")
        deltas = differences(flat_slacks(options, corner_libraries(options.corner)))
        text, clipped = apply(options.liberty.read_text(), deltas)
    except DerateError as error:
        print(f"derate_checks: {options.liberty}: {error}", file=sys.stderr)
        return 1
    options.liberty.write_text(text)
    for kind in ("setup", "hold"):
        figures = [values[kind] for values in deltas.values() if kind in values]
        print(f"derate_checks: {options.liberty.name}: {kind} of {len(figures)} inputs raised by "
              f"{max(0.0, min(figures)):.2f} to {max(0.0, max(figures)):.2f} ps")
    print(f"derate_checks: {options.liberty.name}: {clipped} negative differences left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
