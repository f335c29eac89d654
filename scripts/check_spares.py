"""Spare cell check of a routed level: groups, spread, tie-offs, chains, clocks and places since placement.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash scripts/check_spares.py \
        --odb build/slice/6_final.odb --placed build/slice/3_place.odb \
        --settings flow/slice_floorplan.tcl --mix flow/spare_mix.tcl \
        --chains build/slice/scan_chains.txt --figures F --boxes B

Every spare is named PREFIX g<group>_<role><index> (flow/spares.tcl). The
check fails unless:
- every group holds the mix of flow/spare_mix.tcl, each cell of its master,
  with its own tie cells;
- no point of a standard-cell row (sampled every spare_sample um, outside the
  macros with their halos and the hard placement blockages, as
  scripts/spare_targets.py samples them) lies farther than spare_bound um
  from the centre of a complete group, and every fence holds the centre of
  one;
- every spare input is driven by a tie of its group, high for the pins in
  spare_high_pins and low for the others, on a net that only spare inputs of
  that group read; every spare output is open;
- no spare is on a scan chain or a clock net, and no spare flop is a scan
  flop;
- every spare has the master, place and orientation it had in the placed
  database, and is fixed (FIRM), and none was added or removed since;
- the spare cells, ties aside, are between --min-pct and --max-pct of the
  level's other standard cells (taps, fill and scan ties aside).
--boxes writes the map for flow/picture.py: macros, cells, each group as a
4 um square, and the point farthest from any group.

A level on which a metal-only change has used spares is checked with
--used FILE, which lists them one instance name a line, or is the change's
JSON with a "spares" list. Each listed spare must be a gate or flop of an
existing group (a tie is never used), with every input on a logic net (not
floating and not driven by a spare tie) and an output that drives a load.
The one exception is a flop's asynchronous set or reset, which may stay on
a tie-high to hold it inactive.
The tie, open-output and clock-net rules leave the listed spares out, and
every other rule still holds for them: a used spare keeps its group, master,
place and orientation, and stays off the chains. A spare that is connected
but not listed still fails the tie rules.

Used spares are counted apart (figure spare_used). The spare count and the
share give the unused ones, against the other standard cells with the used
spares among them, since those are now logic of the design. A partly used
group still counts as complete for the spread and fence rules as long as it
holds one unused gate or flop. A metal-only change can neither move nor
add a group, so the rule asks only that no part of the rows be left without
spares. A group whose every gate and flop is used drops out, and the bound
must then hold for the groups that remain. How far the change has thinned each
role is printed apart, as the distance from the farthest row point to a
complete group with an unused cell of that role (figures
spare_max_distance_ROLE_um), for the next change to plan with. Those
distances are not held to the bound.
"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import CheckError, load_block, microns, number, read_settings, split_tcl_list  # noqa: E402
from spare_targets import row_points  # noqa: E402

REPORTED = 5
KIT_SUFFIX = "_ASAP7_75t_"
SCAN_FLOP = re.compile(r"^SDF")
TIES = {"tielo": "TIELOx1", "tiehi": "TIEHIx1"}
MARK_UM = 4.0


def read_mix(path):
    settings = read_settings(path)
    for key in ("spare_mix", "spare_gate_vt", "spare_flop_vt", "spare_prefix", "spare_high_pins"):
        if key not in settings:
            raise CheckError(f"{path}: no {key}")
    mix = []
    for entry in split_tcl_list(settings["spare_mix"], f"{path}: spare_mix"):
        words = split_tcl_list(entry, f"{path}: spare_mix entry")
        if len(words) != 3 or not words[2].isdigit():
            raise CheckError(f"{path}: unparsed spare_mix entry '{entry}'")
        role, function, count = words
        vt = settings["spare_flop_vt"] if re.match(r"^(DFF|SDF)", function) else settings["spare_gate_vt"]
        mix.append((role, f"{function}{KIT_SUFFIX}{vt}", int(count)))
    if not mix:
        raise CheckError(f"{path}: spare_mix is empty")
    ties = {kind: f"{cell}{KIT_SUFFIX}{settings['spare_gate_vt']}" for kind, cell in TIES.items()}
    high_pins = set(split_tcl_list(settings["spare_high_pins"], f"{path}: spare_high_pins"))
    return mix, ties, settings["spare_prefix"], high_pins


def limited(failures, lines, what):
    if lines:
        failures.append(f"{what}: {len(lines)}, for example: " + "; ".join(lines[:REPORTED]))


def spare_pattern(prefix, mix):
    roles = sorted([role for role, _, _ in mix] + list(TIES), key=len, reverse=True)
    return re.compile(r"^" + re.escape(prefix) + r"g(\d+)_(" + "|".join(map(re.escape, roles)) + r")(\d+)$")


def parse_spares(block, prefix, mix):
    """{group: {role_index: inst}}, and the names that do not parse."""
    pattern = spare_pattern(prefix, mix)
    groups = {}
    unparsed = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            unparsed.append(name)
            continue
        groups.setdefault(int(match.group(1)), {})[(match.group(2), int(match.group(3)))] = inst
    return groups, unparsed


def signal_pins(inst, direction):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("SIGNAL", "CLOCK") and mterm.getIoType() == direction:
            yield iterm


def check_groups(groups, mix, ties, failures):
    """The groups that hold the whole mix, with their ties."""
    complete = []
    problems = []
    for group in sorted(groups):
        cells = groups[group]
        ok = True
        for role, master, count in mix:
            for index in range(count):
                inst = cells.get((role, index))
                if inst is None:
                    problems.append(f"group {group} has no {role}{index}")
                    ok = False
                elif inst.getMaster().getName() != master:
                    problems.append(f"group {group} {role}{index} is {inst.getMaster().getName()}, not {master}")
                    ok = False
            extra = [index for (name, index) in cells if name == role and index >= count]
            if extra:
                problems.append(f"group {group} has {len(extra)} {role} cells beyond the mix")
        for kind, master in ties.items():
            for (name, index), inst in cells.items():
                if name == kind and inst.getMaster().getName() != master:
                    problems.append(f"group {group} {kind}{index} is {inst.getMaster().getName()}, not {master}")
                    ok = False
        if not any(name == "tielo" for name, _ in cells):
            problems.append(f"group {group} has no low tie")
            ok = False
        if ok:
            complete.append(group)
    limited(failures, problems, "incomplete groups")
    return complete


def check_ties(block, groups, prefix, high_pins, failures, used=frozenset()):
    floating = []
    wrong = []
    loaded = []
    for group in sorted(groups):
        own = f"{prefix}g{group}_"
        for (role, index), inst in sorted(groups[group].items()):
            name = inst.getName()
            if name in used:
                continue
            for iterm in signal_pins(inst, "OUTPUT"):
                net = iterm.getNet()
                if net is None:
                    continue
                others = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
                          if other.getInst().getName() != name]
                ports = [bterm.getName() for bterm in net.getBTerms()]
                if role in TIES:
                    others = [other for other in others if not other.startswith(own)]
                    if others or ports:
                        loaded.append(f"tie {name} drives {', '.join((others + ports)[:3])}")
                elif others or ports:
                    loaded.append(f"{name}/{iterm.getMTerm().getName()} drives {', '.join((others + ports)[:3])}")
            if role in TIES:
                continue
            for iterm in signal_pins(inst, "INPUT"):
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if net is None:
                    floating.append(f"{name}/{pin}")
                    continue
                drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                want = "tiehi" if pin in high_pins else "tielo"
                if (len(drivers) != 1 or net.getBTerms() or net.getSigType() == "CLOCK"
                        or not drivers[0].getInst().getName().startswith(own + want)):
                    source = ", ".join(driver.getInst().getName() for driver in drivers) or "nothing"
                    wrong.append(f"{name}/{pin} is on {net.getName()} ({net.getSigType()}), driven by {source}, "
                                 f"not by a {want} of group {group}")
    limited(failures, floating, "floating spare inputs")
    limited(failures, wrong, "spare inputs not tied by their group")
    limited(failures, loaded, "spare outputs that are not open")


# Spares used by a metal-only change

def read_used(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: list of used spares not found")
    with open(path) as handle:
        text = handle.read()
    if text.lstrip().startswith(("{", "[")):
        try:
            data = json.loads(text)
        except ValueError as error:
            raise CheckError(f"{path}: unparsed JSON ({error})")
        if isinstance(data, dict):
            data = data.get("spares")
        if not isinstance(data, list) or not all(isinstance(name, str) for name in data):
            raise CheckError(f"{path}: no list of instance names, nor one under 'spares'")
        names = [name.strip() for name in data]
    else:
        names = []
        for number_, line in enumerate(text.splitlines(), 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if len(stripped.split()) != 1:
                raise CheckError(f"{path}:{number_}: unparsed line")
            names.append(stripped)
    if not names:
        raise CheckError(f"{path}: names no spare")
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise CheckError(f"{path}: {', '.join(twice)} listed twice")
    return names


def find_used(names, block, groups, prefix, mix, path, failures):
    """{name: inst} of the listed spares that exist; the others fail."""
    pattern = spare_pattern(prefix, mix)
    used = {}
    problems = []
    for name in names:
        match = pattern.match(name)
        if not match:
            known = "a cell of the design" if block.findInst(name) else "no instance of the design"
            problems.append(f"{name} is not a spare ({known})")
            continue
        group, role, index = int(match.group(1)), match.group(2), int(match.group(3))
        if group not in groups:
            problems.append(f"{name}: group {group} does not exist")
        elif (role, index) not in groups[group]:
            problems.append(f"{name}: group {group} has no {role}{index}")
        elif role in TIES:
            problems.append(f"{name} is a tie, which no change uses")
        else:
            used[name] = groups[group][(role, index)]
    limited(failures, problems, f"entries of {path} that are no usable spare")
    return used


# An asynchronous set or reset that a used flop does not need may stay on
# its group's tie-high, which holds it inactive
ASYNC_CONTROLS = {"SETN", "RESETN"}


def check_used(used, prefix, failures):
    tie = re.compile(r"^" + re.escape(prefix) + r"g\d+_(" + "|".join(TIES) + r")\d+$")
    tied = []
    unconnected = []
    for name, inst in sorted(used.items()):
        for iterm in signal_pins(inst, "INPUT"):
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None:
                unconnected.append(f"{name}/{pin} is floating")
                continue
            drivers = [other.getInst().getName() for other in net.getITerms() if other.isOutputSignal()]
            ties = [driver for driver in drivers if tie.match(driver)]
            if ties and pin in ASYNC_CONTROLS and all(tie.match(driver).group(1) == "tiehi" for driver in ties):
                continue
            if ties:
                tied.append(f"{name}/{pin} is still tied, on {net.getName()} from {ties[0]}")
            elif not drivers and not net.getBTerms():
                unconnected.append(f"{name}/{pin} is on {net.getName()}, which nothing drives")
        loads = 0
        for iterm in signal_pins(inst, "OUTPUT"):
            net = iterm.getNet()
            if net is None:
                continue
            loads += len(net.getBTerms()) + sum(1 for other in net.getITerms()
                                                if other.isInputSignal() and other.getInst().getName() != name)
        if not loads:
            unconnected.append(f"{name} drives no load")
    limited(failures, tied, "used spares still tied")
    limited(failures, unconnected, "used spares not connected")


def role_distances(groups, complete, used, mix, points):
    """Farthest row point from a complete group with an unused cell, for each role that the change used."""
    distances = {}
    for role, _, _ in mix:
        if not any(inst.getName() in used for cells in groups.values()
                   for (name, _), inst in cells.items() if name == role):
            continue
        holding = [group for group in complete if any(name == role and inst.getName() not in used
                                                       for (name, _), inst in groups[group].items())]
        centres = group_centres(groups, holding)
        if not centres:
            distances[role] = None
            continue
        distances[role] = max(min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) for x, y in points)
    return distances


def read_chain_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: chain file not found")
    names = []
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if words[0] == "chain":
                if len(words) != 5:
                    raise CheckError(f"{path}:{number_}: unparsed line")
                continue
            if len(words) != 1:
                raise CheckError(f"{path}:{number_}: unparsed line")
            names.append(words[0].replace("\\", ""))
    if not names:
        raise CheckError(f"{path}: no flops on any chain")
    return names


def check_chains(groups, prefix, chain_path, failures):
    names = read_chain_names(chain_path)
    on_chain = [name for name in names if name.startswith(prefix)]
    limited(failures, [f"{name} is on a scan chain" for name in on_chain], "spares on scan chains")
    scan = [inst.getName() for cells in groups.values() for inst in cells.values()
            if SCAN_FLOP.match(inst.getMaster().getName())]
    limited(failures, [f"{name} is a scan flop" for name in scan], "spare scan flops")
    return len(names)


def place_of(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())


def check_since_placement(block, placed_path, prefix, failures):
    _, placed = load_block(placed_path)
    before = {inst.getName(): place_of(inst) for inst in placed.getInsts() if inst.getName().startswith(prefix)}
    if not before:
        raise CheckError(f"{placed_path}: no spare cells in the placed database")
    after = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(prefix)}
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = []
    loose = []
    for name in sorted(set(before) & set(after)):
        inst = after[name]
        now = place_of(inst)
        if now != before[name]:
            master, location, orient = before[name]
            changed.append(f"{name} was {master} at {location} {orient}, is {now[0]} at {now[1]} {now[2]}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(f"{name} is {inst.getPlacementStatus()}")
    limited(failures, [f"{name} was removed" for name in removed], "spares removed since placement")
    limited(failures, [f"{name} was added" for name in added], "spares added since placement")
    limited(failures, changed, "spares changed since placement")
    limited(failures, loose, "spares not fixed")
    return len(before)


def group_centres(groups, complete):
    centres = {}
    for group in complete:
        boxes = [inst.getBBox() for inst in groups[group].values()]
        x0 = min(box.xMin() for box in boxes)
        y0 = min(box.yMin() for box in boxes)
        x1 = max(box.xMax() for box in boxes)
        y1 = max(box.yMax() for box in boxes)
        centres[group] = ((x0 + x1) // 2, (y0 + y1) // 2)
    return centres


def count_cells(block, prefix):
    others = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore() or inst.getName().startswith((prefix, "scan_tie_")):
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(
                ("TAPCELL", "FILLER", "DECAP")):
            continue
        others += 1
    return others


def write_boxes(path, block, groups, centres, farthest):
    unit = block.getDbUnitsPerMicron()
    half = round(MARK_UM * unit / 2)
    die = block.getDieArea()
    lines = [f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}"]
    spare_names = {inst.getName() for cells in groups.values() for inst in cells.values()}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            lines.append(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
        elif inst.isPlaced() and master.getType() == "CORE" and inst.getName() not in spare_names:
            lines.append(f"cell {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    for x, y in centres.values():
        lines.append(f"unit3 {x - half} {y - half} {x + half} {y + half}")
    if farthest is not None:
        x, y = farthest
        lines.append(f"unit0 {x - half} {y - half} {x + half} {y + half}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(arguments):
    failures = []
    figures = []
    mix, ties, prefix, high_pins = read_mix(arguments.mix)
    settings = read_settings(arguments.settings)
    for key in ("spare_bound", "spare_sample", "macro_halo_x", "macro_halo_y"):
        if key not in settings:
            raise CheckError(f"{arguments.settings}: no {key}")
    bound = number(settings, "spare_bound", arguments.settings)
    sample = number(settings, "spare_sample", arguments.settings)
    halo_x = number(settings, "macro_halo_x", arguments.settings)
    halo_y = number(settings, "macro_halo_y", arguments.settings)

    _, block = load_block(arguments.odb)
    groups, unparsed = parse_spares(block, prefix, mix)
    if not groups:
        raise CheckError(f"{arguments.odb}: no spare cells named {prefix}*")
    limited(failures, unparsed, "unparsed spare names")

    used = {}
    if arguments.used:
        names = read_used(arguments.used)
        used = find_used(names, block, groups, prefix, mix, arguments.used, failures)
        check_used(used, prefix, failures)

    complete = check_groups(groups, mix, ties, failures)
    check_ties(block, groups, prefix, high_pins, failures, used)
    chained = check_chains(groups, prefix, arguments.chains, failures)
    since = check_since_placement(block, arguments.placed, prefix, failures)

    # Spread, over the groups that still hold an unused gate or flop
    serving = [group for group in complete if any(role not in TIES and inst.getName() not in used
                                                  for (role, _), inst in groups[group].items())]
    used_up = sorted(set(complete) - set(serving))
    if used_up:
        print(f"spares: groups with every cell used, left out of the spread: {', '.join(map(str, used_up))}")
    centres = group_centres(groups, serving)
    points = row_points(block, sample, halo_x, halo_y)
    farthest = None
    largest = 0.0
    if centres:
        for x, y in points:
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
            if distance > largest:
                largest, farthest = distance, (x, y)
    else:
        failures.append("no complete group")
    largest_um = microns(block, largest)
    if largest_um > bound:
        failures.append(f"the row point at ({microns(block, farthest[0]):.1f}, {microns(block, farthest[1]):.1f}) um "
                        f"lies {largest_um:.1f} um from the nearest complete group, over the bound of {bound} um")

    # Every fence holds a complete group
    empty = []
    for region in block.getRegions():
        boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()]
        if not any(x0 <= x < x1 and y0 <= y < y1 for x, y in centres.values() for x0, y0, x1, y1 in boxes):
            empty.append(region.getName())
    limited(failures, [f"fence {name} holds no complete group" for name in empty], "fences without spares")

    # Amount and mix
    counts = {}
    spare_cells = 0
    tie_cells = 0
    for cells in groups.values():
        for (role, _), inst in cells.items():
            if role in TIES:
                tie_cells += 1
                continue
            if inst.getName() in used:
                continue
            spare_cells += 1
            name = inst.getMaster().getName()
            counts[name] = counts.get(name, 0) + 1
    others = count_cells(block, prefix) + len(used)
    share = 100.0 * spare_cells / others if others else 0.0
    if not arguments.min_pct <= share <= arguments.max_pct:
        failures.append(f"spare cells are {share:.2f}% of the other {others} standard cells, "
                        f"outside {arguments.min_pct}% to {arguments.max_pct}%")

    print(f"spares: {block.getName()}: {len(groups)} groups ({len(complete)} complete), {spare_cells} spare cells "
          f"and {tie_cells} ties, {share:.2f}% of {others} other standard cells")
    for name in sorted(counts):
        print(f"spares:   {name} {counts[name]}")
    print(f"spares: {len(points)} row points, the farthest {largest_um:.1f} um from a complete group "
          f"(bound {bound} um); {chained} flops on the chains; {since} spares in the placed database")
    figures += [("spare_groups", len(groups)), ("spare_cells", spare_cells), ("spare_ties", tie_cells),
                ("spare_share_pct", f"{share:.2f}"), ("spare_max_distance_um", f"{largest_um:.1f}")]
    figures += [(f"spare_cells_{name}", count) for name, count in sorted(counts.items())]
    if arguments.used:
        by_group = {}
        for inst in used.values():
            group = int(spare_pattern(prefix, mix).match(inst.getName()).group(1))
            by_group[group] = by_group.get(group, 0) + 1
        print(f"spares: {len(used)} used spares, counted apart, in {len(by_group)} "
              f"group{'s' if len(by_group) != 1 else ''}: "
              + ", ".join(f"g{group} {count}" for group, count in sorted(by_group.items())))
        figures += [("spare_used", len(used)), ("spare_groups_used", len(by_group))]
        for role, distance in role_distances(groups, complete, used, mix, points).items():
            label = role.rstrip("_")
            if distance is None:
                print(f"spares: note: no complete group has an unused {label} left")
                continue
            distance_um = microns(block, distance)
            print(f"spares: note: the farthest row point is {distance_um:.1f} um from an unused {label} "
                  f"of a complete group")
            figures.append((f"spare_max_distance_{label}_um", f"{distance_um:.1f}"))
    lines = [f"FIGURE {name} {value}" for name, value in figures]
    if arguments.figures:
        with open(arguments.figures, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.boxes:
        write_boxes(arguments.boxes, block, groups, centres, farthest)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--placed", required=True, help="placed database, where the spares were fixed")
    parser.add_argument("--settings", required=True, help="the level's floorplan settings")
    parser.add_argument("--mix", required=True, help="flow/spare_mix.tcl")
    parser.add_argument("--chains", required=True, help="the level's scan chain file")
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--used", help="spares that a metal-only change used: instance names, or its JSON")
    parser.add_argument("--figures")
    parser.add_argument("--boxes")
    arguments = parser.parse_args()
    for path in (arguments.figures, arguments.boxes):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        failures = check(arguments)
    except CheckError as error:
        print(f"spares: FAIL, {error}")
        return 1
    for line in failures:
        print(f"spares: FAIL, {line}")
    if failures:
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as error:
        status = error.code if isinstance(error.code, int) else 1
    except Exception as error:
        print(f"spares: FAIL, the check stopped: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
