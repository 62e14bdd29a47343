#!/usr/bin/env python3
"""Withdrawn SRAM shape check"""

import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
EXPECTED = "fakeram_256x64"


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
        text = path.read_text(errors="replace")
        hits = [number for number, line in enumerate(text.splitlines(), 1) if WITHDRAWN in line]
        if hits:
            print(f"FAIL {name}: {WITHDRAWN} on lines {', '.join(map(str, hits[:10]))}")
            failed = True
        else:
            count = len(re.findall(rf"\b{EXPECTED}\b", text))
            print(f"ok   {name}: no {WITHDRAWN} ({count} mentions of {EXPECTED})")
    print("withdrawn shape check", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
