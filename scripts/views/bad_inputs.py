#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py : the views check on three broken views
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

NAME = "views_check_bad"

# The pin and the net that are taken out. sh_east_out[0] joins tile 0's
# east output to tile 1's west input, so it is loaded at both corners.
REMOVED_PIN = "sh_east_out"
REMOVED_NET = r"sh_east_out\[0\]"


def arguments():
    parser = argparse.ArgumentParser(description="Run the views check on a LEF without one pin, a SPEF "
                                                 "without one net and an FF early view that carries the "
                                                 "latest clock-to-output; pass only when each is rejected.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's command")
    return parser.parse_args()


def lef_without_pin(source, target):
    text = source.read_text()
    block = re.compile(rf"^  PIN {re.escape(REMOVED_PIN)}\n.*?^  END {re.escape(REMOVED_PIN)}\n", re.S | re.M)
    changed, count = block.subn("", text)
    if count != 1:
        raise SystemExit(f"{NAME}: ERROR {source} holds {count} pins {REMOVED_PIN}, 1 expected")
    target.write_text(changed)


def spef_without_net(source, target):
    text = source.read_text()
    match = re.search(rf"^(\*\d+) {re.escape(REMOVED_NET)}$", text, re.M)
    if not match:
        raise SystemExit(f"{NAME}: ERROR {source} maps no net {REMOVED_NET}")
    block = re.compile(rf"^\*D_NET {re.escape(match.group(1))} .*?^\*END\n", re.S | re.M)
    changed, count = block.subn("", text)
    if count != 1:
        raise SystemExit(f"{NAME}: ERROR {source} holds {count} nets {REMOVED_NET}, 1 expected")
    target.write_text(changed)


def main():
    options = arguments()
    views = Path(options.views).absolute()
    out = Path(options.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    check = options.check[1:] if options.check[:1] == ["--"] else options.check
    if not check:
        raise SystemExit(f"{NAME}: ERROR no check command given")

    lef_without_pin(views / "pa_tile.lef", out / "pa_tile.lef")
    spef_without_net(views / "murrelet_pa_SS.spef", out / "murrelet_pa_SS.spef")
    shutil.copyfile(views / "pa_tile_FF_late.lib", out / "pa_tile_FF_early.lib")

    # case, replaced file, line that the check must print
    cases = (
        ("lef", "pa_tile.lef", rf"missing pa_tile_lef: {re.escape(REMOVED_PIN)}$"),
        ("spef", "murrelet_pa_SS.spef", r"SS unannotated loaded driver: u_tile_0/sh_east_out$"),
        ("hold", "pa_tile_FF_early.lib", r"arcs FF early derated clock to output, earliest .* over .*FAIL$"),
    )
    failures = 0
    for case, name, expected in cases:
        command = check + ["--replace", f"{name}={out / name}", "--out", str(out / f"{case}.check")]
        log = out / f"{case}.log"
        with open(log, "w") as stream:
            process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        text = log.read_text(errors="replace")
        named = re.search(expected, text, re.M) is not None
        rejected = process.returncode != 0 and re.search(r"^views_check: FAIL", text, re.M) is not None
        verdict = "PASS" if rejected and named else "FAIL"
        failures += verdict == "FAIL"
        print(f"  {case:5} {name:20} exit {process.returncode}, fault named: {'yes' if named else 'no'}  "
              f"rejected as expected: {verdict}")
    print(f"{NAME}: logs in {out}")
    if failures:
        print(f"{NAME}: FAIL")
        sys.exit(1)
    print(f"{NAME}: PASS")


main()
