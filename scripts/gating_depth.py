#!/usr/bin/env python3
# Clock gating depth

import argparse
import os
import re
import sys

import odb

GATE = re.compile(r"ICGx\w*_ASAP7\w*")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7\w*")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7\w*")
LATCH = re.compile(r"(DHL|DLL)\w*_ASAP7\w*")


def report(message):
    print(f"gating_depth: {message}", flush=True)


def finish(passed):
    report("PASS" if passed else "FAIL")
    # openroad -python turns every SystemExit into status 1 with a traceback
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def tied_high(inst):
    term = inst.findITerm("ENA")
    net = term.getNet() if term else None
    if net is None:
        return False
    drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].startswith("TIEHI")


def trace(root_net):
    """Walk the clock network from the root net and sort every sink it reaches."""
    flops = []
    macros = []
    strays = []
    gates = {}
    repeaters = set()
    pending = [(root_net, ())]
    seen = set()
    while pending:
        net, chain = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            name = master.getName()
            pin = term.getMTerm().getName()
            if master.isBlock():
                macros.append((inst.getName(), name, pin, len(chain)))
            elif GATE.fullmatch(name) and pin == "CLK":
                gates[inst.getName()] = (len(chain) + 1, tied_high(inst))
                pending += [(out, chain + (inst.getName(),)) for out in output_nets(inst)]
            elif REPEATER.fullmatch(name):
                repeaters.add(inst.getName())
                pending += [(out, chain) for out in output_nets(inst)]
            elif FLOP.fullmatch(name) and pin == "CLK":
                flops.append((inst.getName(), chain))
            elif LATCH.fullmatch(name) and pin == "CLK":
                strays.append((inst.getName(), name, pin, "latch clock pin"))
            elif GATE.fullmatch(name) or FLOP.fullmatch(name) or LATCH.fullmatch(name):
                strays.append((inst.getName(), name, pin, "clock on a data pin"))
            else:
                # Other logic in the tree is followed, so its sinks still count, but it is listed
                strays.append((inst.getName(), name, pin, "clock through logic"))
                pending += [(out, chain) for out in output_nets(inst)]
    return flops, macros, strays, gates, repeaters


def group_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description="Share of a clock's flip-flops behind a gate in the first levels of its tree")
    parser.add_argument("database", help="placed, clock tree or final .odb")
    parser.add_argument("--clock", default="clk_core", help="clock port to trace from")
    parser.add_argument("--levels", type=int, default=2, help="deepest gate level that counts")
    parser.add_argument("--limit", type=float, default=90.0, help="smallest gated share, percent")
    parser.add_argument("--depth", type=int, default=1, help="name components that make a group")
    args = parser.parse_args()

    # Read the database
    if not os.path.isfile(args.database):
        report(f"FAIL no database {args.database}")
        finish(False)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        report(f"FAIL {args.database} holds no block")
        finish(False)
    report(f"reading {args.database}, block {block.getName()}, clock {args.clock}")
    port = block.findBTerm(args.clock)
    if port is None or port.getNet() is None:
        report(f"FAIL no port {args.clock} with a net")
        finish(False)

    # Trace the tree
    flops, macros, strays, gates, repeaters = trace(port.getNet())
    report(f"{len(flops)} flip-flops, {len(gates)} clock gates and {len(macros)} macro clock pins reached "
           f"through {len(repeaters)} buffers and inverters")
    passed = True
    if not flops:
        report(f"FAIL no flip-flop is clocked from {args.clock}")
        finish(False)

    # List the gates by level
    for gate, (level, always) in sorted(gates.items(), key=lambda item: (item[1], item[0])):
        behind = sum(1 for _, chain in flops if gate in chain)
        note = ", enable tied high" if always else ""
        report(f"gate  level {level}  {behind:6} flip-flops  {gate}{note}")

    # List the macro clock pins, which are never gated
    for inst, master, pin, level in sorted(macros):
        state = "ungated" if level == 0 else f"FAIL behind {level} gates"
        report(f"macro {inst}/{pin} ({master}) {state}")
        if level:
            passed = False

    # List anything else the clock reaches
    for inst, master, pin, kind in sorted(strays):
        report(f"FAIL {kind}: {inst}/{pin} ({master})")
        passed = False

    # Count gated flip-flops by group
    groups = {}
    for name, chain in flops:
        counts = groups.setdefault(group_of(name, args.depth), [0, 0, 0])
        counts[0] += 1
        if 1 <= len(chain) <= args.levels:
            counts[1] += 1
        elif len(chain) > args.levels:
            counts[2] += 1
    report(f"{'group':32} {'flops':>7} {'gated':>7} {'deeper':>7} {'share':>8}")
    for group, (total, gated, deeper) in sorted(groups.items()):
        report(f"{group:32} {total:7} {gated:7} {deeper:7} {100 * gated / total:7.2f}%")
    total = len(flops)
    gated = sum(counts[1] for counts in groups.values())
    share = 100 * gated / total
    report(f"{'all':32} {total:7} {gated:7} {sum(counts[2] for counts in groups.values()):7} {share:7.2f}%")
    free = sum(1 for _, chain in flops if any(gates[gate][1] for gate in chain))
    report(f"{free} of the gated flip-flops sit behind a gate whose enable is tied high")

    # Judge the share
    print(f"FIGURE gated_flop_pct {share:.2f}")
    if share < args.limit:
        report(f"FAIL {share:.2f}% of {args.clock} flip-flops behind a gate at level 1 to {args.levels}, under {args.limit:g}%")
        passed = False
    else:
        report(f"ok   {share:.2f}% of {args.clock} flip-flops behind a gate at level 1 to {args.levels}, at least {args.limit:g}%")
    finish(passed)


main()
