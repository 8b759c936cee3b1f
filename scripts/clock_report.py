#!/usr/bin/env python3
# Clock and lane timing figures

import argparse
import json
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "clock_report.tcl"
CORNERS = ("slow", "fast")
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}

# Keys of the limits file, by table
LIMIT_KEYS = {
    "core": {"clock", "insertion_ps", "skew_ps", "forwarded_pin", "forwarded_pin_ps", "transmit_flop_target_ps"},
    "receive": {"clock", "lanes", "lane_skew_ps", "window_ps"},
    "transmit": {"pins", "pin_skew_ps"},
}

# Fields of each record that the session writes, after its key
RECORD_FIELDS = {
    "session": 5,
    "clock": 5,
    "sdc_clock_transition": 2,
    "sink": 6,
    "unclocked": 1,
    "pin_slew": 6,
    "capture": 8,
    "transmit": 8,
    "error": 1,
    "done": 0,
}


def say(message):
    print(f"clock_report: {message}", flush=True)


class Figures:
    def __init__(self):
        self.entries = []
        self.faults = []

    def add(self, name, corner, mode, value, limit, detail=None, status=None):
        if status is None:
            status = "PASS" if value <= limit else "FAIL"
        print(f"FIGURE {name} {corner} {mode} {value:.1f} {limit:.1f} {status}", flush=True)
        self.entries.append({"name": name, "corner": corner, "mode": mode, "value": round(value, 3),
                             "limit": limit, "status": status, "detail": detail or {}})

    def fault(self, corner, mode, message):
        say(f"FAIL {corner} {mode}: {message}")
        self.faults.append({"corner": corner, "mode": mode, "message": message})

    def passed(self):
        return not self.faults and all(entry["status"] != "FAIL" for entry in self.entries)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def run_session(args, limits, corner, mode):
    name = f"{corner}_{mode}"
    setup = args.work / f"{name}.tcl"
    output = args.work / f"{name}.txt"
    log = args.work / f"{name}.log"
    spef = getattr(args, f"{corner}_spef")
    output.unlink(missing_ok=True)
    setup.write_text(
        f"# Session setup written by scripts/clock_report.py\n"
        f"set report_threads {args.threads}\n"
        f"set report_database {{{args.database.resolve()}}}\n"
        f"set report_corner {corner}\n"
        f"set report_mode {mode}\n"
        f"set report_sdc {{{args.sdc[mode]}}}\n"
        f"set report_spef {{{spef.resolve() if spef else ''}}}\n"
        f"set report_output {{{output.resolve()}}}\n"
        f"set receive_lanes {tcl_list(limits['receive']['lanes'])}\n"
        f"set transmit_pins {tcl_list(limits['transmit']['pins'])}\n"
        f"source {{{SESSION}}}\n")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(setup)]
    say(f"{corner} {mode} started, log {log}")
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            code = result.returncode
            status = f"exit status {code}"
        except subprocess.TimeoutExpired:
            code = None
            status = f"timed out after {args.timeout} s"
    say(f"{corner} {mode} finished in {time.time() - start:.0f} s, {status}")
    records = []
    if output.is_file():
        records = [line.split("\t") for line in output.read_text().splitlines()]
    return records, code, status


def read_records(records, code, status):
    """Group the session's records by key, or return the reason they can't be used."""
    grouped = {key: [] for key in RECORD_FIELDS}
    if not records:
        return None, f"the session wrote no records ({status})"
    for fields in records:
        key, values = fields[0], fields[1:]
        if key not in RECORD_FIELDS or len(values) != RECORD_FIELDS[key]:
            return None, f"unparsed session line: {' '.join(fields)}"
        grouped[key].append(values)
    if grouped["error"]:
        return None, f"session error: {grouped['error'][0][0]}"
    if not grouped["done"] or records[-1][0] != "done":
        return None, f"the session stopped early ({status})"
    if code != 0:
        return None, f"openroad ended with {status}"
    return grouped, None


def core_figures(figures, limits, grouped, corner, mode):
    core = limits["core"]
    sinks = [(pin, kind, float(late), float(early))
             for clock, pin, kind, edge, late, early in grouped["sink"] if clock == core["clock"]]
    if not sinks:
        figures.fault(corner, mode, f"no {core['clock']} sinks found")
        return
    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[2])
    macros = sum(1 for sink in sinks if sink[1] == "macro")
    say(f"{corner} {mode} {core['clock']}: {len(sinks)} sinks, {macros} of them macro clock pins")
    say(f"{corner} {mode} latest {latest[0]} {latest[2]:.1f} ps, earliest {earliest[0]} {earliest[2]:.1f} ps")
    figures.add("clk_core_insertion", corner, mode, latest[2], core["insertion_ps"],
                {"pin": latest[0], "sinks": len(sinks), "macro_pins": macros})
    figures.add("clk_core_skew", corner, mode, latest[2] - earliest[2], core["skew_ps"],
                {"latest": latest[0], "earliest": earliest[0]})


