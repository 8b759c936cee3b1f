#!/usr/bin/env python3
# Scan flush simulation of the layout netlist

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "scripts" / "scan_flush" / "scan_flush_tb.sv"
MACRO_MODELS = ROOT / "tb" / "macros"
TOP = "lugano_cal"

CHAIN_CLOCKS = ["clk_core"] * 8 + ["rx_clk", "reg_clk"]
SCAN_CELLS = {"SDFHx1": "rise", "SDFLx1": "fall"}
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Cycles of flip-flop state read in the pseudo-random part of the stream
SNAPSHOT = 32

failures = []


def say(message):
    print(f"scan_flush: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    failures.append(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def load_chains(path):
    try:
        chains = json.loads(path.read_text())["chains"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the chains from {path}: {error}")
        return None
    if len(chains) != len(CHAIN_CLOCKS):
        fail(f"{path} lists {len(chains)} chains, not {len(CHAIN_CLOCKS)}")
        return None
    loaded = []
    for position, chain in enumerate(chains):
        try:
            index = int(chain["index"])
            clock = str(chain["clock"])
            length = int(chain["length"])
            inverting = chain["inverting"]
            flops = [unescape(str(name)) for name in chain["flops"]]
        except (KeyError, TypeError, ValueError) as error:
            fail(f"chain entry {position} is malformed: {error}")
            return None
        if index != position:
            fail(f"chain entry {position} has index {index}")
        if clock != CHAIN_CLOCKS[position]:
            fail(f"chain {position} is on {clock}, not {CHAIN_CLOCKS[position]}")
        if not isinstance(inverting, bool):
            fail(f"chain {position} records polarity {inverting!r}, not true or false")
        if length < 1:
            fail(f"chain {position} records length {length}")
            return None
        if length != len(flops):
            fail(f"chain {position} records length {length} but lists {len(flops)} flip-flops")
        loaded.append({"index": position, "clock": clock, "length": length, "inverting": bool(inverting),
                       "flops": flops})
    return loaded


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
        return None, None, None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if modules != [TOP]:
        fail(f"the netlist defines modules {modules}, expected {TOP} alone")
    instances = {}
    pins = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, flags=re.M | re.S):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        instances[name] = cell
        pins[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    return text, instances, pins


def kit_modules(kit):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            fail(f"missing cell model file {path}")
            continue
        text = path.read_text()

        # Keep one copy of each primitive, which several files repeat
        for block in re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.M | re.S):
            primitive = re.match(r"primitive\s+(\w+)", block).group(1)
            if primitives.setdefault(primitive, block) != block:
                fail(f"primitive {primitive} differs between the cell model files")
        for block in re.findall(r"^module\b.*?^endmodule\b", text, flags=re.M | re.S):
            modules[re.match(r"module\s+(\w+)", block).group(1)] = block
    return modules, list(primitives.values())


def flop_process(block):
    # Replace the flip-flop primitives by nonblocking processes
    # A primitive's output changes at once, so a flip-flop behind more clock buffers or a clock gate would take its
    # neighbour's new value and the zero-delay chain would skip a bit; Verilator evaluates even one clock's
    # primitive flip-flops in turn.
    block, plain = re.subn(r"^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);",
                           r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;",
                           block, flags=re.M)
    block, reset = re.subn(r"^(\s*)altos_dff_sr_0 \((\w+), notifier, (\w+), (\w+), (\w+), (\w+), xcr_0\);",
                           r"\1reg \2_state;\n\1always @(posedge \3 or posedge \5 or posedge \6)\n"
                           r"\1\1if (\6) \2_state <= 1'b0;\n\1\1else if (\5) \2_state <= 1'b1;\n"
                           r"\1\1else \2_state <= \4;\n\1assign \2 = \2_state;",
                           block, flags=re.M)
    return block, plain + reset


def write_cell_library(cells, kit, build):
    # Rename the kit's RVT models for the L and SL flavours, which behave alike
    modules, primitives = kit_modules(kit)
    macros = {path.stem: path for path in sorted(MACRO_MODELS.glob("*.sv"))}
    lines = [f"// Generated by scripts/scan_flush.py from the cell models in {kit}", "`timescale 1ns/10ps", ""]
    lines += primitives
    used_macros = []
    missing = []
    for cell in sorted(cells):
        if cell in macros:
            used_macros.append(macros[cell])
            continue
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        block = re.sub(rf"^module\s+{base}\b", f"module {cell}", modules[base])
        block, edits = flop_process(block)
        if re.match(r"(SDF|DFF)", cell) and edits != 1:
            fail(f"cannot find the storage primitive of {cell} in its model")
        lines += ["`celldefine", block, "`endcelldefine", ""]
    if missing:
        fail(f"no model for cells {', '.join(missing)}")
        return None
    library = build / "cells.v"
    library.write_text("\n".join(lines) + "\n")
    say(f"cell library: {len(cells) - len(used_macros)} cell models from {kit}, "
        f"macro models {', '.join(path.name for path in used_macros)}")
    return [library] + used_macros


def check_netlist(chains, text, instances):
    # Check ports, scan cells and chain membership before simulating
    for port in ["test_mode", "scan_en", "scan_in", "scan_out", "clk_core", "rx_clk", "reg_clk"]:
        if not re.search(rf"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?{port}\s*;", text, flags=re.M):
            fail(f"the netlist has no port {port}")
    scan_cells = {name for name, cell in instances.items() if cell.rsplit("_ASAP7", 1)[0] in SCAN_CELLS}
    seen = {}
    for chain in chains:
        edges = []
        for position, flop in enumerate(chain["flops"]):
            cell = instances.get(flop)
            if cell is None:
                fail(f"chain {chain['index']} position {position}: no instance {flop} in the netlist")
                continue
            kind = cell.rsplit("_ASAP7", 1)[0]
            if kind not in SCAN_CELLS:
                fail(f"chain {chain['index']} position {position}: {flop} is a {cell}, not a scan cell")
                continue
            if flop in seen:
                fail(f"{flop} is listed in chain {seen[flop]} and chain {chain['index']}")
            seen[flop] = chain["index"]
            edges.append(SCAN_CELLS[kind])
        if edges != sorted(edges, key=lambda edge: edge != "fall"):
            fail(f"chain {chain['index']} has a rising-edge scan cell ahead of a falling-edge one")
        chain["falling"] = edges.count("fall")
    unlisted = sorted(scan_cells - set(seen))
    if unlisted:
        fail(f"{len(unlisted)} scan cells are in no chain, first {unlisted[0]}")
    say(f"netlist: {len(instances)} instances, {len(scan_cells)} scan cells, {len(seen)} listed in the chains")


def check_clock_gates(instances, pins):
    # Follow each clock gate's test enable back through buffers to the scan_en pin
    drivers = {}
    for name, cell in instances.items():
        if re.match(r"(BUF|HB)", cell) and "A" in pins[name] and "Y" in pins[name]:
            drivers[pins[name]["Y"]] = pins[name]["A"]
    gates = [name for name, cell in instances.items() if cell.startswith("ICG")]
    enabled = 0
    for gate in gates:
        net = pins[gate].get("SE")
        for _ in range(32):
            if net not in drivers:
                break
            net = drivers[net]
        if net == "scan_en":
            enabled += 1
        else:
            fail(f"clock gate {gate} takes its test enable from {net}, not scan_en")
    if not gates:
        fail("the netlist has no clock gate")
    say(f"clock gates: {enabled} of {len(gates)} take their test enable from scan_en")


def prbs15(count):
    state = 0x7FFF
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def make_streams(longest, chains):
    # Build 0011 (rotated per chain), a lone 1 and a lone 0, pseudo-random bits, then 0011 to drain
    pattern_length = -(-(longest + 16) // 4) * 4
    markers = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
    random_length = longest + SNAPSHOT + 16
    drain_length = longest + 8
    sequence = prbs15(32767)
    if chains * random_length > len(sequence):
        fail(f"chains of {longest} flip-flops need more pseudo-random bits than one PRBS15 period")
        return None, None
    streams = []
    for chain in range(chains):
        rotate = [1 if (step + chain) % 4 >= 2 else 0 for step in range(pattern_length)]
        random = sequence[chain * random_length:(chain + 1) * random_length]
        drain = [1 if (step + chain) % 4 >= 2 else 0 for step in range(drain_length)]
        streams.append(rotate + markers + random + drain)

    # Read the flip-flops once every chain holds pseudo-random bits only
    snapshot_first = pattern_length + len(markers) + longest + 8
    return streams, snapshot_first


def write_flop_task(chains, build):
    lines = ["// Generated by scripts/scan_flush.py from the chain record", "",
             "task automatic dump_flops(input int cycle);"]
    for chain in chains:
        lines.append(f"  $fwrite(results, \"FLOPS %0d {chain['index']} \", cycle);")
        for first in range(0, len(chain["flops"]), 64):
            group = chain["flops"][first:first + 64]
            formats = "%b" * len(group)
            values = ", ".join(f"dut.{reference(flop)}.QN" for flop in group)
            lines.append(f"  $fwrite(results, \"{formats}\", {values});")
        lines.append("  $fwrite(results, \"\\n\");")
    lines.append("endtask")
    (build / "flops.svh").write_text("\n".join(lines) + "\n")


def run_tool(command, log, timeout, cwd):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s")
        return None, 0.0
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
        return None, 0.0
    log.write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    return result, time.monotonic() - started


def compile_verilator(sources, netlist, build, jobs, timeout):
    objects = build / "verilator"
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb", "--timescale", "1ns/10ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
               "--x-initial", "unique", "-j", str(jobs), "--build-jobs", str(jobs), "-Mdir", str(objects),
               "-I" + str(build), "-o", "scan_flush_sim", "-CFLAGS", "-O1"]
    command += [str(path) for path in sources + [netlist, BENCH]]
    say(f"compiling with {shutil.which('verilator')} ({jobs} jobs)")
    result, elapsed = run_tool(command, build / "compile.log", timeout, build)
    if result is None:
        return None
    # List the warning kinds, leaving out the cell models' specify blocks, which a zero-delay run does not need
    warnings = sorted(set(re.findall(r"%Warning-(\w+)", result.stdout + result.stderr)) - {"SPECIFYIGN"})
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:], end="")
        fail(f"verilator exited with {result.returncode}, see {build / 'compile.log'}")
        return None
    say(f"compiled in {elapsed:.0f} s, warning kinds: {', '.join(warnings) if warnings else 'none'}")
    return [str(objects / "scan_flush_sim"), "+verilator+rand+reset+2", "+verilator+seed+11", "+verilator+quiet"]


