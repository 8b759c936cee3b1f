#!/usr/bin/env python3
# Lugano-CAL view check

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

PORT_GROUPS = [
    ("tap inputs", r"tap_(valid|addr)"),
    ("tap outputs", r"tap_(ready|rvalid|rdata)"),
    ("register request", r"reg_req"),
    ("register fields", r"reg_(we|addr|wdata)"),
    ("register acknowledge", r"reg_ack"),
    ("register read data", r"reg_rdata"),
    ("receive lanes", r"rx_(data|frame)"),
    ("transmit lanes", r"tx_data"),
    ("tx_clk", r"tx_clk"),
    ("scan inputs", r"scan_in"),
    ("scan outputs", r"scan_out"),
    ("resets", r"(core|rx|reg)_rst_n"),
    ("test", r"(test_mode|scan_en)"),
    ("clocks", r"(clk_core|rx_clk|reg_clk)"),
    ("supplies", r"(VDD|VSS)"),
]

# Arcs that a model must hold: (group, related clock or None for any, timing types, "every" port or "some")
# The register fields are sampled in clk_core under their maximum delay, the upper 16 write data bits reach
# no register, and read data bits that every register holds at 0 are tied, so those groups need only some.
REQUIRED = {
    "func": [
        ("tap inputs", "clk_core", {"setup_rising"}, "every"),
        ("tap inputs", "clk_core", {"hold_rising"}, "every"),
        ("tap outputs", "clk_core", {"rising_edge"}, "every"),
        ("register request", "reg_clk", {"setup_rising"}, "every"),
        ("register request", "reg_clk", {"hold_rising"}, "every"),
        ("register fields", "clk_core", {"setup_rising"}, "some"),
        ("register acknowledge", "reg_clk", {"rising_edge"}, "every"),
        ("register read data", "reg_clk", {"rising_edge"}, "some"),
        ("receive lanes", "rx_clk", {"setup_rising"}, "every"),
        ("receive lanes", "rx_clk", {"setup_falling"}, "every"),
        ("receive lanes", "rx_clk", {"hold_rising"}, "every"),
        ("receive lanes", "rx_clk", {"hold_falling"}, "every"),
        ("transmit lanes", "clk_core", {"rising_edge"}, "every"),
        ("tx_clk", "clk_core", {"rising_edge"}, "every"),
        ("clocks", None, {"max_clock_tree_path"}, "every"),
    ],
    "shift": [
        ("scan inputs", None, {"setup_rising", "setup_falling"}, "every"),
        ("scan inputs", None, {"hold_rising", "hold_falling"}, "every"),
        ("scan outputs", None, {"rising_edge", "falling_edge"}, "every"),
        ("tap outputs", "clk_core", {"rising_edge"}, "every"),
        ("register acknowledge", "reg_clk", {"rising_edge"}, "every"),
        ("transmit lanes", "clk_core", {"rising_edge"}, "every"),
        ("tx_clk", "clk_core", {"rising_edge"}, "every"),
        ("clocks", None, {"max_clock_tree_path"}, "every"),
    ],
}

HEADER_LINES = 5
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_false_path", "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load", "set_units",
    "set_clock_groups", "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"views: FAIL {message}")


def group_of(port):
    for name, pattern in PORT_GROUPS:
        if re.fullmatch(pattern + r"(\[\d+\])?", port):
            return name
    return "other"


