#!/usr/bin/env python3
"""Hold correlation between the flow's estimates and sign-off"""

import argparse
import math
import os
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSIONS = {
    "fast_placement": ("fast", "placement"),
    "fast_global": ("fast", "global"),
    "fast_spef": ("fast", "spef"),
    "both_placement": ("slow fast", "placement"),
    "both_global": ("slow fast", "global"),
    "both_spef": ("slow fast", "spef"),
}
KINDS = ("D", "SI", "macro", "port", "transmit port")
PERCENTILES = (0.1, 1, 5, 50, 95, 99, 99.9)
NEAR_LIMIT = 40.0
SPARE = 2.0


def run_session(name, args):
    corners, parasitics = SESSIONS[name]
    output = args.work / f"{name}.tsv"
    if output.exists():
        print(f"{name}: kept {output}", flush=True)
        return
    environment = dict(os.environ)
    environment.update(
        CORRELATION_CORNERS=corners,
        CORRELATION_PARASITICS=parasitics,
        CORRELATION_OUTPUT=str(output),
        CORRELATION_DB=str(args.database),
        CORRELATION_SPEF=str(args.spef),
        CORRELATION_THREADS=str(args.threads),
    )
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               "scripts/hold_correlation.tcl"]
    print(f"{name}: started", flush=True)
    with open(args.work / f"{name}.log", "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    if result.returncode != 0 or not output.exists():
        sys.exit(f"{name}: openroad failed, see {args.work / (name + '.log')}")
    print(f"{name}: done", flush=True)


def read_flow(path):
    """Slack in ps by (corner, side) and endpoint, with each endpoint's kind"""
    slacks, kinds = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{path}: unparsed line {line!r}")
        corner, side, kind, pin, slack, _ = fields
        table = slacks.setdefault((corner, side), {})
        table[pin] = min(float(slack), table.get(pin, math.inf))
        kinds[pin] = kind
    return slacks, kinds


def read_signoff(path):
    """Slack in ps by side and endpoint from sign-off's facts"""
    slacks = {"min": {}, "max": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in slacks:
            sys.exit(f"{path}: unparsed line {line!r}")
        table = slacks[fields[1]]
        table[fields[5]] = min(float(fields[4]) * 1000, table.get(fields[5], math.inf))
    if not slacks["min"] or not slacks["max"]:
        sys.exit(f"{path}: no slack lines")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    position = (len(ordered) - 1) * fraction / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def group_of(pin, kind):
    if kind == "port" and pin.startswith("tx_data["):
        return "transmit port"
    if kind in KINDS:
        return kind
    return "other"


def summary(label, differences):
    if not differences:
        return f"| {label} | 0 |" + " |" * (len(PERCENTILES) + 4)
    count = len(differences)
    mean = sum(differences) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in differences) / max(count - 1, 1))
    cells = [label, str(count), f"{mean:+.2f}", f"{deviation:.2f}"]
    cells += [f"{percentile(differences, fraction):+.2f}" for fraction in PERCENTILES]
    cells += [f"{max(differences):+.2f}", f"{min(differences):+.2f}"]
    return "| " + " | ".join(cells) + " |"


def header():
    names = ["endpoints", "count", "mean", "std"] + [f"p{fraction:g}" for fraction in PERCENTILES]
    names += ["most optimistic", "most pessimistic"]
    return "| " + " | ".join(names) + " |\n|" + "---|" * len(names)


def compare(title, flow, kinds, reference, out):
    """Print flow minus sign-off for every endpoint that both time"""
    matched = {pin: flow[pin] - reference[pin] for pin in flow if pin in reference}
    only_flow = len(flow) - len(matched)
    only_reference = len([pin for pin in reference if pin not in flow])
    print(f"\n{title}\n", file=out)
    print(f"Matched {len(matched)} endpoints, {only_flow} timed by the flow only, "
          f"{only_reference} by sign-off only. Figures in ps, flow minus sign-off.\n", file=out)
    print(header(), file=out)
    print(summary("all", list(matched.values())), file=out)
    for kind in KINDS + ("other",):
        values = [value for pin, value in matched.items() if group_of(pin, kinds[pin]) == kind]
        if values:
            print(summary(kind, values), file=out)

    # Repeat for the endpoints that repair works on, those the flow reads under the limit
    near = {pin: value for pin, value in matched.items() if flow[pin] < NEAR_LIMIT}
    print(summary(f"all under {NEAR_LIMIT:g} ps", list(near.values())), file=out)
    for kind in ("D", "SI", "macro", "port"):
        values = [value for pin, value in near.items() if group_of(pin, kinds[pin]) == kind]
        if values:
            print(summary(f"{kind} under {NEAR_LIMIT:g} ps", values), file=out)
    worst = sorted(matched.items(), key=lambda item: -item[1])[:5]
    print("\nMost optimistic: " + ", ".join(
        f"{pin} {value:+.1f} (flow {flow[pin]:.1f}, sign-off {reference[pin]:.1f})" for pin, value in worst),
        file=out)
    return matched


