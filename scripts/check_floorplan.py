#!/usr/bin/env python3
# Floorplan and scan check

import json
import re
import subprocess
import sys
from pathlib import Path

import odb

SETTINGS_DUMP = r"""
source flow/settings.tcl
foreach name {die_width die_rows edge_rows row_height halo_rows target_utilization utilization_tolerance
              macro_halo_x macro_halo_y min_channel scan_chains core_chains min_signal_layer max_signal_layer
              power_layers link_clocks pin_layers} {
  puts "value $name [set $name]"
}
foreach column $columns {
  puts "column $column"
}
foreach entry $register_files {
  puts "register_file $entry"
}
dict for {edge groups} $pin_groups {
  foreach group $groups {
    puts "pin_group $edge $group"
  }
}
"""

failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def read_settings():
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read flow/settings.tcl: {result.stderr.strip()}")
    settings = {"columns": [], "register_files": [], "pin_groups": []}
    for line in result.stdout.splitlines():
        kind, *words = line.split()
        if kind == "value":
            name, *value = words
            settings[name] = value if len(value) != 1 else value[0]
        elif kind == "column":
            settings["columns"].append(words)
        elif kind == "register_file":
            settings["register_files"].append(words)
        elif kind == "pin_group":
            settings["pin_groups"].append((words[0], expand(words[1:])))
    return settings