def transmit_figures(figures, limits, grouped, clocks, corner, mode):
    core = limits["core"]
    if not any(clock["generated"] and core["forwarded_pin"] in clock["sources"] for clock in clocks.values()):
        figures.fault(corner, mode, f"no generated clock has its source at {core['forwarded_pin']}")
        return
    pins = {}
    for port, clock_pin, launch, flop_late, rise, fall, early_rise, early_fall in grouped["transmit"]:
        pins[port] = {"flop": clock_pin, "launch": launch, "flop_clock": float(flop_late),
                      "late": max(float(rise), float(fall)), "early": min(float(early_rise), float(early_fall))}
    missing = [port for port in limits["transmit"]["pins"] if port not in pins]
    if missing or core["forwarded_pin"] not in pins:
        figures.fault(corner, mode, f"no transmit arrival at {', '.join(missing or [core['forwarded_pin']])}")
        return
    for port, entry in pins.items():
        say(f"{corner} {mode} {port:11} flop clock {entry['flop_clock']:7.1f} ps, pin {entry['late']:7.1f} ps")
    forwarded = pins[core["forwarded_pin"]]
    figures.add("tx_clk_pin_arrival", corner, mode, forwarded["late"], core["forwarded_pin_ps"],
                {"flop": forwarded["flop"]})
    flop_clock = max(entry["flop_clock"] for entry in pins.values())
    figures.add("transmit_flop_clock", corner, mode, flop_clock, core["transmit_flop_target_ps"],
                {"note": "target, not a limit"}, status="INFO")
    arrivals = [entry["late"] for entry in pins.values()]
    figures.add("tx_pin_skew", corner, mode, max(arrivals) - min(arrivals), limits["transmit"]["pin_skew_ps"],
                {port: round(entry["late"], 3) for port, entry in pins.items()})


def receive_figures(figures, limits, grouped, corner, mode):
    receive = limits["receive"]
    lanes = {lane: [] for lane in receive["lanes"]}
    for lane, data_pin, clock, edge, clock_late, clock_early, data_late, data_early in grouped["capture"]:
        if lane not in lanes:
            figures.fault(corner, mode, f"capture record for {lane}, which is no receive lane")
            return
        if clock != receive["clock"]:
            figures.fault(corner, mode, f"{data_pin} of {lane} is clocked by {clock}, not {receive['clock']}")
            return
        lanes[lane].append({"flop": data_pin, "edge": edge,
                            "clock_late": float(clock_late), "clock_early": float(clock_early),
                            "data_late": float(data_late), "data_early": float(data_early)})
    edges = {lane: sorted(flop["edge"] for flop in flops) for lane, flops in lanes.items()}
    first = edges[receive["lanes"][0]]
    for lane, found in edges.items():
        if not found or found != first:
            figures.fault(corner, mode, f"{lane} has capture flip-flops on edges {found or 'none'}, "
                          f"against {first or 'none'} on {receive['lanes'][0]}")
            return

    # Compare lanes captured on the same edge, because a rise and fall difference is common to all lanes
    spreads = {}
    for edge in set(first):
        mismatches = [flop["clock_late"] - flop["data_late"]
                      for flops in lanes.values() for flop in flops if flop["edge"] == edge]
        spreads[edge] = max(mismatches) - min(mismatches)
    figures.add("rx_lane_skew", corner, mode, max(spreads.values()), receive["lane_skew_ps"],
                {f"{edge}_spread": round(spread, 3) for edge, spread in spreads.items()})

    # Hold each lane within the window, with the early clock against the late data and the reverse
    for lane, flops in lanes.items():
        detail = {}
        excursion = 0.0
        for flop in flops:
            low = flop["clock_early"] - flop["data_late"]
            high = flop["clock_late"] - flop["data_early"]
            excursion = max(excursion, -low, high)
            detail[flop["edge"]] = {"flop": flop["flop"], "mismatch": round(flop["clock_late"] - flop["data_late"], 3),
                                    "low": round(low, 3), "high": round(high, 3)}
            say(f"{corner} {mode} {lane:11} {flop['edge']:4} clock {flop['clock_late']:6.1f} ps, "
                f"data {flop['data_late']:6.1f} ps, mismatch {low:6.1f} to {high:6.1f} ps")
        figures.add(f"rx_window_{lane}", corner, mode, excursion, receive["window_ps"], detail)


