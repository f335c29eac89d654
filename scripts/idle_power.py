#!/usr/bin/env python3
"""Standard-cell power of emulator_core in the idle window against the full-load window of the workload."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WINDOWS = ("load", "idle")
MEMORIES = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)")


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/core.toml",
                        help="sign-off configuration whose [power] gives the corner, mode and workload")
    parser.add_argument("--slice-netlist", default="build/signoff/slice/layout/final.v")
    parser.add_argument("--core-netlist", default="build/signoff/core/layout/final.v")
    parser.add_argument("--slice-spef", default="build/signoff/slice/parasitics/{corner}.spef")
    parser.add_argument("--core-spef", default="build/signoff/core/parasitics/{corner}.spef")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="preliminary figures, for netlists that have no extraction yet")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--period-ns", type=float, default=0.93)
    parser.add_argument("--scope", default="emulator_core_tb/dut", help="the design's scope in the dumps")
    parser.add_argument("--windows", help="a bench log whose FIGURE lines give the windows, in place of the own run")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--coverage-pct", type=float, default=95.0,
                        help="least share of the design's pins that each dump must annotate")
    parser.add_argument("--out", default="build/analysis-work/power")
    parser.add_argument("--bench-dir", help="where the gate-level bench is built; default OUT/bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--check-dump", type=Path,
                        help="only check a dump's header for real variables that read_vcd misreads")
    return parser.parse_args()


def run(command, log, timeout, environment=None):
    """Runs a tool with its output in log; a non-zero status or a time-out fails."""
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not on PATH")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} ended with status {status} (log {log}):\n  " + "\n  ".join(tail))
    return time.time() - started


# Sign-off settings

def read_config(path, seen=()):
    """A sign-off configuration with its included files; tables merge and lists add up."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"there is no file {path}")
    if path.resolve() in seen:
        raise Failure(f"{path} includes itself")
    config = tomllib.loads(path.read_text())
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(config, read_config(ROOT / name, seen + (path.resolve(),)))
    return config


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into.setdefault(key, value)


def power_settings(config_path):
    """Corner, SDC files and plusargs of sign-off's power check, by its defaults where [power] is silent."""
    config = read_config(config_path)
    power = config.get("power", {})

    corners = config.get("corner", [])
    if "corner" in power:
        corner = power["corner"]
    else:
        typical = [entry["name"] for entry in corners if entry.get("role") == "typical"]
        if len(typical) != 1:
            raise Failure(f"{config_path} has {len(typical)} typical corners, so the power corner is unknown")
        corner = typical[0]

    modes = config.get("mode", [])
    if not modes:
        raise Failure(f"{config_path} has no [[mode]]")
    mode_name = power.get("mode", modes[0]["name"])
    mode = [entry for entry in modes if entry["name"] == mode_name]
    if len(mode) != 1:
        raise Failure(f"{config_path}: power mode {mode_name} is not one [[mode]]")
    sdc = mode[0]["sdc"]
    sdc = [sdc] if isinstance(sdc, str) else sdc

    design_path = ROOT / config.get("design", "")
    if not design_path.is_file():
        raise Failure(f"{config_path} names no design file that exists")
    runs = json.loads(design_path.read_text())["bench"]["plusargs"]
    plusargs = []
    for word in power.get("workload", "").split():
        if word.startswith("+"):
            plusargs.append(word)
        else:
            plusargs += [run for run in runs if run.lstrip("+") == word]
    if not [word for word in plusargs if word in runs]:
        named = [run for run in runs if "workload" in run]
        plusargs = (named or runs)[:1] + plusargs
    return corner, sdc, plusargs


# Windows of the bench

def read_figures(path):
    figures = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.fullmatch(line.strip())
        if not match:
            raise Failure(f"{path}: unparsed line '{line.strip()}'")
        figures[match.group(1)] = float(match.group(2))
    return figures


def read_windows(path):
    figures = read_figures(path)
    windows = {}
    for window in WINDOWS:
        edges = []
        for edge in ("start", "end"):
            name = f"{window}_{edge}_ns"
            if name not in figures:
                raise Failure(f"{path} has no line FIGURE {name}")
            edges.append(figures[name])
        if edges[1] <= edges[0]:
            raise Failure(f"the {window} window of {path} holds no time ({edges[0]:g} to {edges[1]:g} ns)")
        windows[window] = tuple(edges)
    return windows


# Gate-level bench

def corner_libraries(kit, corner):
    libraries = []
    for group in GROUPS:
        found = sorted((kit / "lib/NLDM").glob(f"asap7sc7p5t_{group}_*VT_{corner}_nldm_*.lib"))
        if not found:
            raise Failure(f"no {group} Liberty at corner {corner} under {kit}/lib/NLDM")
        libraries += found
    return libraries


