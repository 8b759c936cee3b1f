#!/usr/bin/env python3
# Hold buffer and scan hop census

import json
import re
import sys
from collections import Counter
from pathlib import Path

import odb

USAGE = """usage: openroad -python scripts/hold_buffers.py classify BEFORE.odb AFTER.odb
       openroad -python scripts/hold_buffers.py hops DATABASE.odb scan_chains.json"""

HOLD_NAME = re.compile(r"hold\d+")
SEARCH_DEPTH = 64
SEARCH_LIMIT = 20000


def say(message):
    print(f"hold_buffers: {message}", flush=True)


def fail(message):
    print(f"hold_buffers: FAIL {message}", flush=True)
    sys.exit(1)


def read_block(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    say(f"read {path}: {len(block.getInsts())} instances")
    return block


def master_name(inst):
    return inst.getMaster().getName()


def is_flop(inst):
    return master_name(inst).startswith("SDF")


def is_gate(inst):
    return master_name(inst).startswith("ICG")


def is_macro(inst):
    return inst.getMaster().isBlock()


def signal_terms(inst, inputs):
    terms = []
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        if inputs and term.isInputSignal() or not inputs and term.isOutputSignal():
            terms.append(term)
    return terms


def clock_gate(inst):
    # Follow the clock pin back through tree buffers and inverters to the nearest gate, or to the clock port
    pins = [name for name in ("CLK", "clk", "wclk", "rclk") if inst.findITerm(name) is not None]
    if not pins:
        return f"{master_name(inst)} with no clock pin"
    net = inst.findITerm(pins[0]).getNet()
    for _ in range(64):
        if net is None:
            return "unclocked"
        ports = net.getBTerms()
        if ports:
            return f"{ports[0].getName()} without a gate"
        driver = net.getFirstOutput()
        if driver is None:
            return "undriven"
        inst = driver.getInst()
        if is_gate(inst):
            return inst.getName()
        inputs = signal_terms(inst, True)
        if len(inputs) != 1:
            return f"{master_name(inst)} {inst.getName()}"
        net = inputs[0].getNet()
    return "too deep"


def walk(nets, step):
    # Widen a net search level by level, where step adds what it finds on one net and names the nets beyond
    found = set()
    seen = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for net in nets:
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            if len(seen) > SEARCH_LIMIT:
                return None
            for port in net.getBTerms():
                found.add(("port", port.getName(), None))
            following.extend(step(net, found))
        nets = following
        if not nets:
            return found
    return None


def end_kind(inst):
    if is_flop(inst):
        return "flop"
    if is_gate(inst):
        return "gate"
    if is_macro(inst):
        return "macro"
    return None


def forward_step(net, found):
    # Take flip-flop, gate and macro inputs as endpoints and pass through any other cell
    beyond = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        kind = end_kind(inst)
        if kind:
            found.add((kind, term.getMTerm().getName(), inst))
        else:
            beyond.extend(output.getNet() for output in signal_terms(inst, False))
    return beyond


def backward_step(net, found):
    # Take a flip-flop, gate or macro driver as the launch and pass back through any other cell
    driver = net.getFirstOutput()
    if driver is None:
        return []
    inst = driver.getInst()
    kind = end_kind(inst)
    if kind:
        found.add((kind, driver.getMTerm().getName(), inst))
        return []
    return [term.getNet() for term in signal_terms(inst, True)]


def path_kind(endpoints):
    # Name the endpoints a buffer delays: flop SI, flop D, flop SE, gate enable, macro input, output port
    kinds = set()
    for kind, pin, inst in endpoints:
        if kind == "flop":
            kinds.add(f"flop {pin}")
        elif kind == "gate":
            kinds.add("clock gate enable")
        elif kind == "macro":
            kinds.add("macro input")
        else:
            kinds.add("output port")
    if not kinds:
        return "no endpoint"
    return " + ".join(sorted(kinds))


def gate_relation(starts, endpoints, gates):
    launch = {gates(inst) for kind, pin, inst in starts if kind in ("flop", "macro")}
    capture = {gates(inst) for kind, pin, inst in endpoints if kind in ("flop", "macro")}
    if not launch or not capture:
        return "port end", None
    if len(launch | capture) == 1:
        return "same gate", None
    pair = f"{', '.join(sorted(launch))} -> {', '.join(sorted(capture))}"
    return "different gates", pair


def classify(before_path, after_path):
    before = read_block(before_path)
    after = read_block(after_path)
    known = {inst.getName() for inst in before.getInsts() if HOLD_NAME.fullmatch(inst.getName())}
    inserted = [inst for inst in after.getInsts()
                if HOLD_NAME.fullmatch(inst.getName()) and inst.getName() not in known]
    if not inserted:
        fail(f"{after_path} holds no hold buffer (named holdN) that {before_path} lacks: "
             "give the database before hold repair first and the one after it second")
    say(f"{len(inserted)} hold buffers in {Path(after_path).name} that {Path(before_path).name} lacks")
    for inst in inserted:
        if len(signal_terms(inst, True)) != 1 or len(signal_terms(inst, False)) != 1:
            fail(f"{inst.getName()} is a {master_name(inst)}, not a one-input buffer")

    cache = {}

    def gates(inst):
        if inst.getName() not in cache:
            cache[inst.getName()] = clock_gate(inst)
        return cache[inst.getName()]

    table = Counter()
    pairs = Counter()
    shared_leaf = 0
    for count, inst in enumerate(inserted, 1):
        endpoints = walk([term.getNet() for term in signal_terms(inst, False)], forward_step)
        starts = walk([term.getNet() for term in signal_terms(inst, True)], backward_step)
        if endpoints is None or starts is None:
            fail(f"{inst.getName()}: the path search ran past {SEARCH_DEPTH} levels or {SEARCH_LIMIT} nets")
        relation, pair = gate_relation(starts, endpoints, gates)
        kind = path_kind(endpoints)
        table[(kind, relation)] += 1
        if kind == "flop SI" and relation == "same gate":
            leaves = {flop.findITerm("CLK").getNet().getName()
                      for side in (starts, endpoints) for found, pin, flop in side if found == "flop"}
            shared_leaf += len(leaves) == 1
        if pair:
            pairs[pair] += 1
        if count % 1000 == 0:
            say(f"traced {count} of {len(inserted)}")

    # Print the table: one row a path kind, one column a clock gate relation
    relations = ["same gate", "different gates", "port end"]
    kinds = sorted({kind for kind, relation in table}, key=lambda kind: -sum(table[(kind, r)] for r in relations))
    width = max(len(kind) for kind in kinds + ["Path kind"])
    print(f"{'Path kind':<{width}}  {'Same gate':>10}  {'Other gate':>10}  {'Port end':>10}  {'Total':>7}")
    for kind in kinds:
        cells = [table[(kind, relation)] for relation in relations]
        print(f"{kind:<{width}}  {cells[0]:>10}  {cells[1]:>10}  {cells[2]:>10}  {sum(cells):>7}")
    totals = [sum(table[(kind, relation)] for kind in kinds) for relation in relations]
    print(f"{'Total':<{width}}  {totals[0]:>10}  {totals[1]:>10}  {totals[2]:>10}  {sum(totals):>7}")
    if sum(totals) != len(inserted):
        fail(f"the table counts {sum(totals)} buffers, not {len(inserted)}")
    print(f"Of the flop SI buffers behind one gate, {shared_leaf} sit between flip-flops on one leaf clock net")
    print("Most frequent gate crossings (launch -> capture):")
    for pair, count in pairs.most_common(8):
        print(f"  {count:>6}  {pair}")


def hops(database_path, chains_path):
    block = read_block(database_path)
    if not Path(chains_path).is_file():
        fail(f"no chain record {chains_path}")
    chains = json.loads(Path(chains_path).read_text())["chains"]
    if not chains:
        fail(f"{chains_path} lists no chain")
    total = 0
    for chain in chains:
        gates = []
        for name in chain["flops"]:
            inst = block.findInst(name)
            if inst is None:
                fail(f"chain {chain['index']}: no instance {name} in {database_path}")
            gates.append(clock_gate(inst))
        crossings = sum(1 for previous, current in zip(gates, gates[1:]) if previous != current)
        total += crossings
        print(f"chain {chain['index']} on {chain['clock']}: {len(gates)} flip-flops behind "
              f"{len(set(gates))} gates, {crossings} hops between gates")
    print(f"all chains: {total} hops between gates")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("classify", "hops"):
        print(USAGE)
        sys.exit(2)
    if sys.argv[1] == "classify":
        classify(sys.argv[2], sys.argv[3])
    else:
        hops(sys.argv[2], sys.argv[3])


main()
