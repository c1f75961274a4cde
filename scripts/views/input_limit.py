#!/usr/bin/env python3
"""Give every data input of a written Liberty view a max_transition.

The timing model writer gives a block's inputs no transition limit, and its
setup and hold values are scalars taken at one input transition. The limit
written here is the transition at which the slow view was written, so that
the top's repair and sign-off hold each data input of the block to it and
the view is never read past the point where it was taken. Clock pins
(clock : true) keep no limit, nor do the inputs named with --exempt (a
glob on the pin or bus name), which keep only the cells' own limit. The
file is rewritten in place; a file that already holds a max_transition,
or has no data input, is refused.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INPUT = re.compile(r"^(\s*)direction : input;\s*$")
GROUP = re.compile(r'^\s*(?:pin|bus)\("([^"]+)"\)\s*\{\s*$')
CLOCK = re.compile(r"^\s*clock : true;\s*$")


def limit_inputs(text, limit, exempt=()):
    """Return the text with the limit after each data input's direction, the count and the exempt count."""
    if "max_transition" in text:
        raise ValueError("already holds a max_transition")
    lines = text.splitlines(keepends=True)
    out = []
    count = 0
    skipped = 0
    group = None
    for index, line in enumerate(lines):
        out.append(line)
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            continue
        match = INPUT.match(line)
        if not match:
            continue
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if CLOCK.match(following):
            continue
        if group is None:
            raise ValueError(f"input direction outside a pin or bus group at line {index + 1}")
        if any(fnmatch.fnmatchcase(group, pattern) for pattern in exempt):
            skipped += 1
            continue
        out.append(f"{match.group(1)}max_transition : {limit:g};\n")
        count += 1
    if count == 0:
        raise ValueError("no data input found")
    if exempt and skipped == 0:
        raise ValueError(f"no input matches {', '.join(exempt)}")
    return "".join(out), count, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, required=True, help="max_transition in the library's time unit")
    parser.add_argument("--exempt", action="append", default=[], metavar="GLOB",
                        help="pin or bus names that keep no limit of their own")
    parser.add_argument("liberty", nargs="+", type=Path)
    options = parser.parse_args()
    if options.limit <= 0:
        parser.error("--limit must be positive")
    for path in options.liberty:
        try:
            text, count, skipped = limit_inputs(path.read_text(), options.limit, options.exempt)
        except (OSError, ValueError) as error:
            print(f"input_limit: {path}: {error}", file=sys.stderr)
            return 1
        path.write_text(text)
        print(f"input_limit: {path}: max_transition {options.limit:g} on {count} input groups, "
              f"{skipped} exempt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
