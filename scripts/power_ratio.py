#!/usr/bin/env python3
# Idle and full-load power

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POWER = ROOT / "scripts" / "power"
MACRO_MODELS = ["tb/macros/fakeram7_2048x39.sv", "tb/macros/fakeregfile_64x64.sv"]
MACROS = ["fakeram7_2048x39", "fakeregfile_64x64"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign", "unique"]
WINDOWS = {"full": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SAIF_NET = re.compile(r"\(((?:\\.|[^\s()\\])+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TZ \d+\)\s+\(TX (\d+)\)\s+\(TB \d+\)\s+\(TC (\d+)\)\)")


def report(message):
    print(f"power_ratio: {message}", flush=True)


def fail(message):
    report(f"FAIL {message}")
    report("FAIL")
    sys.exit(1)


def run(command, log, cwd=ROOT):
    """Run a tool with its output in a log, and fail with the log's end if it fails."""
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(open(log).readlines()[-20:]), end="")
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def stale(target, sources):
    target = Path(target)
    return not target.exists() or any(Path(source).stat().st_mtime > target.stat().st_mtime for source in sources)


def figures(log):
    values = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def tcl_values(script):
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"cannot read flow/settings.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def bench_windows(build, design, jobs):
    """Run the workload on the RTL and take the windows from its FIGURE lines."""
    files = [str(build / "cells.sv")] + MACRO_MODELS + design["files"] + design["bench"]["files"]
    binary = build / "rtl" / "obj" / "bench"
    if stale(binary, [ROOT / name for name in files]):
        report("building the RTL testbench")
        (build / "rtl" / "obj").mkdir(parents=True, exist_ok=True)
        run(VERILATOR + ["--build-jobs", str(jobs), "--Mdir", str(build / "rtl" / "obj"), "--top-module", design["bench"]["top"],
                         "-o", "bench"] + files, build / "rtl_build.log")
    report("running the workload on the RTL")
    log = build / "rtl_workload.log"
    run([str(binary), "+verilator+seed+1", "+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}"], log)
    values = figures(log)
    if "BENCH PASS" not in open(log).read():
        fail(f"the RTL workload run did not pass, see {log}")
    missing = [name for pair in WINDOWS.values() for name in pair if name not in values]
    if missing:
        fail(f"the workload run printed no FIGURE {', '.join(missing)}")
    return values


def read_saif(path, scope):
    """Return the window's duration in seconds and {net: (toggles, high time)} of the scope's own nets."""
    text = open(path).read()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not timescale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    unit = int(timescale.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[timescale.group(2)]

    # Walk down to the scope, then read its NET group only
    position = 0
    for name in scope:
        match = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s").search(text, position)
        if match is None:
            fail(f"{path} has no instance {'/'.join(scope)}")
        position = match.end()
    group = re.compile(r"\(NET\s").search(text, position)
    end = re.compile(r"\(INSTANCE\s").search(text, position)
    if group is None or (end is not None and end.start() < group.start()):
        fail(f"{path} has no nets in {'/'.join(scope)}")
    nets = {}
    for match in SAIF_NET.finditer(text, group.end(), end.start() if end else len(text)):
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        nets[name] = (int(match.group(5)), int(match.group(3)), int(match.group(4)))
    return int(duration.group(1)) * unit, unit, nets


def simulate(build, windows, jobs, netlist, design, period_ns):
    """Build the netlist's simulation and count each window's toggles."""
    models = build / "cells.sv"
    files = [str(models)] + MACRO_MODELS + [str(netlist)] + design["bench"]["files"] + [str(POWER / "power_window.sv")]
    binary = build / "gl" / "obj" / "sim"
    if stale(binary, [ROOT / name for name in files]):
        report(f"building the gate-level simulation of {netlist}")
        (build / "gl" / "obj").mkdir(parents=True, exist_ok=True)
        run(VERILATOR + ["--trace-saif", "--trace-underscore", "--build-jobs", str(jobs), "--output-split", "20000",
                         "--output-split-cfuncs", "2000", "--Mdir", str(build / "gl" / "obj"), "--top-module", "power_window",
                         "-o", "sim"] + files, build / "gl_build.log")

    # Run both windows at once, each from time zero
    # The idle window closes when the testbench finishes, so that run also checks the netlist's function.
    runs = {}
    for name, (start, end) in WINDOWS.items():
        margin = 1.0 if name == "idle" else 0.0
        saif = build / f"{name}.saif"
        if saif.exists():
            saif.unlink()
        log = build / f"{name}_gates.log"
        command = [str(binary), "+verilator+seed+1", "+test=workload", f"+period_ns={period_ns}",
                   f"+power_from_ns={windows[start]}", f"+power_to_ns={windows[end]}", f"+power_margin_ns={margin}",
                   f"+power_saif={saif}"]
        report(f"simulating the {name} window, {windows[start]:.0f} to {windows[end]:.0f} ns")
        runs[name] = (subprocess.Popen(command, cwd=ROOT, stdout=open(log, "w"), stderr=subprocess.STDOUT), log, saif)
    results = {}
    for name, (process, log, saif) in runs.items():
        if process.wait() != 0:
            fail(f"the {name} simulation exited with {process.returncode}, see {log}")
        if not saif.exists():
            fail(f"the {name} simulation wrote no {saif}")
        results[name] = (log, saif)

    # Check that the netlist ran the workload as the RTL did
    log = results["idle"][0]
    if "BENCH PASS" not in open(log).read():
        fail(f"the workload run on the netlist did not pass, see {log}")
    values = figures(log)
    for key in [name for pair in WINDOWS.values() for name in pair] + ["update_cycles"]:
        if values.get(key) != windows.get(key):
            fail(f"FIGURE {key} is {values.get(key)} on the netlist and {windows.get(key)} on the RTL")
    report("the netlist passed the workload run with the RTL's windows")
    return {name: saif for name, (log, saif) in results.items()}


def activities(name, saif, window, build):
    """Write each net's toggle rate and duty over the window."""
    start, end = window
    duration, unit, nets = read_saif(saif, ["power_window", "bench", "dut"])
    length = duration - start * 1e-9
    if abs(duration - end * 1e-9) > 1e-12 or length <= 0:
        fail(f"{saif} ends at {duration * 1e9:.3f} ns, not at the window's end {end:.3f} ns")
    unknown = sum(1 for toggles, high, unknown in nets.values() if unknown)
    if unknown:
        fail(f"{unknown} nets were unknown during the {name} window")

    # Drop the toggle counted at the window's start on nets that were high throughout
    # The SAIF writer counts a net that is 1 when $dumpvars runs as having risen. A net that also toggles
    # keeps that one extra toggle, which is small against its own count.
    path = build / f"{name}.activity"
    steady = 0
    with open(path, "w") as handle:
        for net, (toggles, high, _) in sorted(nets.items()):
            duty = high * unit / length
            if duty >= 1.0 - 1e-9 and toggles == 1:
                toggles = 0
                steady += 1
            handle.write(f"{net} {toggles / length:.6e} {min(1.0, duty):.6f}\n")
    report(f"{name} window: {len(nets)} nets over {length * 1e9:.0f} ns, {steady} held high throughout")
    return path


def window_power(name, database, spef, propagated, sdc, activity, build):
    report_file = build / f"{name}_power.json"
    prologue = build / f"{name}_power.tcl"
    prologue.write_text(
        f"set database {{{database}}}\nset spef {{{spef or ''}}}\nset propagated {int(propagated)}\nset sdc {{{sdc}}}\n"
        f"set activity_file {{{activity}}}\nset report_file {{{report_file}}}\n"
        f"source {{{POWER / 'window_power.tcl'}}}\n")
    log = build / f"{name}_power.log"
    return subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", str(prologue)], cwd=ROOT,
                            stdout=open(log, "w"), stderr=subprocess.STDOUT), log, report_file


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle and at full load, from the workload run")
    parser.add_argument("--netlist", default="build/flow/5_place.v", help="layout netlist to simulate")
    parser.add_argument("--database", default="build/flow/5_place.odb", help="layout database of that netlist")
    parser.add_argument("--spef", help="extracted parasitics; without them, they are estimated from placement")
    parser.add_argument("--propagated", action="store_true",
                        help="propagate the clocks, for a database with its clock tree; implied by --spef")
    parser.add_argument("--mode", default="func", help="mode whose constraints give the clocks")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full-load power, percent")
    parser.add_argument("--coverage", type=float, default=95.0, help="smallest share of pins annotated, percent")
    parser.add_argument("--build", default="build/power", help="run folder")
    parser.add_argument("--jobs", type=int, default=8, help="compile jobs")
    args = parser.parse_args()

    os.chdir(ROOT)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    sdc = Path("constraints") / f"{args.mode}.sdc"
    for path in [args.netlist, args.database, sdc] + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            fail(f"no file {path}")
    design = json.load(open("design.json"))
    period_ns = design["clocks"][0]["period_ns"]
    report(f"netlist {args.netlist}, database {args.database}, "
           f"parasitics {args.spef or 'estimated from placement'}, mode {args.mode}, corner TT")

    # Write the cell models from the typical libraries
    # The RTL's own kit cells, such as its clock gates, get models too, because repair may resize them in the netlist
    libraries = tcl_values("source flow/settings.tcl; puts $libs(TT)")
    rtl_cells = sorted({cell for name in design["files"] for cell in re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", open(name).read())})
    report("writing cell models from Liberty")
    run([sys.executable, str(POWER / "liberty_models.py"), args.netlist, str(build / "cells.sv"), "--skip"] + MACROS
        + ["--also"] + rtl_cells + ["--liberty"] + libraries, build / "cells.log")

    # Find the windows, then count toggles in them on the netlist
    windows = bench_windows(build, design, args.jobs)
    saifs = simulate(build, windows, args.jobs, Path(args.netlist).resolve(), design, period_ns)

    # Compute each window's power
    runs = {}
    for name, (start, end) in WINDOWS.items():
        activity = activities(name, saifs[name], (windows[start], windows[end]), build)
        runs[name] = window_power(name, Path(args.database).resolve(), args.spef and Path(args.spef).resolve(),
                                  args.propagated or bool(args.spef), sdc, activity, build)
    power = {}
    for name, (process, log, report_file) in runs.items():
        if process.wait() != 0 or not report_file.exists():
            fail(f"the {name} power run failed, see {log}")
        text = open(log).read()
        counts = re.search(r"window_power: (\d+) nets and (\d+) pins annotated, (\d+) nets with pins not in the simulation", text)
        total_pins = re.search(r"window_power: (\d+) pins in the design", text)
        if counts is None or total_pins is None:
            fail(f"the {name} power run reported no annotation, see {log}")
        coverage = 100 * int(counts.group(2)) / max(1, int(total_pins.group(1)))
        limited = re.search(r"window_power: (\d+) pins with a rate lowered", text)
        if limited is None:
            fail(f"the {name} power run did not check the engine's rates, see {log}")
        report(f"{name} window: {counts.group(2)} of {total_pins.group(1)} pins annotated ({coverage:.1f}%), "
               f"{counts.group(3)} nets not simulated, {limited.group(1)} pins with a rate lowered by the power engine")
        if coverage < args.coverage:
            fail(f"{name} window annotates {coverage:.1f}% of pins, under {args.coverage:g}%")
        groups = json.load(open(report_file))
        cells = {group: groups[group]["total"] * 1e3 for group in ("Sequential", "Combinational", "Clock")}
        power[name] = (sum(cells.values()), groups["Macro"]["total"] * 1e3, cells)
        report(f"{name} window: sequential {cells['Sequential']:.3f} mW, combinational {cells['Combinational']:.3f} mW, "
               f"clock {cells['Clock']:.3f} mW, standard cells {power[name][0]:.3f} mW, macros {power[name][1]:.3f} mW")

    # Judge the ratio of standard-cell power
    idle, full = power["idle"][0], power["full"][0]
    if full <= 0:
        fail("full-load power is zero")
    ratio = 100 * idle / full
    print(f"FIGURE idle_power_mw {idle:.4f}")
    print(f"FIGURE full_power_mw {full:.4f}")
    print(f"FIGURE idle_power_ratio {ratio:.2f}")
    print(f"FIGURE idle_macro_power_mw {power['idle'][1]:.4f}")
    print(f"FIGURE full_macro_power_mw {power['full'][1]:.4f}")
    if ratio > args.limit:
        fail(f"idle standard-cell power is {ratio:.2f}% of full load, over {args.limit:g}%")
    report(f"ok   idle standard-cell power is {ratio:.2f}% of full load, within {args.limit:g}%")
    report("PASS")


main()