def compile_icarus(sources, netlist, build, timeout):
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-I", str(build), "-o", str(build / "scan_flush.vvp")]
    command += [str(path) for path in sources + [netlist, BENCH]]
    say(f"compiling with {shutil.which('iverilog')}")
    result, elapsed = run_tool(command, build / "compile.log", timeout, build)
    if result is None:
        return None
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:], end="")
        fail(f"iverilog exited with {result.returncode}, see {build / 'compile.log'}")
        return None
    messages = len((result.stdout + result.stderr).splitlines())
    say(f"compiled in {elapsed:.0f} s, {messages} compiler messages")
    return ["vvp", "-n", str(build / "scan_flush.vvp")]


def simulate(command, plusargs, build, timeout):
    say("simulating")
    started = time.monotonic()
    try:
        process = subprocess.Popen(command + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=build)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
        return False

    # Stop the simulator once it runs past the time-out
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    with open(build / "simulation.log", "w") as log:
        log.write(" ".join(command + plusargs) + "\n")
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith("scan_flush_tb: ERROR"):
                fail(line)
            elif line.startswith("scan_flush_tb: "):
                print(line, flush=True)
            elif re.fullmatch(r"- \S+:\d+: Verilog \$finish|\S+:\d+: \$finish called at \d+ \(\S+\)", line.strip()):
                continue
            else:
                fail(f"unparsed simulator line: {line}")
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        fail(f"the simulation ran past {timeout} s")
        return False
    if process.returncode != 0:
        fail(f"the simulation exited with {process.returncode}")
        return False
    say(f"simulated in {time.monotonic() - started:.0f} s")
    return True