def clock_gates(libraries):
    """Names of the integrated clock gates, which Yosys can't model from their state table."""
    names = set()
    for library in libraries:
        cell = None
        for line in library.open(errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif "clock_gating_integrated_cell" in line:
                if "latch_posedge" not in line:
                    raise Failure(f"{library}: {cell} is a clock gate of an unknown kind: {line.strip()}")
                names.add(cell)
    return sorted(names)


def write_cell_models(libraries, folder, timeout):
    """Zero-delay models of the kit's cells from their Liberty functions."""
    raw = folder / "cells_raw.v"
    script = " ".join(f"read_liberty -ignore_redef -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {raw}"], folder / "cells.log", timeout)

    # Only the cell pins are traced, which is all that the power reader maps
    lines = []
    ports = set()
    traced = True
    for line in raw.read_text().splitlines():
        header = re.match(r"module (\S+)\((.*)\);", line)
        declaration = re.match(r"\s*(input|output|inout|wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);", line)
        if header:
            ports = {name.strip() for name in header.group(2).split(",")}
            traced = True
        elif declaration and traced and declaration.group(2) not in ports:
            lines.append("  /* verilator tracing_off */")
            traced = False
        elif line.startswith("endmodule") and not traced:
            lines.append("  /* verilator tracing_on */")
        lines.append(line)

    # An integrated clock gate holds its enable in a latch that is open while
    # the clock is low.
    for name in clock_gates(libraries):
        lines += [
            f"module {name}(CLK, ENA, SE, GCLK);",
            "  input CLK;",
            "  input ENA;",
            "  input SE;",
            "  output GCLK;",
            "  /* verilator tracing_off */",
            "  reg enable;",
            "  /* verilator tracing_on */",
            "  always_latch if (!CLK) enable = ENA | SE;",
            "  assign GCLK = CLK & enable;",
            "endmodule",
        ]
    models = folder / "cells.v"
    models.write_text("`timescale 1ns/1ps\n" + "\n".join(lines) + "\n")
    return models


def inputs_stamp(command, sources):
    rows = [" ".join(str(word) for word in command)]
    for source in sources:
        rows.append(f"{source} {hashlib.sha256(Path(source).read_bytes()).hexdigest()}")
    return "\n".join(rows) + "\n"