def parse_liberty(path):
    """Pins of the cell with direction, capacitance and (related pin, timing type) arcs."""
    pins = {}
    cells = []
    pin = None
    depth = 0
    pin_depth = None
    arc = None
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cells.append(match.group(1))
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match and pin is None:
            pin = match.group(1)
            pins[pin] = {"direction": None, "capacitance": None, "arcs": []}
            pin_depth = depth
        elif pin is not None:
            if text.startswith("timing") and text.endswith("{"):
                arc = {"related": None, "type": None}
                pins[pin]["arcs"].append(arc)
            match = re.match(r'(direction|capacitance|related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                key, value = match.groups()
                if key == "direction":
                    pins[pin]["direction"] = value
                elif key == "capacitance":
                    pins[pin]["capacitance"] = float(value)
                elif key == "related_pin" and arc is not None:
                    arc["related"] = value
                elif key == "timing_type" and arc is not None:
                    arc["type"] = value
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
            arc = None
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces")
    return cells, pins


def check_liberty(path, mode):
    try:
        cells, pins = parse_liberty(path)
    except (OSError, ValueError) as error:
        fail(str(error))
        return
    if cells != ["lugano_cal"]:
        fail(f"{path.name}: cells {cells}, expected lugano_cal alone")
    if len(pins) < 100:
        fail(f"{path.name}: only {len(pins)} pins")
    counts = defaultdict(Counter)
    for name, pin in pins.items():
        if pin["direction"] in {"input", "output"} and pin["capacitance"] is None:
            fail(f"{path.name}: {pin['direction']} {name} has no capacitance")
        for arc in pin["arcs"]:
            counts[group_of(name)][(arc["related"], arc["type"])] += 1
    for group, clock, types, quantity in REQUIRED[mode]:
        members = [name for name in pins if group_of(name) == group]
        missing = [name for name in members
                   if not any((clock is None or arc["related"] == clock) and arc["type"] in types
                              for arc in pins[name]["arcs"])]
        if not members or (missing and quantity == "every") or len(missing) == len(members):
            fail(f"{path.name}: {group} lack {'/'.join(sorted(types))} arcs on {clock or 'their clock'}: "
                 f"{', '.join(missing[:4]) or 'no such ports'}")
    print(f"views: {path.name}: {len(pins)} pins, {sum(len(pin['arcs']) for pin in pins.values())} arcs")
    for group, _ in PORT_GROUPS:
        members = [name for name in pins if group_of(name) == group]
        bare = [name for name in members if not pins[name]["arcs"]]
        if bare:
            print(f"views:   {group}: {len(bare)} of {len(members)} without an arc ({', '.join(bare[:3])}"
                  f"{', ...' if len(bare) > 3 else ''})")
    for group, _ in PORT_GROUPS + [("other", None)]:
        if counts[group]:
            arcs = ", ".join(f"{number} {kind}" + (f" on {related}" if related else "")
                             for (related, kind), number in sorted(counts[group].items(), key=str))
            print(f"views:   {group}: {arcs}")


def check_constraints(path):
    """Run the file in a bare Tcl interpreter: any variable, source or proc is an error."""
    script = r"""
        set commands {}
        foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs} {
            proc $command {args} {return $args}
        }
        proc unknown {name args} {
            dict incr ::commands $name
        }
        set channel [open [lindex $argv 0]]
        set text [read $channel]
        close $channel
        rename source {}
        rename set {}
        rename proc {}
        eval $text
        dict for {name count} $commands {puts "$name $count"}
    """
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{path.name} is not plain: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else 'tclsh failed'}")
        return
    commands = dict(line.split() for line in result.stdout.split("\n") if line)
    unexpected = sorted(set(commands) - SDC_COMMANDS)
    if unexpected:
        fail(f"{path.name}: commands outside plain SDC: {', '.join(unexpected)}")
    for needed in ("create_clock", "create_generated_clock", "set_input_delay", "set_output_delay", "set_units"):
        if needed not in commands:
            fail(f"{path.name}: no {needed}")
    if commands.get("create_clock") != "3":
        fail(f"{path.name}: {commands.get('create_clock', 0)} create_clock, expected 3")
    print(f"views: {path.name}: " + ", ".join(f"{count} {name}" for name, count in sorted(commands.items())))


def check_abstract(path):
    text = path.read_text()
    layers = set(re.findall(r"LAYER (M\d) ;", text.split("\n  OBS\n")[-1])) if "\n  OBS\n" in text else set()
    wanted = {f"M{n}" for n in range(1, 10)}
    if layers != wanted:
        fail(f"{path.name}: obstructions on {sorted(layers)}, expected M1 to M9")
    for net in ("VDD", "VSS"):
        block = re.search(rf"PIN {net}\n(.*?)END {net}\n", text, re.S)
        if not block or set(re.findall(r"LAYER (\w+) ;", block.group(1))) != {"M9"}:
            fail(f"{path.name}: {net} is not a pin on M9 alone")
    pins = re.findall(r"^  PIN (\S+)", text, re.M)
    print(f"views: {path.name}: {len(pins)} pins, obstructions on {', '.join(sorted(layers))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    # Check presence, size and the generated header
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
            continue
        print(f"views: {path} {path.stat().st_size} bytes")
        if path.suffix in {".lef", ".lib", ".v", ".sdc"}:
            with path.open() as channel:
                head = "".join(channel.readline() for _ in range(HEADER_LINES))
            if "Generated by make views" not in head:
                fail(f"{path.name}: no generated-file header in its first lines")

    # Check the content of each kind
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            continue
        match = re.fullmatch(r"lugano_cal_(func|shift)_(SS|TT|FF)\.lib", path.name)
        if match:
            check_liberty(path, match.group(1))
        elif path.suffix == ".sdc":
            check_constraints(path)
        elif path.suffix == ".lef":
            check_abstract(path)
        elif path.suffix == ".v":
            with path.open() as channel:
                head = channel.read(1 << 20)
            if "module lugano_cal" not in head:
                fail(f"{path.name}: no module lugano_cal")
            if path.stem.endswith("_power") != ("VDD" in head):
                fail(f"{path.name}: supply pins {'missing' if 'VDD' not in head else 'present'}")

    if failures:
        print(f"views: FAILED, {len(failures)} problems")
        return 1
    print(f"views: all {len(arguments.files)} files present and checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