def margin(flow, kinds, matched):
    """Margin that leaves the spare at sign-off for the 99.9th percentile of near D and SI endpoints"""
    values = [value for pin, value in matched.items()
              if flow[pin] < NEAR_LIMIT and group_of(pin, kinds[pin]) in ("D", "SI")]
    if len(values) < 100:
        sys.exit(f"only {len(values)} D and SI endpoints under {NEAR_LIMIT:g} ps, too few for a percentile")
    optimism = percentile(values, 99.9)
    value = math.ceil(optimism + SPARE)
    short = len([difference for difference in values if difference > value - SPARE])
    failing = len([difference for difference in values if difference > value])

    # Resample the endpoints to see how firm the percentile is
    generator = random.Random(1)
    resampled = sorted(percentile(generator.choices(values, k=len(values)), 99.9) for _ in range(400))
    spread = (resampled[20], resampled[379])
    return len(values), optimism, spread, max(values), value, short, failing


def analyse(args, out):
    timing = args.signoff / "timing"
    func_fast = read_signoff(timing / "func" / "FF" / "sta.tsv")
    shift_fast = read_signoff(timing / "shift" / "FF" / "sta.tsv")
    func_slow = read_signoff(timing / "func" / "SS" / "sta.tsv")
    shift_slow = read_signoff(timing / "shift" / "SS" / "sta.tsv")

    # Take sign-off's worse hold of the two modes, since scan inputs are timed in both
    hold_fast = {pin: min(slack, shift_fast["min"].get(pin, math.inf))
                 for pin, slack in func_fast["min"].items()}
    for pin, slack in shift_fast["min"].items():
        hold_fast.setdefault(pin, slack)
    setup_slow = func_slow["max"]

    margins = []
    for name in SESSIONS:
        flow, kinds = read_flow(args.work / f"{name}.tsv")
        corners, parasitics = SESSIONS[name]
        matched = compare(f"Hold, {parasitics} parasitics, corners {{{corners}}}: fast corner against func FF",
                          flow[("fast", "min")], kinds, func_fast["min"], out)
        compare(f"Hold, {parasitics} parasitics, corners {{{corners}}}: fast corner against the worse of "
                "func FF and shift FF", flow[("fast", "min")], kinds, hold_fast, out)
        if parasitics != "spef":
            margins.append((name, margin(flow[("fast", "min")], kinds, matched)))
        if ("slow", "min") in flow:
            both = {pin: min(flow[("fast", "min")].get(pin, math.inf), slack)
                    for pin, slack in flow[("slow", "min")].items()}
            signoff_both = {pin: min(slack, func_slow["min"].get(pin, math.inf),
                                     shift_slow["min"].get(pin, math.inf))
                            for pin, slack in hold_fast.items()}
            compare(f"Hold, {parasitics} parasitics, corners {{{corners}}}: worse of both corners against the "
                    "worst of FF and SS in both modes", both, kinds, signoff_both, out)
        if ("slow", "max") in flow:
            compare(f"Setup, {parasitics} parasitics, corners {{{corners}}}: slow corner against func SS",
                    flow[("slow", "max")], kinds, setup_slow, out)

    # Derive the hold margins
    print(f"\nHold margins: the 99.9th percentile of optimism over the D and SI endpoints that the flow reads "
          f"under {NEAR_LIMIT:g} ps (against func FF), plus {SPARE:g} ps at sign-off, "
          "rounded up to whole ps.\n", file=out)
    print("| session | endpoints | p99.9 optimism | 5% to 95% of 400 resamples | most optimistic | margin | "
          "under the spare | under zero |\n|---|---|---|---|---|---|---|---|", file=out)
    for name, (count, optimism, spread, worst, value, short, failing) in margins:
        print(f"| {name} | {count} | {optimism:+.2f} | {spread[0]:+.2f} to {spread[1]:+.2f} | {worst:+.2f} | "
              f"{value} | {short} | {failing} |", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Run the sessions, longest first
    order = ["fast_global", "both_global", "fast_placement", "both_placement", "fast_spef", "both_spef"]
    with ThreadPoolExecutor(args.parallel) as pool:
        list(pool.map(lambda name: run_session(name, args), order))

    # Compare every endpoint with sign-off
    report = args.work / "hold_correlation.md"
    with open(report, "w") as out:
        analyse(args, out)
    print(report.read_text())
    print(f"hold_correlation: wrote {report}")


if __name__ == "__main__":
    main()
