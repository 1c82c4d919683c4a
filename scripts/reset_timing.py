#!/usr/bin/env python3
"""Reset timings of rie_top at its pins, measured on the RTL over a sweep of the fabric clock phase."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "rie_reset_timing_tb.sv")
TOP = "rie_reset_timing_tb"
FABRIC_PERIOD_PS = 6666
CORE_PERIOD_PS = 8474
SRAM_MODELS = ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
LINE = re.compile(r"^RESET_TIMING (core|fabric|record|DONE|ERROR)\b(.*)$")


def fail(message):
    print(f"reset-timing: FAIL {message}")
    sys.exit(1)


def sources():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    with open(os.path.join(ROOT, "design.json")) as design:
        rtl = [os.path.join(ROOT, name) for name in json.load(design)["files"]]
    files = [BENCH] + rtl + [os.path.join(srams, name) for name in SRAM_MODELS]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    return files


def build(folder, files, threads):
    if shutil.which("verilator") is None:
        fail("verilator not found on PATH")
    banner = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    version = re.match(r"Verilator (\d+)\.", banner)
    if version is None or int(version.group(1)) < 5:
        fail(f"Verilator 5 or later is needed, found: {banner.strip() or 'no banner'}")

    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "--no-sched-zero-delay", "-j", str(threads),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--top-module", TOP,
               "--Mdir", os.path.join(folder, "obj"), "-o", "rie_reset_timing"] + files

    # The outer make's job server would otherwise take over the C++ build
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment).returncode
    program = os.path.join(folder, "obj", "rie_reset_timing")
    if status != 0 or not os.path.isfile(program):
        fail(f"the bench does not build (verilator exit {status}), see {log_path}")
    return program


def fields(text):
    return dict(item.split("=", 1) for item in text.split() if "=" in item)


def run_phase(program, folder, phase_ps, args):
    log_path = os.path.join(folder, f"phase_{phase_ps}.log")
    command = [program, f"+fabric_phase_ps={phase_ps}", f"+offsets={args.offsets}",
               f"+record_steps={args.record_steps}", f"+b_latency={args.b_latency}"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return phase_ps, None, f"phase {phase_ps} ps: simulation did not finish within {args.timeout} s, see {log_path}"

    events = {"core": [], "fabric": [], "record": []}
    errors = []
    done = False
    with open(log_path) as log:
        for line in log:
            match = LINE.match(line.rstrip("\n"))
            if match is None:
                continue
            kind, rest = match.groups()
            if kind == "ERROR":
                errors.append(rest.strip())
            elif kind == "DONE":
                done = True
            else:
                events[kind].append({key: (value if key in ("hold", "axi_first") else int(value))
                                     for key, value in fields(rest).items()})
    if errors:
        return phase_ps, None, f"phase {phase_ps} ps: {errors[0]}, see {log_path}"
    if status != 0 or not done:
        return phase_ps, None, f"phase {phase_ps} ps: simulation ended without its last line (exit {status}), see {log_path}"
    holds = [event["hold"] for event in events["fabric"]]
    if (len(events["core"]) != args.offsets or holds.count("40c") != args.offsets or holds.count("5f") != args.offsets
            or not events["record"]):
        return phase_ps, None, f"phase {phase_ps} ps: events missing from {log_path}"
    return phase_ps, events, None


def span(values):
    if not values:
        fail("no value to report")
    return min(values), max(values)


def cycles(delay_ps):
    return f"{delay_ps / FABRIC_PERIOD_PS:.2f}"


def nanoseconds(delay_ps):
    return f"{delay_ps / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the build and the logs")
    parser.add_argument("--phases", type=int, default=10, help="fabric clock phases across its period")
    parser.add_argument("--offsets", type=int, default=8, help="reset edge offsets across a clock period")
    parser.add_argument("--record-steps", type=int, default=16, help="steps per fabric cycle of the record reset delay")
    parser.add_argument("--b-latency", type=int, default=1, help="fabric cycles from the last W beat to B")
    parser.add_argument("--threads", type=int, default=4, help="build threads and simulations at once")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    args = parser.parse_args()
    if args.phases < 1 or args.offsets < 1 or args.record_steps < 1 or not 1 <= args.threads <= 4:
        fail("--phases, --offsets and --record-steps must be at least 1, --threads 1 to 4")

    start = time.monotonic()
    program = build(args.build, sources(), args.threads)
    built = time.monotonic()

    # Even picosecond phases keep the two clocks' rising edges apart for good
    phases = [2 * round((index + 0.5) * FABRIC_PERIOD_PS / args.phases / 2) for index in range(args.phases)]
    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for phase_ps, events, problem in pool.map(lambda phase: run_phase(program, args.build, phase, args), phases):
            if problem:
                problems.append(problem)
            else:
                results[phase_ps] = events
    for problem in problems:
        print(f"reset-timing: {problem}")
    if problems:
        fail(f"{len(problems)} of {len(phases)} phases did not measure")

    # Per phase
    rows = []
    core, fabric_long, fabric_short, fabric_fall, axi_low, aw_fabric, aw_core = [], [], [], [], [], [], []
    rewritten, missed = [], []
    for phase_ps in phases:
        events = results[phase_ps]
        core_phase = [event["tready_core_edges"] for event in events["core"]]
        long_phase = [event["tready_core_edges"] for event in events["fabric"] if event["hold"] == "40c"]
        short_phase = [event["tready_core_edges"] for event in events["fabric"] if event["hold"] == "5f"]
        low_phase = [event["axi_low_fabric_edges"] for event in events["fabric"] + events["record"]]
        yes = [event for event in events["record"] if event["rewritten"]]
        no = [event for event in events["record"] if not event["rewritten"]]
        if not yes or not no:
            fail(f"phase {phase_ps} ps: the record sweep has no {'rewrite' if not yes else 'trial without a rewrite'}")
        if min(low_phase) < 0:
            fail(f"phase {phase_ps} ps: an AXI4 output never rose after a fabric reset")

        core += core_phase
        fabric_long += long_phase
        fabric_short += short_phase
        fabric_fall += [event["tready_fall_core_edges"] for event in events["fabric"]]
        axi_low += low_phase
        aw_fabric += [event["aw_fabric_edges"] for event in yes]
        aw_core += [event["aw_core_edges"] for event in yes]
        rewritten += [event["delay_ps"] for event in yes]
        missed += [event["delay_ps"] for event in no]
        rows.append((phase_ps, span(core_phase), span(long_phase), span(short_phase), span(low_phase),
                     max(event["delay_ps"] for event in yes), min(event["delay_ps"] for event in no),
                     span([event["aw_fabric_edges"] for event in yes]), len(events["record"])))

    last_rewrite = max(rewritten)
    first_miss = min(missed)
    never_from = min(delay for delay in missed if delay > last_rewrite)

    # Table
    print(f"reset-timing: clk_core {CORE_PERIOD_PS / 1000} ns, clk_fabric {FABRIC_PERIOD_PS / 1000} ns, "
          f"{len(phases)} fabric phases, {args.offsets} reset offsets a period, record delay steps of "
          f"1/{args.record_steps} fabric cycle, B {args.b_latency} fabric cycle(s) after the last W beat")
    print("  edges are counted from the rise of the reset pin; tready is the first core edge that sees it high")
    print()
    header = ("phase ps", "core rst tready", "fab rst 40c tready", "fab rst 5f tready", "AXI low fab edges",
              "last rewrite ns", "first miss ns", "rewrite AW fab edge", "record trials")
    print("  " + " | ".join(header))
    for phase_ps, core_span, long_span, short_span, low_span, yes_ps, no_ps, aw_span, trials in rows:
        cells = (f"{phase_ps}", f"{core_span[0]}-{core_span[1]}", f"{long_span[0]}-{long_span[1]}",
                 f"{short_span[0]}-{short_span[1]}", f"{low_span[0]}-{low_span[1]}", nanoseconds(yes_ps),
                 nanoseconds(no_ps), f"{aw_span[0]}-{aw_span[1]}", f"{trials}")
        print("  " + " | ".join(cell.rjust(len(name)) for cell, name in zip(cells, header)))
    print()

    figures = [
        ("core_reset_tready_core_edges_min", span(core)[0]),
        ("core_reset_tready_core_edges_max", span(core)[1]),
        ("fabric_reset_40c_tready_core_edges_min", span(fabric_long)[0]),
        ("fabric_reset_40c_tready_core_edges_max", span(fabric_long)[1]),
        ("fabric_reset_5f_tready_core_edges_min", span(fabric_short)[0]),
        ("fabric_reset_5f_tready_core_edges_max", span(fabric_short)[1]),
        ("fabric_reset_tready_fall_core_edges_min", span(fabric_fall)[0]),
        ("fabric_reset_tready_fall_core_edges_max", span(fabric_fall)[1]),
        ("fabric_reset_axi_low_fabric_edges_min", span(axi_low)[0]),
        ("fabric_reset_axi_low_fabric_edges_max", span(axi_low)[1]),
        ("record_rewrite_last_ns", nanoseconds(last_rewrite)),
        ("record_rewrite_last_fabric_cycles", cycles(last_rewrite)),
        ("record_first_miss_ns", nanoseconds(first_miss)),
        ("record_first_miss_fabric_cycles", cycles(first_miss)),
        ("record_never_from_ns", nanoseconds(never_from)),
        ("record_never_from_fabric_cycles", cycles(never_from)),
        ("record_rewrite_aw_fabric_edges_min", span(aw_fabric)[0]),
        ("record_rewrite_aw_fabric_edges_max", span(aw_fabric)[1]),
        ("record_rewrite_aw_core_edges_min", span(aw_core)[0]),
        ("record_rewrite_aw_core_edges_max", span(aw_core)[1]),
        ("record_trials", len(rewritten) + len(missed)),
    ]
    with open(os.path.join(args.build, "figures.txt"), "w") as out:
        for name, value in figures:
            print(f"FIGURE {name} {value}")
            out.write(f"FIGURE {name} {value}\n")
    print(f"reset-timing: build {built - start:.0f} s, simulations {time.monotonic() - built:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
