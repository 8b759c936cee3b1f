#!/usr/bin/env python3
# Functional ECO cone extraction

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile|\$_\w*DFF)")
FLOP = re.compile(r"^(DFF|SDF|\$_\w*DFF)")
ANONYMOUS = re.compile(r"^_[0-9]+_$")
CONSTANTS = {"1'b0", "1'b1", "1'bx", "1'bz"}
GENERIC_OUTPUTS = {"Y", "Q"}


def lef_directions(paths):
    """Pin directions of every cell and macro, from their LEF views."""
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).strip()


def split_top(text):
    """Split a concatenation's members at the commas outside braces."""
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


class Netlist:
    """One flat gate-level module as Yosys writes it."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.widths = {}
        text = Path(path).read_text()
        for kind, high, low, name in re.findall(r"\n\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", text):
            name = net_name(name)
            if high:
                self.widths[name] = (int(high), int(low))
            if kind in ("input", "output"):
                bits = self.bits(name)
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for left, right in re.findall(r"\n\s*assign\s+(.*?)\s*=\s*(.*?);", text):
            for bit, value in zip(self.bits(left), self.bits(right)):
                self.alias[bit] = value
        for master, name, body in re.findall(r"\n  (\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s+\((.*?)\n  \);", text, re.S):
            master = net_name(master)
            if master in ("module",):
                continue
            cell = {"master": master, "pins": {}}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)(?:,\n|\n|$)", body + "\n"):
                bits = self.bits(value)
                if len(bits) == 1 and not value.strip().startswith("{") and ":" not in value:
                    cell["pins"][pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        cell["pins"][f"{pin}[{index}]"] = bit
            self.cells[net_name(name)] = cell
        for name, cell in self.cells.items():
            pins = directions.get(cell["master"])
            if cell["master"].startswith("$_"):
                pins = {pin: "output" if pin in GENERIC_OUTPUTS else "input" for pin in cell["pins"]}
            elif pins is None:
                sys.exit(f"cones: no LEF view of {cell['master']}")
            cell["outputs"] = [pin for pin in cell["pins"] if pins.get(pin) == "output"]
            cell["inputs"] = [pin for pin in cell["pins"] if pins.get(pin) != "output"]
            for pin in cell["outputs"]:
                self.driver[cell["pins"][pin]] = (name, pin)
            for pin in cell["inputs"]:
                self.loads.setdefault(cell["pins"][pin], []).append((name, pin))
        self.memo = {}
        self.renamed = {}

    def bits(self, expression):
        """The single-bit nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            if base == "h":
                digits = "".join(c * 4 if c in "xXzZ" else f"{int(c, 16):04b}" for c in digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{c.lower()}" for c in digits]
        match = re.match(r"^(\\\S+|[\w$.]+)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            sys.exit(f"cones: cannot read {expression!r}")
        name = net_name(match.group(1))
        if match.group(2) is not None and match.group(3) is None:
            return [f"{name}[{match.group(2)}]"]
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def is_boundary(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["master"]))

    def signature(self, net):
        """A hash of the logic that drives a net, back to ports, flip-flops, clock gates and macros."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if current in self.inputs or current in CONSTANTS:
                self.memo[current] = "port:" + current
                continue
            if current in self.alias:
                target = self.alias[current]
                if target not in self.memo:
                    stack.append((current, True))
                    stack.append((target, False))
                    if expanded:
                        sys.exit(f"cones: assignment loop at {current}")
                    continue
                self.memo[current] = self.memo[target]
                continue
            if current not in self.driver:
                sys.exit(f"cones: undriven net {current}")
            name, pin = self.driver[current]
            cell = self.cells[name]
            if self.is_boundary(name):
                self.memo[current] = f"boundary:{self.renamed.get(name, name)}:{pin}"
                continue
            inputs = sorted(cell["inputs"])
            missing = [cell["pins"][p] for p in inputs if cell["pins"][p] not in self.memo]
            if missing and not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in missing)
                continue
            parts = [cell["master"], pin] + [f"{p}={self.memo[cell['pins'][p]]}" for p in inputs]
            self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
        return self.memo[net]

    def endpoints(self):
        """Every boundary input pin and output port, keyed by name, with the net that feeds it."""
        points = {}
        for name, cell in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin in cell["inputs"]:
                if pin in ("CLK", "C") and FLOP.match(cell["master"]):
                    continue
                points[(self.renamed.get(name, name), pin)] = cell["pins"][pin]
        for port in self.outputs:
            points[("port", port)] = port
        return points


GATES = {
    "$_AND_": "A & B",
    "$_OR_": "A | B",
    "$_XOR_": "A ^ B",
    "$_MUX_": "S ? B : A",
    "$_NOT_": "~A",
    "$_BUF_": "A",
}


def prove_unchanged(pairs, old, new, folder):
    """Prove by SAT which endpoint pairs of the generic netlists compute the same function.

    Logic with an equal structure hash is one node of the miter, so the solver sees only what differs."""
    nodes = {}
    leaves = {}

    def node(netlist, net):
        signature = netlist.signature(net)
        if signature in nodes or signature in leaves:
            return signature
        stack = [net]
        while stack:
            current = stack[-1]
            key = netlist.signature(current)
            if key in nodes or key in leaves:
                stack.pop()
                continue
            while current in netlist.alias:
                current = netlist.alias[current]
            if current in netlist.inputs or current in CONSTANTS or netlist.is_boundary(netlist.driver[current][0]):
                leaves[key] = current
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell = netlist.cells[name]
            if cell["master"] not in GATES:
                sys.exit(f"cones: no function for {cell['master']}")
            inputs = {p: netlist.signature(cell["pins"][p]) for p in cell["inputs"]}
            missing = [cell["pins"][p] for p in cell["inputs"] if inputs[p] not in nodes and inputs[p] not in leaves]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            nodes[key] = (cell["master"], inputs)
        return signature

    outputs = []
    for old_net, new_net in pairs:
        outputs.append((node(old, old_net), node(new, new_net)))

    numbers = {key: index for index, key in enumerate(sorted(leaves) + list(nodes))}

    def wire(key):
        return ("n_" if key in nodes else "l_") + str(numbers[key])

    lines = ["module miter ("]
    ports = [f"  input {wire(key)}" for key in sorted(leaves) if leaves[key] not in CONSTANTS]
    ports += [f"  output d_{index}" for index in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for key in sorted(leaves):
        if leaves[key] in CONSTANTS:
            lines.append(f"  wire {wire(key)} = 1'b{leaves[key][-1]};")
    for key, (master, inputs) in nodes.items():
        expression = GATES[master]
        for pin, source in inputs.items():
            expression = re.sub(rf"\b{pin}\b", wire(source), expression)
        lines.append(f"  wire {wire(key)} = {expression};")
    for index, (left, right) in enumerate(outputs):
        lines.append(f"  assign d_{index} = {wire(left)} ^ {wire(right)};")
    lines.append("endmodule")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "miter.v").write_text("\n".join(lines) + "\n")
    script = ["read_verilog miter.v", "hierarchy -top miter", "proc"]
    script += [f"sat -prove d_{index} 0 -timeout 30" for index in range(len(outputs))]
    (folder / "miter.ys").write_text("\n".join(script) + "\n")
    print(f"cones: proving {len(outputs)} endpoints on a miter of {len(nodes)} gates and {len(leaves)} inputs")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=folder, capture_output=True, text=True)
    log = (folder / "miter.log").read_text()
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)|(Interrupted SAT solver: TIMEOUT)", log)
    if result.returncode != 0 or len(verdicts) != len(outputs):
        sys.exit(f"cones: the SAT run gave {len(verdicts)} verdicts for {len(outputs)} endpoints, see {folder}/miter.log")
    return [verdict[0].endswith("SUCCESS") for verdict in verdicts]


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose logic a functional change alters")
    parser.add_argument("--old", required=True, help="generic netlist of the frozen design")
    parser.add_argument("--new", required=True, help="generic netlist of the changed design")
    parser.add_argument("--mapped", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--work", required=True, help="folder for the equivalence miter")
    parser.add_argument("--out", required=True, help="the patch, as Tcl commands for the ECO script")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    netlists = {}
    for key in ("old", "new", "mapped", "frozen"):
        print(f"cones: reading {getattr(args, key)}")
        netlists[key] = Netlist(getattr(args, key), directions)
    old, new, mapped, frozen = (netlists[key] for key in ("old", "new", "mapped", "frozen"))

    # Pair anonymous flip-flops in the order each netlist lists them
    def anonymous(netlist):
        return [n for n, c in netlist.cells.items() if ANONYMOUS.match(n) and FLOP.match(c["master"])]
    for before, after in ((old, new), (frozen, mapped)):
        if len(anonymous(before)) != len(anonymous(after)):
            sys.exit(f"cones: {len(anonymous(before))} anonymous flip-flops before and {len(anonymous(after))} after")
        after.renamed = dict(zip(anonymous(after), anonymous(before)))
    renamed = mapped.renamed
    print(f"cones: {len(renamed)} anonymous flip-flops paired by their order")

    # Compare each endpoint's logic before mapping, where unchanged RTL gives the same structure
    # Equal structure proves equal function. A structure that differs counts as a change, which
    # at worst copies logic that did not need it.
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed_points = set()
    differing = []
    for key, net in sorted(new_points.items()):
        old_net = old_points.get(key)
        if old_net is None:
            changed_points.add(key)
        elif old.signature(old_net) != new.signature(net):
            differing.append((key, old_net, net))
    print(f"cones: {len(changed_points)} endpoints are new and {len(differing)} differ in structure")

    # Prove the endpoints whose structure differs; one that is not proved equal counts as changed
    if differing:
        equal = prove_unchanged([(old_net, net) for _, old_net, net in differing], old, new, Path(args.work))
        for (key, _, _), same in zip(differing, equal):
            if not same:
                changed_points.add(key)
        print(f"cones: {sum(equal)} of them proved equal, {len(equal) - sum(equal)} differ or were not proved in time")
    changed_boundary = {name for name, _ in changed_points if name != "port"}
    inverse = {value: key for key, value in new.renamed.items()}
    changed_boundary = {inverse.get(name, name) for name in changed_boundary}
    changed_ports = {port for name, port in changed_points if name == "port"}
    added = sorted(name for name in changed_boundary if new.renamed.get(name, name) not in old.cells)
    kept = {new.renamed.get(name, name) for name in new.cells}
    removed = sorted(name for name in old.cells if old.is_boundary(name) and name not in kept)
    print(f"cones: {len(changed_boundary)} flip-flops, clock gates or macros and {len(changed_ports)} outputs changed")
    print(f"cones: {len(added)} added, {len(removed)} removed")

    for name in changed_boundary:
        if name not in mapped.cells:
            sys.exit(f"cones: changed register {name} is missing from the synthesized netlist")
        if ANONYMOUS.match(name):
            sys.exit(f"cones: changed register {name} has no name")
    for name in removed:
        if name not in frozen.cells:
            sys.exit(f"cones: removed register {name} is missing from the frozen netlist")

    # Collect the cones of the changed endpoints in the synthesized netlist, up to the boundary
    changed = []
    for name in sorted(changed_boundary):
        cell = mapped.cells[name]
        for pin in cell["inputs"]:
            if pin != "CLK" or not FLOP.match(cell["master"]):
                changed.append((name, pin, cell["pins"][pin]))
    for port in sorted(changed_ports):
        changed.append(("port", port, port))
    cone = {}
    stack = [net for _, _, net in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in mapped.inputs or net in CONSTANTS:
            continue
        seen.add(net)
        if net not in mapped.driver:
            sys.exit(f"cones: undriven net {net}")
        name, _ = mapped.driver[net]
        if mapped.is_boundary(name):
            continue
        cone[name] = mapped.cells[name]
        stack.extend(mapped.cells[name]["pins"][pin] for pin in mapped.cells[name]["inputs"])

    # Describe each net of the patch by its source
    def source(net):
        if net in mapped.inputs:
            return {"port": net}
        if net in CONSTANTS:
            sys.exit(f"cones: constant {net} in a cone")
        name, pin = mapped.driver[net]
        if name in cone or name in added:
            return {"new": net}
        return {"instance": renamed.get(name, name), "pin": pin}

    cells = []
    for name in sorted(cone) + added:
        cell = mapped.cells[name]
        pins = {}
        for pin, net in sorted(cell["pins"].items()):
            if pin in cell["outputs"]:
                pins[pin] = {"new": net}
            elif pin == "CLK" and FLOP.match(cell["master"]):
                pins[pin] = {"clock": net, "source": source(net)}
            else:
                pins[pin] = source(net)
        cells.append({"name": name, "master": cell["master"], "added": name in added, "pins": pins})
    endpoints = [{"instance": name, "pin": pin, "net": source(net)} for name, pin, net in changed
                 if name not in added]
    def words(spec):
        if "new" in spec:
            return f"new {{{spec['new']}}}"
        if "port" in spec:
            return f"port {{{spec['port']}}}"
        return f"instance {{{spec['instance']}}} {spec['pin']}"

    lines = [f"# Generated by eco/cones.py from {args.new} against {args.old}; do not edit"]
    for cell in cells:
        lines.append(f"eco_cell {{{cell['name']}}} {cell['master']} {int(cell['added'])}")
        for pin, spec in cell["pins"].items():
            if "clock" in spec:
                lines.append(f"eco_clock {{{cell['name']}}} {pin} {words(spec['source'])}")
            else:
                lines.append(f"eco_pin {{{cell['name']}}} {pin} {words(spec)}")
    for endpoint in endpoints:
        lines.append(f"eco_endpoint {{{endpoint['instance']}}} {endpoint['pin']} {words(endpoint['net'])}")
    for name in removed:
        lines.append(f"eco_remove {{{name}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"cones: {len(cone)} logic cells and {len(added)} registers to add, {len(endpoints)} endpoints to reconnect")
    for name, pin, _ in changed:
        print(f"cones: changed {name}/{pin}")
    print(f"cones: wrote {args.out}")


if __name__ == "__main__":
    main()
