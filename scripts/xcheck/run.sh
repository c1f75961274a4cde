#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset check of murrelet_pa in Icarus
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/scripts/xcheck"
out="$root/build/xcheck"
limit=120
overrides=()

verdict() {
  echo "xcheck $1: $2"
  if [ "$1" = PASS ]; then
    exit 0
  fi
  exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

while [ $# -gt 0 ]; do
  case "$1" in
    --out)
      [ $# -ge 2 ] || verdict FAIL "--out needs a folder"
      out=$2
      shift 2
      ;;
    --override)
      # replaces the RTL file of the same name, e.g. a deliberately broken copy
      [ $# -ge 2 ] || verdict FAIL "--override needs a file"
      [ -f "$2" ] || verdict FAIL "override $2 not found"
      overrides+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")")
      shift 2
      ;;
    --timeout)
      [ $# -ge 2 ] || verdict FAIL "--timeout needs seconds"
      case "$2" in
        ''|*[!0-9]*) verdict FAIL "--timeout takes whole seconds, not $2" ;;
      esac
      limit=$2
      shift 2
      ;;
    *)
      verdict FAIL "unknown option $1 (options: --out DIR, --override FILE, --timeout SECONDS)"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout sed python3; do
  command -v "$tool" > /dev/null || verdict FAIL "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || verdict FAIL "FLOW_HOME is not set"

# older releases of Icarus cannot read the RTL's constant functions
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9][0-9]*\)\..*/\1/p' | head -1)
[ -n "$version" ] || verdict FAIL "cannot read the version of $(command -v iverilog)"
[ "$version" -ge 13 ] || verdict FAIL "Icarus 13 or later is needed, $(command -v iverilog) is $version"
kit_ram="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || verdict FAIL "$kit_ram not found"
for file in xcheck_tb.sv icg_model.v; do
  [ -f "$here/$file" ] || verdict FAIL "$here/$file not found"
done

mkdir -p "$out" || verdict FAIL "cannot make $out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/fakeram_256x64.v "$out"/files.txt

# RTL files as the design lists them
python3 - "$root" > "$out/files.txt" <<'EOF' || verdict FAIL "cannot read designs/murrelet_pa.json"
import glob
import json
import os
import sys

root = sys.argv[1]
with open(os.path.join(root, "designs", "murrelet_pa.json")) as handle:
    design = json.load(handle)
for pattern in design["files"]:
    matches = sorted(glob.glob(os.path.join(root, pattern)))
    if not matches:
        sys.exit(f"{pattern} matches nothing")
    for path in matches:
        print(path)
EOF

files=()
while read -r path; do
  files+=("$path")
done < "$out/files.txt"
[ ${#files[@]} -gt 0 ] || verdict FAIL "no RTL files listed"

for override in "${overrides[@]}"; do
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$override")" ]; then
      files[$index]=$override
      found=1
    fi
  done
  [ $found -eq 1 ] || verdict FAIL "override $(basename "$override") replaces no RTL file"
  echo "xcheck: $(basename "$override") taken from $override"
done

# ----------------------------------------------------------------------------
# SRAM model
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the old word, and Icarus cannot read its
# specify block, so a corrected copy is made for this run only.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    "$kit_ram" > "$out/fakeram_256x64.v" || verdict FAIL "cannot copy $kit_ram"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v" \
  || verdict FAIL "the SRAM model's write line was not found to correct"
if grep -q 'specify\|(wd_in) |' "$out/fakeram_256x64.v"; then
  verdict FAIL "the SRAM model still holds a specify block or an ORed write"
fi

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

start=$SECONDS
timeout "$limit" iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
  "$here/icg_model.v" "$out/fakeram_256x64.v" "${files[@]}" "$here/xcheck_tb.sv" \
  > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && verdict FAIL "compile timed out after $limit s"
[ $status -eq 0 ] || verdict FAIL "compile failed, see $out/compile.log"

# Icarus notes only the two forms below on this RTL; anything else is read as a fault.
while IFS= read -r line; do
  case "$line" in
    *"sorry: constant selects in always_* processes are not fully supported"*) ;;
    *"warning: System task (\$error) cannot be synthesized in an always_ff process.") ;;
    *) verdict FAIL "unexpected compiler line: $line" ;;
  esac
done < "$out/compile.log"

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

remaining=$((limit - (SECONDS - start)))
[ $remaining -gt 0 ] || verdict FAIL "no time left for the simulation"
timeout "$remaining" vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && verdict FAIL "simulation timed out after $limit s in all"
[ $status -eq 0 ] || verdict FAIL "simulation ended with status $status, see $out/sim.log"

passes=0
failure=""
while IFS= read -r line; do
  case "$line" in
    "xcheck: "*)
      echo "$line"
      ;;
    "XCHECK PASS: "*)
      passes=$((passes + 1))
      summary=${line#XCHECK PASS: }
      ;;
    "XCHECK FAIL: "*)
      [ -n "$failure" ] || failure=${line#XCHECK FAIL: }
      ;;
    *": \$finish called at "*) ;;
    *)
      [ -n "$failure" ] || failure="unexpected simulator line: $line"
      ;;
  esac
done < "$out/sim.log"

[ -z "$failure" ] || verdict FAIL "$failure"
[ $passes -eq 1 ] || verdict FAIL "no verdict from the testbench, see $out/sim.log"
verdict PASS "$summary, $((SECONDS - start)) s"
