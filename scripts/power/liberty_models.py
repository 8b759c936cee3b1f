#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]+?)\s*;|\w+\s*\([^)]*\)\s*;|"[^"]*"')
OPERAND = re.compile(r"[A-Za-z_]\w*|[01]")


def report(message):
    print(f"liberty_models: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def cell_body(text, start):
    """Return the text between the braces of the group whose header ends at start."""
    depth = 1
    position = start
    while depth:
        brace = re.compile(r'[{}"]').search(text, position)
        if brace is None:
            raise ValueError("unbalanced braces")
        if brace.group() == '"':
            position = text.index('"', brace.end()) + 1
            continue
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[start:position - 1]


def parse_groups(body):
    """Parse a cell into {group kind: [(name, attributes)]}, keeping simple attributes of direct children."""
    groups = {}
    stack = []
    cell_attributes = {}
    for match in TOKEN.finditer(body):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"'), {}))
        elif match.group() == "}":
            kind, name, attributes = stack.pop()
            if not stack:
                groups.setdefault(kind, []).append((name, attributes))
        elif match.group(3):
            value = match.group(4).strip().strip('"')
            if stack:
                if len(stack) == 1:
                    stack[0][2][match.group(3)] = value
            else:
                cell_attributes[match.group(3)] = value
    groups["cell"] = [("", cell_attributes)]
    return groups


def expression(text):
    """Translate a Liberty boolean function into a SystemVerilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*+^&|]", text)
    result = []
    previous_operand = False
    for token in tokens:
        operand = bool(OPERAND.fullmatch(token)) or token == "("
        if operand and previous_operand:
            result.append("&")
        if token == "'":
            # Postfix negation applies to the operand or group just closed
            depth = 0
            for index in range(len(result) - 1, -1, -1):
                depth += {")": 1, "(": -1}.get(result[index], 0)
                if depth == 0:
                    result.insert(index, "~")
                    break
            previous_operand = True
            continue
        if token in "01":
            result.append(f"1'b{token}")
        else:
            result.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous_operand = bool(OPERAND.fullmatch(token)) or token == ")"
    return " ".join(result)


def edge(clocked_on):
    text = clocked_on.strip()
    negated = re.fullmatch(r"!\s*\(?\s*(\w+)\s*\)?", text) or re.fullmatch(r"\(?\s*(\w+)\s*\)?\s*'", text)
    if negated:
        return "negedge", negated.group(1)
    plain = re.fullmatch(r"\(?\s*(\w+)\s*\)?", text)
    if plain:
        return "posedge", plain.group(1)
    raise ValueError(f"clock expression {clocked_on!r}")


def flop_model(name, groups, ports):
    state, state_bar = [part.strip() for part in groups["ff"][0][0].split(",")]
    ff = groups["ff"][0][1]
    clock_edge, clock = edge(ff["clocked_on"])
    lines = [f"  logic {state};", f"  wire {state_bar} = ~{state};"]
    sensitivity = [f"{clock_edge} {clock}"]
    branches = []
    clear = ff.get("clear")
    preset = ff.get("preset")
    if clear and preset:
        both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1", "L"), "1'b0")
        branches.append(f"if (({expression(clear)}) && ({expression(preset)})) {state} <= {both};")
    for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
        if condition:
            asserted = edge(condition.replace("!", "", 1) if condition.strip().startswith("!") else "!" + condition)
            # An active-low pin gives a negedge event, an active-high one a posedge event
            sensitivity.append(f"{'negedge' if asserted[0] == 'posedge' else 'posedge'} {asserted[1]}")
            prefix = "else if" if branches else "if"
            branches.append(f"{prefix} ({expression(condition)}) {state} <= {value};")
    update = f"{state} <= {expression(ff['next_state'])};"
    branches.append(f"else {update}" if branches else update)
    lines.append(f"  always @({' or '.join(sensitivity)})")
    if len(branches) == 1:
        lines.append(f"    {branches[0]}")
    else:
        lines.append("  begin")
        lines += [f"    {branch}" for branch in branches]
        lines.append("  end")
    return lines


def latch_model(name, groups, ports):
    state, state_bar = [part.strip() for part in groups["latch"][0][0].split(",")]
    latch = groups["latch"][0][1]
    return [f"  logic {state};", f"  wire {state_bar} = ~{state};",
            f"  always_latch if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};"]


def gate_model(name, groups, ports, style):
    # A latch_posedge gate holds its enable while the clock is high
    pins = {role: pin for pin, attributes in groups["pin"] for role in attributes
            if role.startswith("clock_gate_") and role.endswith("_pin")}
    if not style.startswith("latch_posedge") or "clock_gate_clock_pin" not in pins:
        raise ValueError(f"clock gate style {style}")
    clock = pins["clock_gate_clock_pin"]
    enables = [pins[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin") if role in pins]
    internal = [pin for pin, attributes in groups["pin"] if attributes.get("direction") == "internal"]
    state = internal[0] if internal else "state"
    return [f"  logic {state};", f"  always_latch if (!{clock}) {state} = {' | '.join(enables)};"]


def model(name, groups):
    ports = [(pin, attributes["direction"]) for pin, attributes in groups.get("pin", [])
             if attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    lines += [f"  {direction} wire {pin};" for pin, direction in ports]
    style = groups["cell"][0][1].get("clock_gating_integrated_cell")
    if style:
        lines += gate_model(name, groups, ports, style)
    elif "ff" in groups:
        lines += flop_model(name, groups, ports)
    elif "latch" in groups:
        lines += latch_model(name, groups, ports)
    elif "statetable" in groups:
        raise ValueError("statetable without a clock gate style")
    for pin, attributes in groups.get("pin", []):
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells that a netlist uses")
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("output", help="SystemVerilog file to write")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, gzipped or not")
    parser.add_argument("--skip", nargs="*", default=[], help="masters that have their own models")
    parser.add_argument("--also", nargs="*", default=[], help="further masters, such as kit cells in the RTL")
    args = parser.parse_args()

    # Find the masters the netlist instantiates
    with open(args.netlist) as handle:
        netlist = handle.read()
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", netlist, re.M)) - {"module"} - set(args.skip)
    masters |= set(args.also)
    empty = {master for master in masters
             if re.search(rf"^\s*{master}\s+\S+\s*\(\s*\)\s*;", netlist, re.M)
             and not re.search(rf"^\s*{master}\s+\S+\s*\(\s*\.", netlist, re.M)}
    report(f"{args.netlist}: {len(masters)} masters, {len(empty)} without connections")

    # Collect each master's group from the libraries
    bodies = {}
    for path in args.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in masters and match.group(1) not in bodies:
                bodies[match.group(1)] = cell_body(text, match.end())
    report(f"{len(bodies)} masters found in {len(args.liberty)} Liberty files")

    # Write one module per master
    lines = [f"// Generated by scripts/power/liberty_models.py from {len(args.liberty)} Liberty files; do not edit",
             "`timescale 1ns/1ps", ""]
    failures = []
    for master in sorted(masters):
        if master in bodies:
            try:
                lines += model(master, parse_groups(bodies[master]))
            except (KeyError, ValueError) as error:
                failures.append(f"{master}: {error}")
                continue
        elif master in empty:
            lines.append(f"module {master} ();")
            lines.append("endmodule")
        else:
            failures.append(f"{master}: not in any Liberty file")
            continue
        lines.append("")
    for failure in failures:
        report(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    # Leave an unchanged file alone, so that the simulations built on it are not rebuilt
    text = "\n".join(lines)
    try:
        unchanged = open(args.output).read() == text
    except OSError:
        unchanged = False
    if unchanged:
        report(f"{args.output} is up to date with {len(masters)} models")
        return
    with open(args.output, "w") as handle:
        handle.write(text)
    report(f"wrote {len(masters)} models to {args.output}")


main()
