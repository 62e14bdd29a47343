#!/usr/bin/env python3
"""Documents build without warnings."""

import io
import sys

import docutils.core
import docutils.utils


def check(path):
    stream = io.StringIO()
    with open(path, encoding="utf-8") as source:
        text = source.read()
    # Report every message of level warning and above, and never halt early.
    settings = {"report_level": docutils.utils.Reporter.WARNING_LEVEL, "halt_level": 5,
                "warning_stream": stream, "file_insertion_enabled": False, "raw_enabled": False}
    docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main(paths):
    if not paths:
        print("FAIL rst: no documents given")
        return 1
    failed = 0
    for path in paths:
        messages = check(path)
        if messages:
            failed += 1
            print(f"FAIL {path}")
            for message in messages:
                print(f"  {message}")
        else:
            print(f"ok   {path}")
    print(f"rst: {len(paths)} documents, {failed} with warnings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
