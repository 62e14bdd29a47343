#!/usr/bin/env python3
"""Metal-only ECO estimate report"""

import os
import sys

PAIRS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CHECK = {"SS": "setup", "FF": "hold"}
LISTED = 10


class BadInput(Exception):
    pass


def read_session(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.tsv")
    if not os.path.exists(path):
        raise BadInput(f"missing session report {path}")
    session = {"path": path, "worst": {}, "ends": {}, "limits": [], "touched": {}, "done": False}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "session" and len(fields) == 5:
                    if fields[1:3] != [mode, corner]:
                        raise BadInput(f"{path} holds {fields[1]} at {fields[2]}, not {mode} at {corner}")
                    session["def"] = fields[3]
                elif kind == "worst" and len(fields) == 3:
                    session["worst"][fields[1]] = float(fields[2])
                elif kind == "endpoint" and len(fields) == 5:
                    # An endpoint comes once for each path group, so keep its worst.
                    slack = float(fields[3])
                    if fields[2] not in session["ends"] or slack < session["ends"][fields[2]][0]:
                        session["ends"][fields[2]] = (slack, fields[4])
                elif kind in ("slew", "capacitance") and len(fields) == 5:
                    session["limits"].append((kind, fields[1], fields[2], float(fields[3]), float(fields[4])))
                elif kind == "touched" and len(fields) == 3 + int(fields[2]):
                    session["touched"][fields[1]] = fields[3:]
                elif kind == "done" and len(fields) == 2:
                    session["done"] = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise BadInput(f"{path}:{number}: unread line: {line.rstrip()}")
    if not session["done"]:
        raise BadInput(f"{path} ends before the session did")
    if "def" not in session or CHECK[corner] not in session["worst"]:
        raise BadInput(f"{path} lacks the session line or the worst {CHECK[corner]} slack")
    return session


def read_lines(path):
    if not os.path.exists(path):
        raise BadInput(f"missing {path}")
    with open(path) as text:
        return text.read().splitlines()


def read_patch_report(path):
    """Changed endpoint pins and the spares that hold new registers"""
    lines = read_lines(path)
    sections = {"Changed endpoints (cell, pin)": [], "New registers": []}
    current = None
    for number, line in enumerate(lines, 1):
        if line in sections:
            current = sections[line]
            continue
        if not line.strip():
            current = None
            continue
        if current is None:
            continue
        words = line.split()
        if current is sections["Changed endpoints (cell, pin)"] and len(words) == 2:
            current.append(words[0].lstrip("\\") + "/" + words[1])
        elif current is sections["New registers"] and len(words) == 3 and words[1] == "->":
            current.append(words[2])
        else:
            raise BadInput(f"{path}:{number}: unread line: {line}")
    for title, found in sections.items():
        if not found:
            raise BadInput(f"{path} has no section '{title}'")
    return sections["Changed endpoints (cell, pin)"], sections["New registers"]


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def slack_of(session, pin):
    found = session["ends"].get(pin)
    return None if found is None else found[0]


def table(rows, heads):
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    lines = ["  " + "  ".join(str(head).ljust(width) for head, width in zip(heads, widths)).rstrip()]
    lines.append("  " + "  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    if len(sys.argv) != 5:
        print("usage: metal_eco_estimate.py BASE_DIR CHANGE_DIR TOUCHED_NETS PATCH_REPORT|''", file=sys.stderr)
        return 2
    base_dir, change_dir, touched_path, patch_path = sys.argv[1:]
    base = {pair: read_session(base_dir, *pair) for pair in PAIRS}
    change = {pair: read_session(change_dir, *pair) for pair in PAIRS}
    touched = [name for name in read_lines(touched_path) if name.strip()]
    if not touched:
        raise BadInput(f"{touched_path} names no net")
    if patch_path:
        changed_ends, new_registers = read_patch_report(patch_path)
    else:
        changed_ends, new_registers = [], []
    out = ["Metal-only ECO timing estimate", ""]
    out.append(f"base:   {base[PAIRS[0]]['def']}")
    out.append(f"change: {change[PAIRS[0]]['def']}")
    out.append(f"touched nets: {len(touched)}, changed endpoints: {len(changed_ends)}, new registers: {len(new_registers)}")
    if not patch_path:
        out.append("no patch report given, so only the touched nets mark the change")
    misses = []

    # Worst slack of each mode and corner
    rows = []
    for pair in PAIRS:
        mode, corner = pair
        check = CHECK[corner]
        after = change[pair]["worst"][check]
        before = base[pair]["worst"][check]
        worst_pin = min(change[pair]["ends"], key=lambda pin: change[pair]["ends"][pin][0])
        start = change[pair]["ends"][worst_pin][1]
        negative = [slack for slack, _ in change[pair]["ends"].values() if slack < 0]
        rows.append((mode, corner, check, ps(before), ps(after), ps(after - before), len(negative),
                     f"{sum(negative):.1f}", f"{start} to {worst_pin}"))
        if after < 0:
            misses.append(f"{check} {after:+.1f} ps in {mode} mode at {corner}")
    out += ["", "Worst slack (ps)"]
    out += table(rows, ("mode", "corner", "check", "base", "change", "delta", "misses", "total", "worst path after the change"))

    # Changed endpoints and the new registers' own endpoints
    rows = []
    spares = set(new_registers)
    for pair in PAIRS:
        mode, corner = pair
        session = change[pair]
        pins = [pin for pin in changed_ends]
        pins += sorted(pin for pin in session["ends"] if pin.rsplit("/", 1)[0] in spares)
        for pin in changed_ends:
            if pin not in session["ends"]:
                raise BadInput(f"changed endpoint {pin} is not timed in {mode} mode at {corner}")
        for pin in pins:
            before = slack_of(base[pair], pin)
            after = slack_of(session, pin)
            delta = "-" if before is None else ps(after - before)
            rows.append((pin, mode, corner, CHECK[corner], ps(before), ps(after), delta, session["ends"][pin][1]))
    if rows:
        out += ["", "Changed endpoints and new registers (ps; '-' where the base times no path)"]
        out += table(rows, ("endpoint", "mode", "corner", "check", "base", "change", "delta", "startpoint after"))

    # Endpoints behind the touched nets
    out += ["", f"Endpoints behind the touched nets (the {LISTED} worst after the change, and every miss)"]
    for pair in PAIRS:
        mode, corner = pair
        session = change[pair]
        missing = [name for name in touched if name not in session["touched"]]
        if missing:
            raise BadInput(f"{session['path']} lacks the touched net {missing[0]}")
        behind = {pin for name in touched for pin in session["touched"][name]}
        timed = [pin for pin in behind if pin in session["ends"]]
        worse = [pin for pin in timed if slack_of(base[pair], pin) is not None
                 and slack_of(session, pin) < slack_of(base[pair], pin) - 1.0]
        new_paths = [pin for pin in timed if slack_of(base[pair], pin) is None]
        out.append(f"  {mode} {corner} {CHECK[corner]}: {len(behind)} endpoints, {len(timed)} timed, "
                   f"{len(worse)} worse by over 1 ps, {len(new_paths)} with no path in the base")
        ranked = sorted(timed, key=lambda pin: slack_of(session, pin))
        listed = [pin for pin in ranked if slack_of(session, pin) < 0]
        listed += [pin for pin in ranked[:LISTED] if pin not in listed]
        rows = []
        for pin in listed:
            before = slack_of(base[pair], pin)
            after = slack_of(session, pin)
            rows.append((pin, ps(before), ps(after), "-" if before is None else ps(after - before), session["ends"][pin][1]))
        if rows:
            out += ["  " + line for line in table(rows, ("endpoint", "base", "change", "delta", "startpoint after"))]

    # Slew and capacitance over the limit
    out += ["", "Slew and capacitance over the limit (ps, fF)"]
    touched_set = set(touched)
    for pair in PAIRS:
        mode, corner = pair
        if corner == "FF":
            continue
        session = change[pair]
        found = session["limits"]
        base_count = len(base[pair]["limits"])
        on_touched = [item for item in found if item[2] in touched_set]
        out.append(f"  {mode} {corner}: {len(found)} pins over (base {base_count}), {len(on_touched)} on touched nets")
        for kind, pin, net, limit, value in sorted(found, key=lambda item: item[3] - item[4]):
            mark = "touched" if net in touched_set else "untouched"
            out.append(f"    {kind} {pin} on {net} ({mark}): {value:.1f} over {limit:.1f}")
        if found:
            misses.append(f"{len(found)} slew or capacitance violations in {mode} mode at {corner}")

    out.append("")
    if misses:
        out.append("verdict: MISS, the change fails the estimate: " + "; ".join(misses))
    else:
        out.append("verdict: MEETS, the change passes the estimate; the sign-off run decides")
    print("\n".join(out))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BadInput as fault:
        print(f"estimate: FAIL {fault}")
        sys.exit(2)
    except Exception as fault:
        # Exit 1 means a miss, so a crash takes the status of a bad input.
        print(f"estimate: FAIL the report stopped on {type(fault).__name__}: {fault}")
        sys.exit(2)
