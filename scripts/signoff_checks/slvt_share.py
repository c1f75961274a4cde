#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells at each level
# ============================================================================

# Run as: openroad -python -exit scripts/signoff_checks/slvt_share.py FINAL.odb [FINAL.odb ...]
#
# Each database is one level. Its cells are its standard-cell instances
# without the physical-only ones (fill and decap, taps and end caps), so
# macros and the tiles at the top are not counted there. A cell is SLVT
# when its master's name ends in _ASAP7_75t_SL.

import signal
import sys
from pathlib import Path

import odb

NAME = "slvt_share"
LIMIT_PCT = 25.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
TIME_LIMIT_S = 600


def stop(message):
    print(f"{NAME}: ERROR {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


signal.signal(signal.SIGALRM, lambda number, frame: stop(f"no result within {TIME_LIMIT_S} s"))
signal.alarm(TIME_LIMIT_S)

if len(sys.argv) < 2:
    stop("usage: openroad -python -exit slvt_share.py FINAL.odb [FINAL.odb ...]")

failed = False
for name in sys.argv[1:]:
    path = Path(name)
    if not path.is_file():
        stop(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        stop(f"cannot read {path}")
    block = db.getChip().getBlock()

    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES:
            continue
        cells += 1
        slvt += master.getName().endswith(SLVT_SUFFIX)
    if cells == 0:
        stop(f"{path} holds no standard cells")

    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    failed |= share > LIMIT_PCT
    print(f"{NAME}: {block.getName():12} {slvt:7} SLVT of {cells:7} cells = {share:5.2f}%, "
          f"limit {LIMIT_PCT:.0f}%  {verdict}")
    odb.dbDatabase.destroy(db)

print(f"{NAME}: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