def parse_results(path, cycles, chains):
    outputs = {}
    flops = {}
    done = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"no results: {error}")
        return None, None
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "OUT" and words[1].isdigit() and re.fullmatch(r"[01xz]{10}", words[2]):
            outputs[int(words[1])] = words[2]
        elif len(words) == 4 and words[0] == "FLOPS" and words[1].isdigit() and words[2].isdigit() \
                and re.fullmatch(r"[01xz]+", words[3]):
            flops[(int(words[1]), int(words[2]))] = words[3]
        elif words == ["DONE", str(cycles)]:
            done = True
        else:
            fail(f"unparsed result line: {line[:120]}")
    if not done:
        fail("the simulation did not reach its last cycle")
        return None, None
    if sorted(outputs) != list(range(cycles)):
        fail(f"scan_out was strobed in {len(outputs)} of {cycles} cycles")
        return None, None
    for chain in chains:
        for cycle, bits in ((key[0], value) for key, value in flops.items() if key[1] == chain["index"]):
            if len(bits) != len(chain["flops"]):
                fail(f"chain {chain['index']} cycle {cycle}: {len(bits)} flip-flop values, not {len(chain['flops'])}")
                return None, None
    return outputs, flops


def expected(stream, cycle, delay, inverting):
    if cycle - delay < 0 or cycle - delay >= len(stream):
        return None
    return str(stream[cycle - delay] ^ int(inverting))


