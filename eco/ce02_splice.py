"""Splice the scratch session's wiring of the changed nets into the patched DEF."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"ce02_splice: ERROR {message}")
    sys.exit(1)


def sections(lines, name):
    """Start and end line of a DEF section."""
    begin = next((k for k, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((k for k, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if begin is None or end is None:
        fail(f"no {name} section")
    return begin, end


def entries(lines, begin, end):
    """Net entries of a NETS section by name, as (first line, last line)."""
    found = {}
    k = begin + 1
    while k < end:
        if not lines[k].startswith("    - "):
            fail(f"unparsed line {k + 1}: {lines[k][:80]}")
        first = k
        while not lines[k].rstrip().endswith(";"):
            k += 1
        found[lines[first].split()[1]] = (first, k)
        k += 1
    return found


def split_entry(lines):
    """Connectivity and wiring lines of a net entry, without its closing ';'."""
    text = [line.rstrip("\n") for line in lines]
    text[-1] = re.sub(r"\s*;\s*$", "", text[-1])
    wiring_start = next((k for k, line in enumerate(text) if line.strip().startswith("+ ROUTED")), len(text))
    for line in text[wiring_start:]:
        if not line.strip().startswith(("+ ROUTED", "NEW ")):
            fail(f"unexpected wiring line: {line.strip()[:80]}")
    return text[:wiring_start], text[wiring_start:]


def vias(lines):
    begin, end = sections(lines, "VIAS")
    found = {}
    k = begin + 1
    while k < end:
        first = k
        while not lines[k].rstrip().endswith(";"):
            k += 1
        found[lines[first].split()[1]] = lines[first:k + 1]
        k += 1
    return found, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF of the patched top, changed nets unrouted or with their old wiring")
    parser.add_argument("scratch", help="DEF of the scratch session")
    parser.add_argument("nets", help="the netlist stage's list of changed nets")
    parser.add_argument("out", help="spliced DEF")
    parser.add_argument("--window", help="file for the box around the new wiring, x0,y0,x1,y1 in um")
    arguments = parser.parse_args()

    patched = open(arguments.patched).readlines()
    scratch = open(arguments.scratch).readlines()
    changes = json.load(open(arguments.nets))
    branches = json.load(open(arguments.scratch + ".branches.json"))

    patched_entries = entries(patched, *sections(patched, "NETS"))
    scratch_entries = entries(scratch, *sections(scratch, "NETS"))

    # Vias that the scratch session made are added to the patched DEF
    patched_vias, vias_end = vias(patched)
    scratch_vias, _ = vias(scratch)
    added_vias = []
    for name, definition in scratch_vias.items():
        if name not in patched_vias:
            added_vias += definition
        elif [line.strip() for line in definition] != [line.strip() for line in patched_vias[name]]:
            fail(f"via {name} differs between the two DEFs")

    replacements = {}
    points = []
    counts = {"new": 0, "rerouted": 0, "extended": 0}
    for kind in ("new", "rerouted", "extended"):
        names = changes[kind] if kind != "extended" else sorted(changes[kind])
        for name in names:
            source = branches[name] if kind == "extended" else name
            if name not in patched_entries or source not in scratch_entries:
                fail(f"net {name} is missing from a DEF")
            first, last = patched_entries[name]
            connectivity, wiring = split_entry(patched[first:last + 1])
            _, branch = split_entry(scratch[scratch_entries[source][0]:scratch_entries[source][1] + 1])
            if kind != "extended" and wiring:
                fail(f"net {name} ({kind}) still has wiring in the patched DEF")
            if kind == "extended" and not wiring:
                fail(f"extended net {name} has no wiring of its own")
            if not branch and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(connectivity))) > 1:
                fail(f"net {name} got no wiring in the scratch session")
            for line in branch:
                line = re.sub(r"RECT \([^)]*\)", "", line)
                points.extend(re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line))
            if wiring and branch:
                branch[0] = branch[0].replace("+ ROUTED", "NEW", 1)
            replacements[first] = (last, connectivity + wiring + branch)
            counts[kind] += 1

    with open(arguments.out, "w") as out:
        k = 0
        while k < len(patched):
            if k == vias_end and added_vias:
                out.writelines(added_vias)
            if k in replacements:
                last, text = replacements[k]
                text[-1] += " ;"
                out.write("\n".join(text) + "\n")
                k = last + 1
                continue
            line = patched[k]
            if k < vias_end and line.startswith("VIAS ") and added_vias:
                line = f"VIAS {int(line.split()[1]) + sum(1 for l in added_vias if l.lstrip().startswith('- '))} ;\n"
            out.write(line)
            k += 1
    if arguments.window:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(patched[:100]), re.M).group(1))
        xs = [int(x) for x, _ in points if x != "*"]
        ys = [int(y) for _, y in points if y != "*"]
        margin = 3 * units
        box = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
        with open(arguments.window, "w") as handle:
            handle.write(",".join(f"{value / units:.3f}" for value in box) + "\n")
    print(f"ce02_splice: {counts['new']} new, {counts['rerouted']} routed again and {counts['extended']} extended nets "
          f"spliced, {len(scratch_vias) - len(set(scratch_vias) & set(patched_vias))} vias added, DEF {arguments.out}")


if __name__ == "__main__":
    main()
