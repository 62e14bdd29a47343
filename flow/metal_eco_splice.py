"""Splice the routing of a metal-only ECO into the patched DEF."""

import re
import sys
import time

ROUTING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
STATEMENT = re.compile(r"^\s*- (\S+)")
VIA_USE = re.compile(r"\)\s+([A-Za-z_]\S*)\s*;?$")


class Layout:
    """A DEF file with its NETS section split into statements."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            lines = handle.readlines()
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
        self.head = lines[:start]
        self.nets_line = lines[start]
        self.tail = lines[end:]
        self.nets = {}
        self.order = []
        name = None
        for line in lines[start + 1:end]:
            match = STATEMENT.match(line)
            if match and name is None:
                name = match.group(1)
                self.order.append(name)
                self.nets[name] = []
            self.nets[name].append(line)
            if line.rstrip().endswith(";"):
                name = None

    def section(self, keyword):
        lines = self.head + self.tail
        starts = [i for i, line in enumerate(lines) if line.startswith(keyword + " ")]
        if not starts:
            return []
        end = next(i for i in range(starts[0], len(lines)) if lines[i].startswith("END " + keyword))
        return lines[starts[0]:end + 1]

    def text(self):
        body = [line for name in self.order for line in self.nets[name]]
        return "".join(self.head + [self.nets_line] + body + self.tail)


def split_net(lines):
    """Return the connection lines and the routing lines of a net."""
    for index, line in enumerate(lines):
        if ROUTING.match(line):
            return lines[:index], lines[index:]
    return lines, []


def tokens(lines):
    """Return the words of statement lines, without the closing semicolon."""
    words = "".join(lines).split()
    return words[:-1] if words and words[-1] == ";" else words


def read_kit(path):
    kit = {}
    for line in open(path):
        match = re.match(r"set kit\(([\w,]+)\) (.*)$", line.strip())
        if match:
            kit[match.group(1)] = match.group(2).strip("{}").split()
    return kit


def tech_vias(lef_path):
    return set(re.findall(r"^VIA\s+(\S+)", open(lef_path).read(), re.MULTILINE))


def def_vias(layout):
    names = set()
    for line in layout.section("VIAS")[1:-1]:
        match = STATEMENT.match(line)
        if match:
            names.add(match.group(1))
    return names


def changed_nets(before, after):
    names = set(before.nets) | set(after.nets)
    return sorted(name for name in names if before.nets.get(name) != after.nets.get(name))


def fail(message):
    print(f"metal eco: FAIL {message}")
    sys.exit(1)


def main():
    kit_path, start_path, patched_path, held_path, scratch_path, touched_path, released_path, final_path = sys.argv[1:9]
    began = time.time()
    touched = [line.strip() for line in open(touched_path) if line.strip()]
    released = [line.strip() for line in open(released_path) if line.strip()]

    print(f"metal eco: reading {patched_path} and {scratch_path}")
    patched = Layout(patched_path)
    held = Layout(held_path)
    scratch = Layout(scratch_path)

    # Check that the router kept every held net and cell
    if held.head != scratch.head or held.tail != scratch.tail:
        fail("the router changed cells, pins or held wiring in the scratch layout")
    strays = [name for name in changed_nets(held, scratch) if name not in touched and name not in released]
    if strays:
        fail(f"the router changed {len(strays)} held nets, the first {strays[:5]}")
    print("metal eco: the scratch layout keeps every held net and cell")
    if released:
        print(f"metal eco: {len(released)} held nets released where the router could not close, the first {released[:5]}")

    # Drop the old wiring of each released net, which the scratch replaces
    for name in released:
        if name not in patched.nets or name not in scratch.nets:
            fail(f"released net {name} is missing from the patched or the scratch layout")
        patched.nets[name] = split_net(patched.nets[name])[0]
        last = patched.nets[name][-1].rstrip()
        if not last.endswith(";"):
            patched.nets[name][-1] = last + " ;\n"

    # Take the routing of each touched net
    known_vias = tech_vias(read_kit(kit_path)["tech_lef"][0]) | def_vias(patched)
    for name in touched + released:
        if name not in patched.nets or name not in scratch.nets:
            fail(f"touched net {name} is missing from the patched or the scratch layout")
        connections, routing = split_net(scratch.nets[name])
        if split_net(patched.nets[name])[1]:
            fail(f"touched net {name} still has wiring in the patched layout")
        if tokens(connections) != tokens(patched.nets[name]):
            fail(f"touched net {name} has other connections in the scratch layout")
        for line in routing:
            match = VIA_USE.search(line.rstrip())
            if match and match.group(1) not in known_vias:
                fail(f"touched net {name} uses via {match.group(1)}, which the patched layout does not define")
        if routing:
            last = patched.nets[name][-1].rstrip()
            patched.nets[name] = patched.nets[name][:-1] + [last[:-1].rstrip() + "\n"] + routing

    with open(final_path, "w") as handle:
        handle.write(patched.text())
    print(f"metal eco: wrote {final_path}")
    del patched, held, scratch

    # Compare the final layout with the start
    start = Layout(start_path)
    final = Layout(final_path)
    if start.section("COMPONENTS") != final.section("COMPONENTS"):
        fail("COMPONENTS differ from the start")
    print(f"metal eco: COMPONENTS identical ({len(start.section('COMPONENTS')) - 2} cells)")
    if start.head != final.head or start.tail != final.tail:
        fail("the layout differs from the start outside its NETS")
    created = [name for name in final.nets if name not in start.nets]
    removed = [name for name in start.nets if name not in final.nets]
    if removed:
        fail(f"nets {removed[:5]} are removed")
    count = int(start.nets_line.split()[1]) + len(created)
    if final.nets_line != f"NETS {count} ;\n":
        fail(f"the NETS count reads {final.nets_line.strip()}, not {count}")
    changed = changed_nets(start, final)
    strays = [name for name in changed if name not in touched and name not in released]
    if strays:
        fail(f"{len(strays)} untouched nets differ from the start, the first {strays[:5]}")

    # Count the rerouted nets
    rerouted = []
    unwired = []
    for name in changed:
        routing = split_net(final.nets[name])[1]
        old_routing = split_net(start.nets[name])[1] if name in start.nets else []
        if routing != old_routing:
            rerouted.append(name)
        if not routing:
            pins = "".join(split_net(final.nets[name])[0]).count("(")
            if pins > 1:
                fail(f"touched net {name} has {pins} pins and no wiring")
            unwired.append(name)
    untouched = len(final.nets) - len(touched) - len(released)
    print(f"metal eco: {len(rerouted)} nets rerouted, {len(touched)} touched, {len(created)} created"
          + (f", {len(released)} released" if released else ""))
    for name in unwired:
        print(f"metal eco: touched net {name} has a single pin and is left without wiring")
    print(f"metal eco: {untouched} other nets identical to the start")
    print(f"metal eco: splice took {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