def compare(observed, stream, delay, inverting):
    wrong = []
    for cycle in range(delay, len(observed)):
        if observed[cycle] != expected(stream, cycle, delay, inverting):
            wrong.append(cycle)
    return wrong


def judge_output(chain, observed, stream):
    # Check every bit at scan_out after exactly the recorded length, with the recorded polarity
    length = chain["length"]
    inverting = chain["inverting"]
    wrong = compare(observed, stream, length, inverting)
    checked = len(observed) - length
    if not wrong:
        return True, f"{checked} bits out after {length} cycles, {'inverted' if inverting else 'true'}"

    # Find the delay and polarity that the chain does show, if any
    for delay in range(max(1, length - 64), length + 65):
        for polarity in (inverting, not inverting):
            if delay == length and polarity == inverting:
                continue
            if not compare(observed, stream, delay, polarity):
                notes = [f"every bit arrives after {delay} cycles"]
                if delay != length:
                    cycles = abs(delay - length)
                    notes.append(f"{cycles} cycle{'s' if cycles > 1 else ''} {'late' if delay > length else 'early'}"
                                 f" against the recorded length {length}")
                if polarity != inverting:
                    notes.append(f"{'inverted' if polarity else 'true'} against the recorded "
                                 f"{'inverted' if inverting else 'true'}")
                return False, ", ".join(notes)
    first = wrong[0]
    unknown = sum(1 for cycle in wrong if observed[cycle] in "xz")
    return False, (f"{len(wrong)} of {checked} bits wrong ({unknown} unknown), first at cycle {first}: "
                   f"{observed[first]} for {expected(stream, first, length, inverting)}")


def judge_flops(chain, flops, streams, snapshot_first, lookup):
    # Check that each listed flip-flop holds the bit of its position, in either polarity
    index = chain["index"]
    stream = streams[index]
    windows = ["".join(flops[(snapshot_first + step, index)][position] for step in range(SNAPSHOT))
               for position in range(len(chain["flops"]))]
    misplaced = []
    for position, window in enumerate(windows):
        wanted = "".join(str(stream[snapshot_first + step - 1 - position]) for step in range(SNAPSHOT))
        inverse = wanted.translate(str.maketrans("01", "10"))
        if window not in (wanted, inverse):
            misplaced.append((position, window))
    for position, window in misplaced[:5]:
        found = lookup.get(window)
        where = f"holds the bits of chain {found[0]} position {found[1]}" if found else f"holds {window}"
        say(f"     chain {index} position {position} {chain['flops'][position]} {where}")
    if misplaced:
        return False, f"{len(misplaced)} of {len(windows)} flip-flops out of their recorded scan position"
    return True, f"all {len(windows)} flip-flops in their recorded scan position"