def expand(items):
    pins = []
    for item in items:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if bus:
            name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            pins += [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            pins.append(item)
    return pins


def corners(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def area(box, dbu):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(block, settings, dbu):
    die = block.getDieArea()
    height = int(settings["die_rows"]) * float(settings["row_height"])
    check(abs(die.dx() / dbu - float(settings["die_width"])) < 0.06 and abs(die.dy() / dbu - height) < 0.001,
          f"outline {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
    core = block.getCoreArea()
    core_area = area((core.xMin(), core.yMin(), core.xMax(), core.yMax()), dbu)
    # Count cells, taps and macros; fill and decap cells (class CORE SPACER) of a final database are not logic
    used = sum(area(corners(inst), dbu) for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
    utilization = 100 * used / core_area
    target = 100 * float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check(abs(utilization - target) <= tolerance,
          f"utilization {utilization:.1f}% of the core, target {target:.0f} +- {tolerance:.0f}")


def check_macros(block, settings, dbu):
    halo_x = round(float(settings["macro_halo_x"]) * dbu)
    halo_y = round(float(settings["macro_halo_y"]) * dbu)
    bank_y = round(int(settings["halo_rows"]) * float(settings["row_height"]) * dbu)
    planned = [(name, value) for name, value in settings["columns"] if name not in ("logic", "channel")]
    planned += [(entry[0], entry[1]) for entry in settings["register_files"]]
    macros = {}
    for name, orientation in planned:
        inst = block.findInst(f"{name}.u_macro")
        if inst is None or not inst.getMaster().isBlock():
            check(False, f"macro {name}.u_macro exists")
            continue
        macros[name] = inst
        x, y = corners(inst)[:2]
        on_grid = x % round(0.054 * dbu) == 0 and y % round(0.27 * dbu) == 0 and y % round(0.048 * dbu) == 0
        check(inst.getOrient() == orientation and inst.getPlacementStatus() in ("FIRM", "LOCKED") and on_grid,
              f"macro {name} {inst.getOrient()} at ({x / dbu:.3f}, {y / dbu:.3f}), fixed, on grid")
    all_blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(all_blocks) == len(planned), f"{len(all_blocks)} macros, {len(planned)} planned")

    # Bank columns west to east, channels between them
    x = None
    previous = None
    channel = False
    for name, value in settings["columns"]:
        if name == "logic":
            previous, channel = None, False
        elif name == "channel":
            channel = True
        elif name in macros:
            west, south, east, _ = corners(macros[name])
            check(south == bank_y, f"macro {name} stands {settings['halo_rows']} rows above the die edge")
            if x is not None:
                check(west >= x, f"macro {name} lies east of the column before it")
            if previous is not None and channel:
                width = (west - previous) / dbu
                check(width >= float(settings["min_channel"]), f"channel west of {name} is {width:.2f} um wide")
            x = previous = east
            channel = False

    # Keep-outs: no row and no standard cell inside a macro's halo
    keep_outs = []
    for inst in all_blocks:
        west, south, east, north = corners(inst)
        keep_outs.append((inst.getName(), (west - halo_x, south - halo_y, east + halo_x, north + halo_y)))
    rows_inside = [row.getName() for row in block.getRows() for name, zone in keep_outs
                   if overlaps((row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax()), zone)]
    check(not rows_inside, f"no row inside a macro halo ({len(rows_inside)} found)")
    cells_inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cells_inside += [inst.getName() for name, zone in keep_outs if overlaps(corners(inst), zone)]
    check(not cells_inside, f"no standard cell inside a macro halo ({len(cells_inside)} found{': ' + cells_inside[0] if cells_inside else ''})")


def check_pins(block, settings, dbu):
    die = block.getDieArea()
    layers = dict(zip(settings["pin_layers"][0::2], settings["pin_layers"][1::2]))
    seen = set()
    for edge, group in settings["pin_groups"]:
        positions = []
        for name in group:
            seen.add(name)
            term = block.findBTerm(name)
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()] if term else []
            if not boxes:
                check(False, f"pin {name} is placed")
                continue
            box = boxes[0]
            side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin()}[edge]
            if not side or box.getTechLayer().getName() != layers[edge]:
                check(False, f"pin {name} on the {edge} edge on {layers[edge]}")
            positions.append((box.yMin() + box.yMax()) // 2 if edge != "south" else (box.xMin() + box.xMax()) // 2)
        ordered = all(b < a for a, b in zip(positions, positions[1:])) if edge != "south" \
            else all(b > a for a, b in zip(positions, positions[1:]))
        check(ordered and len(positions) == len(group), f"{edge} pins {group[0]} to {group[-1]} in order")
        for clock in settings["link_clocks"]:
            if clock in group:
                middle = (positions[0] + positions[-1]) / 2
                pitch = abs(positions[1] - positions[0])
                offset = abs(positions[group.index(clock)] - middle)
                check(offset <= pitch, f"{clock} sits in the middle of its lanes ({offset / dbu:.2f} um off)")
    signal_terms = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    unplanned = sorted(set(signal_terms) - seen)
    check(not unplanned, f"every port has a planned place ({len(unplanned)} without{': ' + unplanned[0] if unplanned else ''})")


def driver_through_buffers(net):
    inversions = 0
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            return None, inversions, net
        master = driver.getInst().getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("INV")):
            return driver.getInst(), inversions, net
        inversions += master.startswith("INV")
        net = driver.getInst().findITerm("A").getNet()
    return None, inversions, None


def trace_clock(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return None
        terms = net.getBTerms()
        if terms:
            return terms[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inputs = [term for term in driver.getInst().getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def check_scan(block, settings, record_path):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    chained = set()
    chains = []
    for index in range(int(settings["scan_chains"])):
        port = block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port else None
        chain = []
        inversions = 0
        while True:
            inst, inverted, net = driver_through_buffers(net)
            inversions += inverted
            if inst is None or not inst.getMaster().getName().startswith("SDF") or inst.getName() in chained:
                break
            chained.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("SI").getNet()
        reached = inst is None and net is not None and any(term.getName() == f"scan_in[{index}]" for term in net.getBTerms())
        if not chain or not reached:
            check(False, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]")
            continue
        chain.reverse()
        clocks = {trace_clock(inst.findITerm("CLK")) for inst in chain}
        edges = "".join("L" if inst.getMaster().getName().startswith("SDFL") else "H" for inst in chain)
        core_chains = int(settings["core_chains"])
        expected = "clk_core" if index < core_chains else ("rx_clk" if index == core_chains else "reg_clk")
        check(clocks == {expected} and re.fullmatch("L*H*", edges) is not None,
              f"chain {index}: {len(chain)} flip-flops on {', '.join(sorted(str(clock) for clock in clocks))}, falling-edge ones first")
        chains.append((index, len(chain), (len(chain) + inversions) % 2 == 1))
    check(len(chains) == int(settings["scan_chains"]), f"{len(chains)} scan chains, {settings['scan_chains']} planned")
    check(chained == flops, f"every scan flip-flop is in a chain ({len(flops - chained)} left out)")
    record = json.loads(Path(record_path).read_text())
    recorded = {entry["index"]: (entry["length"], entry["inverting"]) for entry in record["chains"]}
    check(all(recorded.get(index) == (length, inverting) for index, length, inverting in chains),
          "recorded chain lengths and polarities match the netlist")


def check_layers(block, settings):
    tech = block.getTech()
    check(settings["min_signal_layer"] == "M2" and settings["max_signal_layer"] == "M7"
          and settings["power_layers"] == ["M8", "M9"], "settings keep signals on M2 to M7 and power on M8 and M9")
    top = tech.findLayer(settings["max_signal_layer"]).getRoutingLevel()
    bottom = tech.findLayer(settings["min_signal_layer"]).getRoutingLevel()
    high = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
            for pin in term.getBPins() for box in pin.getBoxes()
            if not bottom <= box.getTechLayer().getRoutingLevel() <= top]
    check(not high, f"signal pins on M2 to M7 ({len(high)} outside)")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if not box.isVia()}
        pins = {box.getTechLayer().getName() for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()}
        check(set(settings["power_layers"]) <= layers and pins == {settings["power_layers"][-1]},
              f"{name} straps on {', '.join(sorted(layers & {'M7', 'M8', 'M9'}))}, pins on {', '.join(sorted(pins))}")
    check(block.getMinRoutingLayer() == bottom and block.getMaxRoutingLayer() == top,
          f"the database routes signals on M2 to M7 (levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()})")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python scripts/check_floorplan.py PLACED.odb")
    settings = read_settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_floorplan: reading {sys.argv[1]}")
    check_outline(block, settings, dbu)
    check_macros(block, settings, dbu)
    check_pins(block, settings, dbu)
    check_scan(block, settings, Path(sys.argv[1]).parent / "scan_chains.json")
    check_layers(block, settings)
    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} checks")
        sys.exit(1)
    print("check_floorplan: passed")


main()
