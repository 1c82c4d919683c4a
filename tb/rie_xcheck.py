#!/usr/bin/env python3
"""Four-state check of the rie_top control outputs on the synthesis netlist, in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENTIAL = re.compile(r"^\s*(sg13g2_(?:s?df\w*|dl(?!ygate)\w*))\s", re.M)
FLOP = "sg13g2_dfrbpq_1"


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return [os.path.join(cells, "sg13g2_udp.v"),
            os.path.join(cells, "sg13g2_stdcell.v"),
            os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
            os.path.join(srams, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
            os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def drop_reset(text, net):
    """Ties RESET_B high on the one flop whose Q drives net."""
    pattern = re.compile(r"(%s \S+\s*\((?:(?!\);).)*?\.Q\(%s\),\s*\.RESET_B\()([^)]*)(\))"
                         % (FLOP, re.escape(net)), re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"--drop-reset {net}: {len(found)} flops drive it directly, exactly one is needed")
    return pattern.sub(lambda m: m.group(1) + "1'b1" + m.group(3), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesis netlist of rie_top")
    parser.add_argument("--build", required=True, help="folder for the copy, the build and the logs")
    parser.add_argument("--stream", default=os.path.join(ROOT, "tests", "cases", "narrow", "stream.hex"))
    parser.add_argument("--cycles", type=int, default=6000, help="core cycles after the release")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--drop-reset", metavar="NET", help="remove the reset of the flop driving NET")
    parser.add_argument("--expect-unknown", metavar="NAME",
                        help="pass only if the check rejects the netlist for an unknown NAME")
    args = parser.parse_args()

    # Tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    # Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so
    # every flop of the netlist stays unknown
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    version = re.search(r"Icarus Verilog version (\d+)", banner)
    if version is None or int(version.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later is needed, found: {banner.splitlines()[0] if banner else 'no banner'}")
    bench = [os.path.join(ROOT, "tb", "rie_xcheck_tb.sv"), os.path.join(ROOT, "tb", "rie_xcheck_cells.v")]
    for path in [args.netlist, args.stream] + bench + kit_models():
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # A netlist older than the RTL would judge another design
    with open(os.path.join(ROOT, "design.json")) as design:
        sources = [os.path.join(ROOT, name) for name in json.load(design)["files"]]
    netlist_time = os.path.getmtime(args.netlist)
    for source in sources:
        if os.path.getmtime(source) > netlist_time:
            fail(f"{args.netlist} is older than {os.path.relpath(source, ROOT)}, run make synth")

    # Netlist copy with the delayed flop
    with open(args.netlist) as netlist:
        text = netlist.read()
    kinds = sorted(set(SEQUENTIAL.findall(text)) - {FLOP})
    if kinds:
        fail(f"the netlist has sequential cells without a delayed model: {', '.join(kinds)}")
    if args.drop_reset:
        text = drop_reset(text, args.drop_reset)
    text, flops = re.subn(r"^(\s*)%s " % FLOP, r"\1rie_xcheck_dfrbpq_1 ", text, flags=re.M)
    if flops == 0:
        fail(f"no {FLOP} in {args.netlist}")
    os.makedirs(args.build, exist_ok=True)
    copy = os.path.join(args.build, "rie_top.v")
    with open(copy, "w") as out:
        out.write(text)
    print(f"xcheck: {flops} flops in {copy}" +
          (f", reset of {args.drop_reset} removed" if args.drop_reset else ""))

    # Build and run
    image = os.path.join(args.build, "rie_xcheck.vvp")
    compile_log = os.path.join(args.build, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "rie_xcheck_tb", "-o", image] + bench + [copy] + kit_models()
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"iverilog exit {status}, see {compile_log}")

    run_log = os.path.join(args.build, "run.log")
    command = ["vvp", "-n", image, f"+stream={args.stream}", f"+cycles={args.cycles}"]
    try:
        with open(run_log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish within {args.timeout} s, see {run_log}")
    with open(run_log) as log:
        lines = [line.rstrip("\n") for line in log if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    passed = "XCHECK PASS" in lines
    failed = any(line.startswith("XCHECK FAIL") for line in lines)
    if status != 0 or passed == failed:
        fail(f"simulation ended without a verdict (vvp exit {status}), see {run_log}")

    if args.expect_unknown:
        if passed:
            fail(f"the netlist with the reset of {args.drop_reset} removed was accepted")
        if not any(line.startswith(f"XCHECK unknown {args.expect_unknown} ") for line in lines):
            fail(f"the netlist was rejected, but not for an unknown {args.expect_unknown}")
        print(f"xcheck: PASS the netlist was rejected for an unknown {args.expect_unknown}")
        return 0
    if failed:
        fail(f"unknown control outputs or an incomplete run, see {run_log}")
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