def window_lookup(chains, streams, snapshot_first):
    lookup = {}
    for chain in chains:
        stream = streams[chain["index"]]
        for position in range(len(chain["flops"])):
            window = "".join(str(stream[snapshot_first + step - 1 - position]) for step in range(SNAPSHOT))
            for key in (window, window.translate(str.maketrans("01", "10"))):
                if key in lookup:
                    fail(f"the stimulus is ambiguous: chain {chain['index']} position {position} "
                         f"repeats chain {lookup[key][0]} position {lookup[key][1]}")
                lookup[key] = (chain["index"], position)
    return lookup


def main():
    parser = argparse.ArgumentParser(description="Scan flush simulation of the lugano_cal layout netlist")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "5_place.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build" / "flow" / "scan_chains.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan_flush")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=8, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each tool run in seconds")
    args = parser.parse_args()
    started = time.monotonic()

    # Find the tools and the cell models
    tools = ["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"]
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    for path in [args.netlist, args.chains, BENCH]:
        if not path.is_file():
            fail(f"missing {path}")
    if failures:
        return
    version = subprocess.run([tools[0], "--version" if tools[0] == "verilator" else "-V"], capture_output=True,
                             text=True).stdout.splitlines()
    say(f"using {shutil.which(tools[0])}, {version[0] if version else 'no version line'}")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    say(f"netlist {args.netlist}, chains {args.chains}, simulator {args.simulator}")

    # Read the chain record and the netlist
    chains = load_chains(args.chains)
    if chains is None:
        return
    text, instances, pins = read_netlist(args.netlist)
    if text is None:
        return
    check_netlist(chains, text, instances)
    check_clock_gates(instances, pins)
    for chain in chains:
        falling = f", {chain['falling']} falling-edge first" if chain["falling"] else ""
        say(f"chain {chain['index']}: {chain['clock']}, {chain['length']} flip-flops{falling}, "
            f"{'inverting' if chain['inverting'] else 'not inverting'}")

    # Write the run-time cell library, stimulus and flip-flop dump
    build = Path(os.path.abspath(args.build))
    build.mkdir(parents=True, exist_ok=True)
    sources = write_cell_library(set(instances.values()), kit, build)
    if sources is None:
        return
    longest = max(max(chain["length"], len(chain["flops"])) for chain in chains)
    streams, snapshot_first = make_streams(longest, len(chains))
    if streams is None:
        return
    cycles = len(streams[0])
    lookup = window_lookup(chains, streams, snapshot_first)
    with open(build / "stimulus.mem", "w") as stimulus:
        stimulus.write("// Generated by scripts/scan_flush.py, scan_in[9:0] for each cycle\n")
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    write_flop_task(chains, build)
    say(f"stimulus: {cycles} cycles, flip-flop state read in cycles {snapshot_first} to "
        f"{snapshot_first + SNAPSHOT - 1}")

    # Compile and run
    netlist = Path(os.path.abspath(args.netlist))
    if args.simulator == "verilator":
        command = compile_verilator(sources, netlist, build, args.jobs, args.timeout)
    else:
        command = compile_icarus(sources, netlist, build, args.timeout)
    if command is None:
        return
    results = build / "results.txt"
    if results.exists():
        results.unlink()
    plusargs = [f"+stimulus={build / 'stimulus.mem'}", f"+results={results}", f"+cycles={cycles}",
                f"+snapshot_first={snapshot_first}", f"+snapshot_count={SNAPSHOT}"]
    if not simulate(command, plusargs, build, args.timeout):
        return
    outputs, flops = parse_results(results, cycles, chains)
    if outputs is None:
        return

    # Judge each chain
    for chain in chains:
        index = chain["index"]
        observed = [outputs[cycle][9 - index] for cycle in range(cycles)]
        output_ok, output_note = judge_output(chain, observed, streams[index])
        flops_ok, flops_note = judge_flops(chain, flops, streams, snapshot_first, lookup)
        if output_ok and flops_ok:
            say(f"pass chain {index}: {output_note}; {flops_note}")
        else:
            for ok, note in ((output_ok, output_note), (flops_ok, flops_note)):
                if not ok:
                    fail(f"chain {index}: {note}")
    say(f"total run time {time.monotonic() - started:.0f} s")


try:
    main()
except Exception:
    traceback.print_exc()
    failures.append("crash")

if failures:
    say(f"{len(failures)} failures")
    print("SCAN FLUSH FAIL")
    sys.exit(1)
print("SCAN FLUSH PASS")
