#!/usr/bin/env python3
"""Synthesized cells of the slice and the top by unit, beside the flat count of make synth."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {
    "slice": ("emulator_slice", ""),
    "core": ("emulator_core", "emulator_slice"),
}
PERIOD_PS = 930

METRICS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
           "memories", "memory bits", "processes", "cells", "submodules"}
AREA = r"-|[0-9.]+(?:[eE][+-]?[0-9]+)?"
COUNT_LINE = re.compile(rf"^\s*(?P<count>\d+|-)\s+(?P<area>{AREA}) (?P<indent>  )?(?P<name>\S+(?: \S+)*)$")
SECTION = re.compile(r"^=== (?P<name>.+) ===$")
HEADER = re.compile(r"^\s*(\+-+|\|)")
NOISE = [
    re.compile(r"^\d+\. Printing statistics\.$"),
    re.compile(r"^\s*Area for cell type \\\S+ is unknown!$"),
    re.compile(rf"^\s*of which used for sequential elements: ({AREA}) \(({AREA})%\)$"),
]
CHIP_AREA = re.compile(rf"^\s*Chip area for (?:top )?module '\\?(?P<name>.+)': ({AREA})$")

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram_|fakeregfile_|emulator_slice$)")


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = 0
        self.cell_types = {}
        self.submodules = {}
        self.chip_area = False

    def count(self, pattern):
        return sum(number for name, number in self.cell_types.items() if pattern.search(name))

    def macros(self):
        return self.count(MACRO)

    def standard_cells(self):
        return self.cells - self.macros()


class Statistics:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        self.hierarchy = None
        self.hierarchy_counts = {}
        self.parse()

    # Yosys stat text, every line of it
    def parse(self):
        if not self.path.is_file():
            raise Failure(f"no statistics file {self.path}")
        module = None
        group = None
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            text = line.rstrip()
            where = f"{self.path}:{number}"
            if not text.strip() or HEADER.match(text) or any(pattern.match(text) for pattern in NOISE):
                continue

            section = SECTION.match(text)
            if section:
                name = section["name"]
                if name == "design hierarchy":
                    if self.hierarchy is not None:
                        raise Failure(f"{where}: a second design hierarchy section")
                    self.hierarchy = module = Module(name)
                else:
                    if name in self.modules:
                        raise Failure(f"{where}: module {name} listed twice")
                    module = self.modules[name] = Module(name)
                group = None
                continue

            chip_area = CHIP_AREA.match(text)
            if chip_area and module is not None:
                expected = "design hierarchy" if module is self.hierarchy else module.name
                if chip_area["name"] not in (expected, self.top_name()):
                    raise Failure(f"{where}: chip area of {chip_area['name']} inside section {module.name}")
                module.chip_area = True
                continue

            line_match = COUNT_LINE.match(text)
            if not line_match or module is None:
                raise Failure(f"{where}: unparsed line: {text.strip()!r}")
            name = line_match["name"]
            count = 0 if line_match["count"] == "-" else int(line_match["count"])
            if line_match["indent"]:
                if group == "cells":
                    module.cell_types[name] = module.cell_types.get(name, 0) + count
                elif group == "submodules":
                    module.submodules[name] = module.submodules.get(name, 0) + count
                else:
                    raise Failure(f"{where}: {name} listed outside a cells or submodules group")
            elif name in METRICS:
                group = name
                if name == "cells":
                    module.cells = count
            elif module is self.hierarchy and group is None:
                self.hierarchy_counts[name] = count
            else:
                raise Failure(f"{where}: unparsed line: {text.strip()!r}")

        if not self.modules:
            raise Failure(f"{self.path}: no module statistics")
        for module in list(self.modules.values()) + ([self.hierarchy] if self.hierarchy else []):
            if not module.chip_area:
                raise Failure(f"{self.path}: section {module.name} has no chip area line, the file is cut short")
            listed = sum(module.cell_types.values())
            if listed != module.cells:
                raise Failure(f"{self.path}: {module.name} lists {listed} cells by type against {module.cells} cells")
            for cell_type in module.cell_types:
                if not (KIT_CELL.search(cell_type) or MACRO.match(cell_type)):
                    raise Failure(f"{self.path}: {module.name} holds {cell_type}, neither a kit cell nor a macro")

    def top_name(self):
        return next(iter(self.hierarchy_counts), None)


class Row:
    FIELDS = ("cells", "flops", "clock_gates", "macros")

    def __init__(self, unit, module_name, cells, flops, clock_gates, macros):
        self.unit = unit
        self.module_name = module_name
        self.cells = cells
        self.flops = flops
        self.clock_gates = clock_gates
        self.macros = macros

    @classmethod
    def of(cls, unit, module_name, module):
        return cls(unit, module_name, module.standard_cells(), module.count(FLOP), module.count(CLOCK_GATE),
                   module.macros())

    @classmethod
    def total(cls, unit, rows):
        return cls(unit, "", *(sum(getattr(row, field) for row in rows) for field in cls.FIELDS))


def unit_rows(statistics, top):
    if top not in statistics.modules:
        raise Failure(f"{statistics.path}: no statistics for {top}")
    if statistics.hierarchy is None:
        raise Failure(f"{statistics.path}: no design hierarchy section")
    top_module = statistics.modules[top]
    unit_name = re.compile(rf"^(?P<module>\w+)\${re.escape(top)}\.(?P<instance>\w+)$")

    rows = []
    for name, module in statistics.modules.items():
        if name == top:
            continue
        match = unit_name.match(name)
        if not match:
            raise Failure(f"{statistics.path}: module {name} is not a unit of {top}")
        if module.submodules:
            raise Failure(f"{statistics.path}: unit {name} still holds submodules {sorted(module.submodules)}")
        if top_module.submodules.get(name) != 1:
            raise Failure(f"{statistics.path}: {top} does not hold {name} exactly once")
        if statistics.hierarchy_counts.get(name) != module.cells:
            raise Failure(f"{statistics.path}: hierarchy count of {name} differs from its own count")
        rows.append(Row.of(match["instance"], match["module"], module))
    missing = set(top_module.submodules) - set(statistics.modules)
    if missing:
        raise Failure(f"{statistics.path}: no statistics for {sorted(missing)}")
    if not rows:
        raise Failure(f"{statistics.path}: {top} has no units, so the hierarchy was not kept")

    rows.sort(key=lambda row: (-row.cells, row.unit))
    rows.append(Row.of("(own logic)", top, top_module))

    total = sum(module.cells for module in statistics.modules.values())
    if statistics.hierarchy.cells != total or statistics.hierarchy_counts.get(top) != total:
        raise Failure(f"{statistics.path}: the hierarchy total {statistics.hierarchy.cells} differs "
                      f"from the sum {total} of the modules")
    return rows


def flat_row(statistics, top):
    if list(statistics.modules) != [top]:
        raise Failure(f"{statistics.path}: a flat netlist of {top} alone was expected, "
                      f"not {sorted(statistics.modules)}")
    module = statistics.modules[top]
    if module.submodules:
        raise Failure(f"{statistics.path}: the flat netlist holds submodules {sorted(module.submodules)}")
    return Row.of("total, flat", "", module)


# Table
def number(value):
    return f"{value:,}"


def shown(path):
    absolute = Path(os.path.abspath(path))
    return str(absolute.relative_to(ROOT)) if absolute.is_relative_to(ROOT) else str(path)


def table(top, rows, flat, command, unit_stat, flat_stat):
    total = Row.total("total, units kept", rows)

    header = ["unit", "module", "cells", "share", "flops", "clock gates", "macros"]
    lines = []
    for row in rows + [total, flat]:
        share = f"{100.0 * row.cells / total.cells:.1f}%" if row in rows else ""
        lines.append([row.unit, row.module_name, number(row.cells), share, number(row.flops),
                      number(row.clock_gates), number(row.macros)])
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def format_line(cells):
        return " ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    body = [rule, format_line(header), rule]
    body += [format_line(line) for line in lines[:len(rows)]]
    body += [""]
    body += [format_line(line) for line in lines[len(rows):]]
    body += [rule]

    difference = 100.0 * (total.cells - flat.cells) / flat.cells
    notes = [
        f"Synthesized cells of {top} by unit, generated by",
        f"  {command}",
        f"Units kept: {unit_stat}",
        f"Flat: {flat_stat}",
        "Cells are standard cells, macros apart. Flops and clock gates are among the cells.",
        f"With the units kept the level has {difference:+.1f}% cells against the flat netlist.",
        "",
    ]
    return "\n".join(notes + body) + "\n"


# Synthesis with the units kept
def sources(design_file):
    if not design_file.is_file():
        raise Failure(f"no design file {design_file}")
    files = json.loads(design_file.read_text()).get("files")
    if not files:
        raise Failure(f"{design_file} lists no files")
    for name in files:
        if not (ROOT / name).is_file():
            raise Failure(f"missing source {name} (listed in {design_file})")
    return files


def synthesize(level, arguments, work):
    top, blackboxes = LEVELS[level]
    files = sources(Path(arguments.design or ROOT / "designs" / f"{level}.json"))
    if not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set")
    for name in ("scripts/abc_area.script", "platforms/common/lcu_kogge_stone.v"):
        if not (Path(os.environ["FLOW_HOME"]) / name).is_file():
            raise Failure(f"missing {name} under FLOW_HOME")

    work.mkdir(parents=True, exist_ok=True)
    log = work / "yosys.log"
    statistics = work / "stat.txt"
    statistics.unlink(missing_ok=True)
    environment = dict(os.environ, KIT=os.path.abspath(arguments.kit), DESIGN=top, REPORTS=os.path.abspath(work),
                       BLACKBOXES=blackboxes, PERIOD_PS=str(PERIOD_PS), SOURCES=" ".join(files),
                       THREADS=str(arguments.threads), TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    command = [arguments.yosys, "-q", "-l", os.path.abspath(log), "-c", "scripts/unit_cells.tcl"]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, timeout=arguments.timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise Failure(f"{arguments.yosys} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{level}: synthesis timed out after {arguments.timeout} s (log {log})")
    if result.returncode != 0:
        text = result.stdout + (log.read_text() if log.is_file() else "")
        errors = [line.strip() for line in text.splitlines() if "ERROR" in line]
        detail = errors[0] if errors else f"status {result.returncode}"
        raise Failure(f"{level}: synthesis stopped: {detail} (log {log})")
    return statistics


def run_level(level, arguments):
    top = LEVELS[level][0]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    result = out / f"{level}.txt"
    result.unlink(missing_ok=True)

    # The flat statistics are read first, so a bad file stops the run before synthesis.
    flat_stat = Path(arguments.flat_stat or Path(arguments.build) / level / "synth" / "reports" / "stat.txt")
    flat = flat_row(Statistics(flat_stat), top)

    if arguments.unit_stat:
        unit_stat = Path(arguments.unit_stat)
    else:
        unit_stat = synthesize(level, arguments, out / level)
    rows = unit_rows(Statistics(unit_stat), top)

    command = "python3 scripts/unit_cells.py " + " ".join(arguments.command_line)
    result.write_text(table(top, rows, flat, command.strip(), shown(unit_stat), shown(flat_stat)))
    print(result.read_text(), end="")
    print(f"unit_cells: wrote {shown(result)}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="slice or core, both by default")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", help="default BUILD/unit-cells")
    parser.add_argument("--kit", help="default BUILD/kit/asap7")
    parser.add_argument("--design", help="design file of the level, default designs/LEVEL.json")
    parser.add_argument("--flat-stat", help="statistics of make synth, default BUILD/LEVEL/synth/reports/stat.txt")
    parser.add_argument("--unit-stat", help="tabulate these statistics instead of synthesizing")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each synthesis")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    arguments = parser.parse_args()
    arguments.command_line = sys.argv[1:]
    arguments.levels = arguments.levels or list(LEVELS)
    for level in arguments.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}, not one of {', '.join(LEVELS)}")
    arguments.out = arguments.out or str(Path(arguments.build) / "unit-cells")
    arguments.kit = arguments.kit or str(Path(arguments.build) / "kit" / "asap7")
    single = [flag for flag in ("design", "flat_stat", "unit_stat") if getattr(arguments, flag)]
    if single and len(arguments.levels) != 1:
        parser.error(f"--{single[0].replace('_', '-')} needs exactly one level")
    if not 1 <= arguments.threads <= 2:
        parser.error("--threads must be 1 or 2")
    return arguments


def main():
    arguments = parse_arguments()
    failed = 0
    for level in arguments.levels:
        try:
            run_level(level, arguments)
        except (Failure, OSError, ValueError) as error:
            print(f"unit_cells: ERROR {error}", file=sys.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
