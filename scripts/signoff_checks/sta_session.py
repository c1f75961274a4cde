# ============================================================================
# sta_session.py : libraries and OpenSTA sessions for the timing checks
# ============================================================================

import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/fakeram_256x64.lib"

# Both levels load the same threshold voltages, so the tile's settings give
# the cell libraries of either.
FLOW_CONFIG = PROJECT_ROOT / "flow/pa_tile/config.mk"
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}

RESULT = re.compile(r"^RESULT (\S+)((?: \S+)*)$")


class CheckError(Exception):
    pass


def require_file(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} {path or '(not given)'} is missing")
    return Path(path).resolve()


# An extraction of a layout whose names hold a slash declares another divider,
# and the hierarchical names of these sessions would then be misread.
def require_spef(path, what):
    path = require_file(path, what)
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*DIVIDER"):
                if line.split()[1:] != ["/"]:
                    raise CheckError(f"{what} {path} declares {line.strip()}, and only / is read here")
                return path
            if line.startswith("*D_NET"):
                break
    raise CheckError(f"{what} {path} has no *DIVIDER in its header")


# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

def flow_libraries(corner):
    """The corner's NLDM files as the flow's settings list them."""
    variable = CORNER_LISTS[corner]
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={FLOW_CONFIG}", f"WORK_HOME={PROJECT_ROOT / 'build/signoff_checks/make'}",
               f"print-{variable}"]
    try:
        output = subprocess.run(command, capture_output=True, text=True, timeout=120, check=True).stdout
    except (OSError, subprocess.SubprocessError) as error:
        raise CheckError(f"cannot list the {corner} libraries: {error}")
    match = re.search(rf"^{variable}: (.+)$", output, re.MULTILINE)
    if not match:
        raise CheckError(f"make printed no {variable}")
    files = match.group(1).split()
    for path in files:
        require_file(path, "library")
    return files


# The kit's clock gates make their fall arc conditional on (ENA) + (!ENA * SE).
# Where case analysis holds SE at 1 that condition disables the default arc,
# and OpenSTA passes no rising edge through the gate, so every register
# behind it goes untimed in shift mode. The copies read here drop that
# condition, which leaves the arc in force in every mode.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def mended_libraries(files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    result = []
    for name in files:
        path = Path(name)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        if "cell (ICG" not in text:
            result.append(str(path))
            continue
        text, count = GATE_CONDITION.subn(r"\1", text)
        if count == 0:
            raise CheckError(f"{path.name} holds clock gates without the expected fall-arc condition")
        copy = folder / path.name.removesuffix(".gz")
        copy.write_text(text)
        result.append(str(copy))
    return result


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(script, settings, log, timeout):
    """One sta session; its RESULT lines as a list of (key, values)."""
    environment = dict(os.environ)
    environment.update(settings)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(script)]
    try:
        with open(log, "w") as stream:
            process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                     cwd=log.parent, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run sta: {error}")

    results = []
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("Error"):
            raise CheckError(f"sta: {line}, see {log}")
        if not line.startswith("RESULT"):
            continue
        match = RESULT.match(line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        if match.group(1) == "end":
            ended = True
            continue
        results.append((match.group(1), match.group(2).split()))
    if process.returncode != 0 or not ended:
        raise CheckError(f"sta stopped early (exit {process.returncode}), see {log}")
    return results


def run_sessions(jobs, workers):
    """jobs: {name: (script, settings, log, timeout)}; results or errors by name."""
    outcome = {}
    with ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {name: pool.submit(run_session, *job) for name, job in jobs.items()}
        for name, future in futures.items():
            try:
                outcome[name] = future.result()
            except CheckError as error:
                outcome[name] = error
    return outcome


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unparsed figure '{text}' in RESULT {' '.join(line)}")


def fail_exit(name, message):
    print(f"{name}: ERROR {message}")
    print(f"{name}: FAIL")
    sys.exit(1)