def build_bench(arguments, libraries, folder):
    folder.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(libraries, folder, arguments.timeout)
    sources = [ROOT / "rtl/emulator_pkg.sv", models, *sorted((ROOT / "tb/macros").glob("*.v")),
               Path(arguments.slice_netlist).resolve(), Path(arguments.core_netlist).resolve(),
               ROOT / "tb/emulator_core_tb.sv", ROOT / "scripts/idle_power.sv"]
    objects = folder / "obj"
    options = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
               "--top-module", "emulator_core_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "--trace-underscore",
               "--build-jobs", str(arguments.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--Mdir", str(objects), "-o", "bench"]
    command = options + [str(source) for source in sources]

    # The build takes minutes, so it is kept while its inputs hold the same text
    stamp = folder / "bench.inputs"
    binary = objects / "bench"
    expected = inputs_stamp(options, sources)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == expected:
        print(f"idle power: bench unchanged ({binary})")
        return binary
    stamp.unlink(missing_ok=True)
    seconds = run(command, folder / "build.log", arguments.timeout)
    if not binary.is_file():
        raise Failure(f"verilator left no {binary} (log {folder / 'build.log'})")
    stamp.write_text(expected)
    print(f"idle power: bench built in {seconds:.0f} s")
    return binary


def bench_run(binary, arguments, log, extra=()):
    command = [str(binary), *arguments.plusargs, f"+period_ns={arguments.period_ns}", *extra]
    (log.parent / (log.name + ".cmd")).write_text(" ".join(command) + "\n")
    seconds = run(command, log, arguments.timeout)
    return seconds, log.read_text(errors="replace")


def hashed_reals(vcd):
    """Real variables of a dump's header whose identifier code begins with '#'."""
    found = []
    with vcd.open(errors="replace") as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                return found
            words = line.split()
            if len(words) >= 5 and words[0] == "$var" and words[1] == "real" and words[3].startswith("#"):
                found.append(f"{words[4]} ({words[3]})")
    raise Failure(f"{vcd} has no $enddefinitions")


def window_dumps(binary, arguments, folder, windows, figures):
    dumps = {}
    for window, (start, end) in windows.items():
        vcd = folder / f"{window}.vcd"
        log = folder / f"{window}.log"
        vcd.unlink(missing_ok=True)
        seconds, text = bench_run(binary, arguments, log,
                                  [f"+power_from_ns={start:g}", f"+power_to_ns={end:g}", f"+power_vcd={vcd}"])
        if "BENCH FAIL" in text or "%Error" in text:
            raise Failure(f"the {window} run fails (log {log})")
        if f"power window: dump to {end:.3f} ns" not in text:
            raise Failure(f"the {window} run ended before its window, {start:g} to {end:g} ns (log {log})")
        if not vcd.is_file() or vcd.stat().st_size == 0:
            raise Failure(f"the {window} run wrote no dump {vcd}")
        hashed = hashed_reals(vcd)
        if hashed:
            raise Failure(f"the {window} dump has real variables whose identifier code begins with '#', which "
                          f"OpenSTA's read_vcd takes for a time stamp: {', '.join(hashed[:5])} ({vcd})")

        # The window's run must repeat the whole run up to its end
        for name, value in read_figures(log).items():
            if figures.get(name) != value:
                raise Failure(f"FIGURE {name} is {value:g} in the {window} run, {figures.get(name)} in the whole run")
        print(f"idle power: {window} window {start:g} to {end:g} ns dumped in {seconds:.0f} s "
              f"({vcd.stat().st_size / 1e6:.0f} MB)")
        dumps[window] = vcd
    return dumps


# Power

def power_session(arguments, libraries, dumps, spefs, folder):
    environment = dict(os.environ)
    environment.update({
        "LIBERTY": " ".join(str(library) for library in libraries),
        "MEMORY_LIBERTY": " ".join(str(Path(arguments.kit) / f"lib/NLDM/{memory}.lib") for memory in MEMORIES),
        "SLICE_NETLIST": arguments.slice_netlist,
        "CORE_NETLIST": arguments.core_netlist,
        "SLICE_SPEF": spefs.get("slice", ""),
        "CORE_SPEF": spefs.get("core", ""),
        "SDC": " ".join(arguments.sdc),
        "SCOPE": arguments.scope,
        "WINDOWS": " ".join(WINDOWS),
        "COVERAGE_PCT": str(arguments.coverage_pct),
        "OUT": str(folder),
    })
    for window in WINDOWS:
        environment[f"{window.upper()}_VCD"] = str(dumps[window])
        (folder / f"{window}_power.json").unlink(missing_ok=True)
    log = folder / "power.log"
    seconds = run(["sta", "-no_splash", "-exit", "scripts/idle_power.tcl"], log, arguments.timeout, environment)
    print(f"idle power: power session in {seconds:.0f} s")

    results = {}
    for window in WINDOWS:
        path = folder / f"{window}_power.json"
        if not path.is_file():
            raise Failure(f"the power session wrote no {path} (log {log})")
        results[window] = json.loads(path.read_text())
    return results


def component(group, kind, what):
    try:
        return float(group[kind])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"the power report has no {kind} power for {what}: {json.dumps(group)[:200]}")


def stdcell_power(result, window):
    """Standard cells are the whole design less its memories, in mW."""
    design = result["design"]
    memories = result["memories"]
    if not isinstance(memories, list) or not memories:
        raise Failure(f"the {window} report lists no memory instance")
    row = {}
    for kind in ("internal", "switching", "leakage", "total"):
        whole = component(design.get("Total"), kind, "the design")
        macros = component(design.get("Macro"), kind, "the macros")
        pads = component(design.get("Pad"), kind, "the pads")
        listed = sum(component(memory, kind, memory.get("name", "a memory")) for memory in memories)
        if abs(listed - macros) > 1e-3 * max(abs(macros), 1e-9):
            raise Failure(f"the {window} memories add up to {listed:g} W of {kind} power, the macros to {macros:g} W")
        row[kind] = (whole - macros - pads) * 1e3
    row["memories"] = component(design.get("Macro"), "total", "the macros") * 1e3
    if row["total"] <= 0 or row["switching"] <= 0:
        raise Failure(f"the {window} window shows no switching power")
    return row