def slew_figures(figures, grouped, corner, mode):
    limited = {clock: float(limit) for clock, limit in grouped["sdc_clock_transition"]}
    for clock, limit in sorted(limited.items()):
        say(f"{corner} {mode} the constraints limit {clock} clock-path transition to {limit:.1f} ps, "
            f"checked at every pin of its network")
    if not limited:
        say(f"{corner} {mode} the constraints set no clock-path transition limit, so clock pins are held to "
            f"their Liberty max_transition, and macro clock pins to their library's default_max_transition")
    by_clock = {}
    for clock, pin, kind, slew, limit, source in grouped["pin_slew"]:
        by_clock.setdefault(clock, []).append((pin, kind, float(slew), float(limit), source))
    sink_clocks = {clock for clock, *rest in grouped["sink"]}
    for clock in sorted(sink_clocks - set(by_clock)):
        figures.fault(corner, mode, f"no clock pin slew read for {clock}")
    for clock, pins in sorted(by_clock.items()):
        groups = {"clock_pin_slew": [pin for pin in pins if pin[1] != "tree"]}
        if any(pin[1] == "tree" for pin in pins):
            groups["clock_tree_slew"] = pins
        for name, members in groups.items():
            worst = min(members, key=lambda pin: pin[3] - pin[2])
            say(f"{corner} {mode} {clock} {len(members)} pins, least margin at {worst[0]} ({worst[1]}), "
                f"{worst[2]:.1f} ps against {worst[3]:.1f} ps from {worst[4]}")
            figures.add(f"{name}_{clock}", corner, mode, worst[2], worst[3],
                        {"pin": worst[0], "kind": worst[1], "limit_from": worst[4], "pins": len(members),
                         "largest": round(max(pin[2] for pin in members), 3)})


def main():
    parser = argparse.ArgumentParser(description="Measure clock insertion, skew, lane skew and clock pin slew")
    parser.add_argument("database", type=Path, help="database with a clock tree (.odb)")
    parser.add_argument("--json", type=Path, required=True, help="summary to write")
    parser.add_argument("--slow-spef", type=Path, help="SS parasitics; estimated from placement when left out")
    parser.add_argument("--fast-spef", type=Path, help="FF parasitics; estimated from placement when left out")
    parser.add_argument("--modes", nargs="+", choices=sorted(MODES), default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH",
                        help="constraints of a mode other than its file in constraints/")
    parser.add_argument("--limits", type=Path, default=ROOT / "scripts" / "clock_report.toml")
    parser.add_argument("--work", type=Path, help="folder for the session files; the summary's name less .json")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    figures = Figures()
    summary = {"database": str(args.database), "limits": str(args.limits), "sessions": {}}
    try:
        limits = tomllib.loads(args.limits.read_text())
        for table, keys in LIMIT_KEYS.items():
            missing = keys - set(limits.get(table, {}))
            if missing:
                figures.fault("-", "-", f"the limits {args.limits} lack {table}.{', '.join(sorted(missing))}")
    except (OSError, tomllib.TOMLDecodeError) as error:
        figures.fault("-", "-", f"cannot read the limits {args.limits}: {error}")
    constraints = {mode: ROOT / path for mode, path in MODES.items()}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path:
            figures.fault("-", "-", f"--sdc {entry} names no mode of {', '.join(MODES)}")
            continue
        constraints[mode] = Path(path).resolve()
    args.sdc = constraints
    for path in constraints.values():
        if not path.is_file():
            figures.fault("-", "-", f"no constraints {path}")
    for spef in (args.slow_spef, args.fast_spef):
        if spef is not None and not spef.is_file():
            figures.fault("-", "-", f"no parasitics {spef}")
    if not args.database.is_file():
        figures.fault("-", "-", f"no database {args.database}")

    # Run one session for each corner and mode
    if not figures.faults:
        args.work = args.work or args.json.with_suffix("")
        args.work.mkdir(parents=True, exist_ok=True)
        pairs = [(corner, mode) for corner in args.corners for mode in args.modes]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = {pair: pool.submit(run_session, args, limits, *pair) for pair in pairs}
            results = {pair: run.result() for pair, run in runs.items()}

        # Judge each session's figures
        for (corner, mode), (records, code, status) in results.items():
            grouped, problem = read_records(records, code, status)
            session = {"status": status, "problem": problem}
            summary["sessions"][f"{corner}/{mode}"] = session
            if problem:
                figures.fault(corner, mode, problem)
                continue
            session["parasitics"] = grouped["session"][0][4]
            session["clocks"] = {name: {"period_ps": float(period), "propagated": propagated == "1",
                                        "generated": generated == "1", "sources": sources.split()}
                                 for name, period, propagated, generated, sources in grouped["clock"]}
            for name, clock in session["clocks"].items():
                if not clock["propagated"]:
                    figures.fault(corner, mode, f"{name} is not propagated")
            for (pin,) in grouped["unclocked"]:
                figures.fault(corner, mode, f"no clock reaches {pin}")
            say(f"{corner} {mode} parasitics: {session['parasitics']}")
            core_figures(figures, limits, grouped, corner, mode)
            transmit_figures(figures, limits, grouped, session["clocks"], corner, mode)
            receive_figures(figures, limits, grouped, corner, mode)
            slew_figures(figures, grouped, corner, mode)

    # Write the summary
    summary["figures"] = figures.entries
    summary["faults"] = figures.faults
    summary["passed"] = figures.passed()
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(summary, indent=2) + "\n")
    failed = [entry for entry in figures.entries if entry["status"] == "FAIL"]
    if summary["passed"]:
        say(f"PASS, {len(figures.entries)} figures, summary {args.json}")
        return 0
    say(f"FAIL, {len(failed)} figures over their limits and {len(figures.faults)} faults, summary {args.json}")
    return 1


sys.exit(main())
