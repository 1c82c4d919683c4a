#!/usr/bin/env python3
"""Antenna ratios of a stream file, counting a diode only from the metal that joins it.

The kit's antenna deck takes a net with any diffusion (a diode or a driver) larger than 0.16 um2 as
protected at every layer, even where only a higher metal joins that diffusion to the gate, and then
holds the net to the 'with diode' ratio of 20,000. Here a copy of the deck, made at run time in the
build folder, sets the protection per layer: a layer's metal counts toward a gate's cumulative ratio
unless the gate's net, as joined by that layer and those below it, already holds such a diffusion.
The limits are the kit's own (Ant.b 200 for metal, Ant.d 20 for vias). The stream file is read
whole, macros included, so an SRAM's own wire counts toward its inputs.

  antenna_strict.py --gds FILE --top CELL --out DIR [--threads N] [--timeout S]
  antenna_strict.py --selftest --out DIR

The result is kept with the hashes of the stream file and of the derived deck, and shown again
without a new run while both are the same. Exit 0 only when KLayout ran to its end, its report
parsed, and the report holds no marker; 1 otherwise, with each marker's rule, place and ratio.
The selftest draws two small cells (tests/antenna_cases.py): one whose diode a
Metal2 strap joins to a gate with 100 um2 of Metal1, which must fail here (the kit's deck passes
it), and the same with the diode on the gate's Metal1, which must pass.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each edit of the kit's deck and how often it must apply
EDITS = [
    # The per-net flag that switches a net to the 'with diode' limit is never set
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio sees the diffusion joined so far ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and counts that layer's area only where none is joined yet
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"antenna-strict: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def make_deck(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        fail(f"{source} not found")
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, lambda _match: replacement, text)
        if made != count:
            fail(f"the kit's antenna deck changed: '{pattern}' matched {made} times, not {count}")
    # The deck finds its rule values beside itself
    text, made = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text,
                         flags=re.M)
    if made != 1:
        fail(f"the kit's antenna deck changed: script_dir set {made} times, not once")
    deck = out / "strict.drc"
    deck.write_text(text)
    return deck


# The cumulative ratio that each rule holds to its limit, by the deck's property names
RATIO_OF_RULE = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}


def ratio_of(rule, values):
    """The rule's own ratio among a marker's properties, as text, or '' when it has none."""
    name = RATIO_OF_RULE.get(rule)
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == name:
            return f"{name} {float(match.group(2)):.1f}"
    return ""


def parse_report(report):
    """Markers of a KLayout report database: (rule, description, place, values) for each."""
    try:
        tree = ET.parse(report)
    except (ET.ParseError, OSError) as error:
        fail(f"report {report} not parsed: {error}")
    root = tree.getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        categories[name] = category.findtext("description") or ""
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        shapes = []
        values = []
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                shapes.append(text)
            else:
                values.append(text)
        place = ""
        if shapes:
            points = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", shapes[0])]
            if len(points) >= 2:
                xs, ys = points[0::2], points[1::2]
                place = f"({min(xs):.2f}, {min(ys):.2f})"
        markers.append((rule, categories.get(rule, ""), place, values))
    return markers


def run_check(gds, top, out, threads, timeout, quiet=False):
    # KLayout takes a relative report path from the stream file's folder
    gds = Path(gds).resolve()
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = make_deck(out)
    if shutil.which("klayout") is None:
        fail("klayout not found")
    if not Path(gds).is_file():
        fail(f"{gds} not found")
    key = f"{sha256(gds)} {sha256(deck)} {top}"
    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    stamp = out / "antenna.key"
    # One run at a time in a folder: a second KLayout writes the same report, and one that is stopped
    # saves what it has found so far, which can be nothing
    lock = out / "antenna.lock"
    try:
        os.close(os.open(lock, os.O_CREAT | os.O_EXCL))
    except FileExistsError:
        fail(f"{lock} exists: another run uses {out}, or one was stopped (remove the file after it)")
    try:
        return check_locked(gds, top, out, threads, timeout, quiet, key, report, log, stamp, deck)
    finally:
        lock.unlink()


def check_locked(gds, top, out, threads, timeout, quiet, key, report, log, stamp, deck):
    # The stamp holds the inputs' hashes and the report's own, so a report changed after its run is
    # not taken for it
    reuse = False
    if stamp.is_file() and report.is_file():
        reuse = stamp.read_text() == f"{key} {sha256(report)}\n"
    if reuse:
        print(f"antenna-strict: {gds} and the deck unchanged since the last run; its report {report}")
    else:
        for stale in (report, stamp):
            if stale.exists():
                stale.unlink()
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
                   "-rd", f"report={report}", "-rd", f"threads={threads}"]
        print("antenna-strict: " + " ".join(command))
        try:
            with open(log, "w") as stream:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish within {timeout} s, see {log}")
        if result.returncode != 0:
            fail(f"KLayout exited with {result.returncode}, see {log}")
        text = log.read_text()
        if "Executing rules Ant.d and Ant.f" not in text or not report.is_file():
            fail(f"KLayout stopped before the via rules or wrote no report, see {log}")
        stamp.write_text(f"{key} {sha256(report)}\n")
    markers = parse_report(report)
    counts = {}
    for rule, _description, _place, _values in markers:
        counts[rule] = counts.get(rule, 0) + 1
    if not quiet:
        for rule, description, place, values in markers[:50]:
            print(f"  {rule} at {place}: {ratio_of(rule, values) or ' '.join(values)}; {description}")
        if len(markers) > 50:
            print(f"  ... {len(markers) - 50} more in {report}")
    return markers, counts


def selftest(out, threads, timeout):
    out.mkdir(parents=True, exist_ok=True)
    cases = out / "cases.gds"
    generator = ROOT / "tests/antenna_cases.py"
    result = subprocess.run([sys.executable, str(generator), str(cases)])
    if result.returncode != 0 or not cases.is_file():
        fail(f"{generator} did not write {cases}")
    failed = 0
    for top, want in (("late_diode", "markers"), ("near_diode", "none")):
        markers, counts = run_check(cases, top, out / top, threads, timeout, quiet=True)
        seen = "markers" if markers else "none"
        verdict = "as expected" if seen == want else "NOT as expected"
        print(f"antenna-strict selftest: {top}: {len(markers)} markers {sorted(counts)}, {verdict}")
        if seen != want:
            failed += 1
    if failed:
        fail(f"selftest: {failed} of 2 cases not as expected")
    print("antenna-strict selftest: 2 of 2 cases as expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top", default="rie_top")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest(args.out, args.threads, args.timeout)
        return
    if not args.gds:
        fail("no --gds given")
    markers, counts = run_check(args.gds, args.top, args.out, args.threads, args.timeout)
    if markers:
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        fail(f"{len(markers)} markers on {args.gds} ({summary})")
    print(f"antenna-strict: PASS: 0 markers on {args.gds}")


if __name__ == "__main__":
    main()