def main():
    arguments = arguments_checked()
    if arguments.check_dump:
        if not arguments.check_dump.is_file():
            raise Failure(f"there is no file {arguments.check_dump}")
        hashed = hashed_reals(arguments.check_dump)
        if hashed:
            raise Failure(f"{arguments.check_dump} has real variables whose identifier code begins with '#', "
                          f"which OpenSTA's read_vcd takes for a time stamp: {', '.join(hashed[:5])}")
        print(f"idle power: {arguments.check_dump} has no real variable with an identifier code beginning with '#'")
        return 0
    out = Path(arguments.out)
    folder = out / "sim"
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("figures.txt", "report.txt"):
        (out / name).unlink(missing_ok=True)
    started = time.time()

    windows = read_windows(arguments.windows) if arguments.windows else None
    libraries = corner_libraries(Path(arguments.kit), arguments.corner)
    binary = build_bench(arguments, libraries, Path(arguments.bench_dir or out / "bench"))

    # The whole run must pass, and gives the windows
    log = folder / "workload.log"
    seconds, text = bench_run(binary, arguments, log)
    if "BENCH FAIL" in text or "%Error" in text or "BENCH PASS" not in text:
        raise Failure(f"the gate-level workload run does not pass (log {log})")
    figures = read_figures(log)
    if windows is None:
        windows = read_windows(log)
    print(f"idle power: gate-level {' '.join(arguments.plusargs)} passes in {seconds:.0f} s")

    dumps = window_dumps(binary, arguments, folder, windows, figures)
    spefs = {} if arguments.no_parasitics else {"slice": arguments.slice_spef, "core": arguments.core_spef}
    results = power_session(arguments, libraries, dumps, spefs, out)
    table = {window: stdcell_power(results[window], window) for window in WINDOWS}
    ratio = 100.0 * table["idle"]["total"] / table["load"]["total"]

    figure_rows = []
    for window in WINDOWS:
        row = table[window]
        figure_rows += [
            (f"{window}_stdcell_power_mw", f"{row['total']:.3f}"),
            (f"{window}_stdcell_internal_mw", f"{row['internal']:.3f}"),
            (f"{window}_stdcell_switching_mw", f"{row['switching']:.3f}"),
            (f"{window}_stdcell_leakage_mw", f"{row['leakage']:.4f}"),
            (f"{window}_memory_power_mw", f"{row['memories']:.3f}"),
        ]
    figure_rows.append(("idle_power_ratio_pct", f"{ratio:.2f}"))
    lines = [f"FIGURE {name} {value}" for name, value in figure_rows]
    (out / "figures.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    preliminary = arguments.no_parasitics
    coverage = ", ".join(f"{window} {100.0 * results[window]['annotated_pins'] / results[window]['pins']:.1f}%"
                         for window in WINDOWS)
    report = [
        "Idle power of emulator_core" + (", preliminary without parasitics" if preliminary else ""),
        "",
        f"core netlist   {arguments.core_netlist}",
        f"slice netlist  {arguments.slice_netlist}",
        f"parasitics     {spefs['core'] + ', ' + spefs['slice'] if spefs else 'none, so wire loads are left out'}",
        f"corner         {arguments.corner} from {arguments.config}, memories by their typical view",
        f"constraints    {' '.join(arguments.sdc)}",
        f"activity       gate-level {' '.join(arguments.plusargs)} at {arguments.period_ns:g} ns, "
        f"dumps of {arguments.scope} annotating {coverage} of the pins",
        "",
        f"{'window':8} {'from ns':>8} {'to ns':>8} {'internal':>9} {'switching':>9} {'leakage':>8} "
        f"{'cells mW':>9} {'memories':>9}",
    ]
    for window in WINDOWS:
        row = table[window]
        start, end = windows[window]
        report.append(f"{window:8} {start:8.0f} {end:8.0f} {row['internal']:9.3f} {row['switching']:9.3f} "
                      f"{row['leakage']:8.4f} {row['total']:9.3f} {row['memories']:9.3f}")
    report += [
        "",
        f"Idle standard-cell power is {ratio:.2f}% of the load window's (limit {arguments.limit_pct:g}%).",
        "The memories have only a typical view, so their power is an estimate. It is left out of the ratio.",
    ]
    if preliminary:
        report.append("Without parasitics the wire capacitance is left out, so these figures are preliminary.")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"idle power: {time.time() - started:.0f} s")

    if ratio > arguments.limit_pct:
        print(f"idle power: FAIL, idle is {ratio:.2f}% of load, above {arguments.limit_pct:g}%", file=sys.stderr)
        return 1
    print("idle power: PASS" + (" (preliminary)" if preliminary else ""))
    return 0


def arguments_checked():
    arguments = parse_arguments()
    if arguments.check_dump:
        return arguments
    if not 1 <= arguments.threads <= 4:
        raise Failure(f"--threads is {arguments.threads}, at most 4")
    if arguments.timeout < 1:
        raise Failure(f"--timeout is {arguments.timeout} s")
    for tool in ("yosys", "verilator", "sta"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    arguments.corner, arguments.sdc, arguments.plusargs = power_settings(arguments.config)
    arguments.slice_spef = arguments.slice_spef.replace("{corner}", arguments.corner)
    arguments.core_spef = arguments.core_spef.replace("{corner}", arguments.corner)
    required = [arguments.slice_netlist, arguments.core_netlist, *arguments.sdc]
    if not arguments.no_parasitics:
        required += [arguments.slice_spef, arguments.core_spef]
    if arguments.windows:
        required.append(arguments.windows)
    for path in required:
        if not Path(path).is_file():
            raise Failure(f"there is no file {path}")
    return arguments


if __name__ == "__main__":
    os.chdir(ROOT)
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"idle power: ERROR, {failure}", file=sys.stderr)
        sys.exit(2)
