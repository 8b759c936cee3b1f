#!/usr/bin/env python3
# Receive latency over rx_clk phases

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "latency" / "rx_latency_tb.sv"
HELPERS = [ROOT / "tb" / "register_host.sv", ROOT / "tests" / "unit" / "icg_cell.sv"]
MACRO_MODELS = ROOT / "tb" / "macros"
SPECIFICATION = ROOT / "doc" / "specification.rst"
PERIOD_NS = 1.0

# Jittered runs sit on the synchronizer's sampling edge, just after and before it, and half a period away
JITTER_PS = 20.0
JITTER_PHASES = [0.0, 0.01, 0.99, 0.5]

failures = []


def say(message):
    print(f"rx_latency: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    failures.append(message)


def latency_limit():
    text = SPECIFICATION.read_text()
    table = re.search(r"list-table:: Latency from the receive pins to the channelizer input(.*?)\n\S", text, re.S)
    if table is None:
        fail("no receive latency table in the specification, section Receive link")
        return None
    total = re.search(r"\* - Total\s*\n\s*- ([0-9 or]+)\n", table.group(1))
    if total is None:
        fail("no Total row in the specification's receive latency table")
        return None
    return max(int(value) for value in re.findall(r"\d+", total.group(1)))


def build(build_dir, rtl_dir, defines):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [rtl_dir / Path(name).name for name in design["files"]]
    sources = [BENCH] + HELPERS + sorted(MACRO_MODELS.glob("*.sv")) + rtl
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
        return None
    image = build_dir / "rx_latency_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "rx_latency_tb", "-o", str(image)]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in sources]
    say(f"compiling {len(rtl)} RTL files from {rtl_dir} with iverilog{' -D' + ' -D'.join(defines) if defines else ''}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (build_dir / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog exited with {result.returncode}, see {build_dir / 'compile.log'}")
        return None
    return image


def simulate(image, case, cycles, timeout):
    name, phase, jitter = case
    log = image.parent / f"{name}.log"
    command = ["vvp", "-n", str(image), f"+phase={phase}", f"+jitter_ps={jitter}", f"+cycles={cycles}", "+seed=7"]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return case, None, f"ran past {timeout} s", time.time() - started
    log.write_text(result.stdout + result.stderr)
    return case, result, log, time.time() - started


def judge(case, result, detail, limit_cycles):
    name, phase, jitter = case
    if result is None:
        fail(f"{name}: {detail}")
        return None
    lines = result.stdout.splitlines()
    acquisitions = [dict(re.findall(r"(\w+)=(\S+)", line)) for line in lines if line.startswith("LATENCY ")]
    outcome = next((line for line in lines if line.startswith("RESULT ")), None)
    for line in lines:
        if line.startswith("ERROR"):
            say(f"{name}: {line}")
    if result.returncode != 0 or outcome is None:
        fail(f"{name}: vvp exited with {result.returncode} and no RESULT line, see {detail}")
        return None
    if not outcome.startswith("RESULT PASS"):
        fail(f"{name}: {outcome}, see {detail}")
    if len(acquisitions) == 0 or any(int(entry["words"]) == 0 for entry in acquisitions):
        fail(f"{name}: nothing measured")
        return None
    highest = max(float(entry["max_ns"]) for entry in acquisitions) / PERIOD_NS
    lowest = min(float(entry["min_ns"]) for entry in acquisitions) / PERIOD_NS
    words = sum(int(entry["words"]) for entry in acquisitions)
    values = " ".join(f"{float(entry['first_ns']):.3f}" for entry in acquisitions)
    verdict = "ok  " if highest <= limit_cycles + 0.0005 else "MISS"
    say(f"{verdict} {name:14} rx_clk +{phase * PERIOD_NS:.4f} ns, jitter {jitter:4.0f} ps: latency {values} ns "
        f"at {len(acquisitions)} acquisitions, {words} words")
    if highest > limit_cycles + 0.0005:
        fail(f"{name}: latency {highest:.3f} cycles, over the specification's {limit_cycles}")
    return lowest, highest


def main():
    parser = argparse.ArgumentParser(description="Measure the receive latency from the pins to the channelizer input.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL to simulate")
    parser.add_argument("--define", action="append", default=[], help="bench define, such as EXTRA_STAGE")
    parser.add_argument("--phases", type=int, default=16, help="rx_clk phases over one period")
    parser.add_argument("--cycles", type=int, default=24000, help="core cycles measured in each run")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=900, help="time-out of one simulation in seconds")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "latency" / "run", help="build folder")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    limit_cycles = latency_limit()
    image = None
    if not failures:
        say(f"limit from the specification: at most {limit_cycles} core cycles, constant through a run")
        args.out.mkdir(parents=True, exist_ok=True)
        image = build(args.out, args.rtl.resolve(), args.define)

    # Simulate every phase, then the jittered ones
    results = []
    if image is not None:
        cases = [(f"phase_{index:02d}", index / args.phases, 0.0) for index in range(args.phases)]
        cases += [(f"jitter_{phase:.2f}", phase, JITTER_PS) for phase in JITTER_PHASES]
        say(f"running {len(cases)} simulations, {args.jobs} at a time, {args.cycles} cycles a run")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(simulate, image, case, args.cycles, args.timeout) for case in cases]
            for future in concurrent.futures.as_completed(futures):
                case, result, detail, seconds = future.result()
                say(f"{case[0]} finished in {seconds:.0f} s")
                results.append((case, result, detail))

    # Judge in phase order
    spans = []
    for case, result, detail in sorted(results, key=lambda item: (item[0][2], item[0][1])):
        span = judge(case, result, detail, limit_cycles)
        if span is not None:
            spans.append(span)
    if spans:
        print(f"FIGURE rx_latency_max {max(high for _, high in spans):.3f}")
        print(f"FIGURE rx_latency_min {min(low for low, _ in spans):.3f}")
    else:
        fail("no latency was measured")
    print("RX LATENCY PASS" if not failures else f"RX LATENCY FAIL: {len(failures)} failures")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
