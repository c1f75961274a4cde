#!/usr/bin/env python3
# ============================================================================
# manifest.py : file list of the hand-off views
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

NAME = "views_manifest"


def arguments():
    parser = argparse.ArgumentParser(description="Write manifest.txt of a views folder.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True, help="build folder that the views come from")
    parser.add_argument("--entry", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"))
    return parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    options = arguments()
    views = Path(options.views)
    sources = dict(options.entry)

    present = {path.name for path in views.iterdir() if path.is_file() and path.name != "manifest.txt"}
    unlisted = sorted(present - set(sources))
    missing = sorted(set(sources) - present)
    if unlisted or missing:
        print(f"{NAME}: ERROR files without a source {unlisted}, sources without a file {missing}")
        sys.exit(1)

    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"{NAME}: ERROR cannot read the checkout's commit: {error}")
        sys.exit(1)

    rows = [(name, str((views / name).stat().st_size), sha256(views / name), sources[name])
            for name in sorted(sources)]
    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256", "")]) for column in range(3)]

    lines = [
        "murrelet-pa hand-off views, written by scripts/views/manifest.py",
        "",
        f"commit   {commit}{' with local changes' if changed else ''}",
        f"build    {Path(options.build).resolve()}",
        "",
        f"{'file':{widths[0]}}  {'bytes':>{widths[1]}}  {'sha256':{widths[2]}}  source",
    ]
    for name, size, digest, source in rows:
        lines.append(f"{name:{widths[0]}}  {size:>{widths[1]}}  {digest:{widths[2]}}  {source}")
    (views / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"{NAME}: {len(rows)} files listed in {views / 'manifest.txt'}")


main()
