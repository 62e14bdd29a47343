#!/usr/bin/env python3
"""Withdrawn SRAM shape check"""

import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
EXPECTED = "fakeram_256x64"


def gds_cell_names(path):
    # Read the cell names through KLayout, so that a layout that does not
    # read fails instead of passing as text.
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    names = [cell.name for cell in layout.each_cell()]
    if not names:
        raise ValueError("no cells")
    return "\n".join(names)


def read_text(path):
    if path.suffix == ".gds":
        return gds_cell_names(path)
    return path.read_text(errors="replace")


def main(paths):
    if not paths:
        print("check_withdrawn_shape: no file given")
        return 1
    failed = False
    for name in paths:
        path = Path(name)
        # Refuse a missing or empty file, so that a skipped stage cannot pass.
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL {name}: missing or empty")
            failed = True
            continue
        try:
            text = read_text(path)
        except Exception as error:
            print(f"FAIL {name}: could not be read ({error})")
            failed = True
            continue
        hits = [number for number, line in enumerate(text.splitlines(), 1) if WITHDRAWN in line]
        if hits:
            where = "cell names" if path.suffix == ".gds" else "lines"
            print(f"FAIL {name}: {WITHDRAWN} in {where} {', '.join(map(str, hits[:10]))}")
            failed = True
        else:
            count = len(re.findall(rf"\b{EXPECTED}\b", text))
            kind = "cell names" if path.suffix == ".gds" else "text"
            print(f"ok   {name}: no {WITHDRAWN} in its {kind} ({count} mentions of {EXPECTED})")
    print("withdrawn shape check", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
