# Huacho-RIE

Huacho-RIE is the raster rotation and imposition engine of a production-printer
image controller. It takes compressed halftone bands (2-bit pixels, PackBits or
run-length coded) from a 64-bit AXI4-Stream, turns every column of a band into
run codes, stages them in four single-port SRAMs and writes them to DRAM through
a 64-bit AXI4 master. Merge passes read up to three placed pages back, merge
them into sheet lines and send the sheet PackBits-coded to the video interface.
The block is one flat `rie_top` on IHP SG13G2 with ten SRAM macros, a 118 MHz
core clock and a 150 MHz DRAM fabric clock.

![rie_top after the ECO stage, run r34](runs/images/r34_final.png)

## Targets and results

Release 1.4, run r34, is the current RTL **signed off**: `signoff run
--release` on commit 9a4c8e1 gave **SIGNOFF PASS** (31 passed). r34 was
built from an empty folder, with `make` through the final stage on commit
4bd404b, then on commit d658770 (its only change is the ECO stage's) `make
eco`, the views, the models' OCV margins and `make signoff` with `--record`,
which found every earlier stage's hash unchanged. That run's own verdict was
SIGNOFF FAIL (29 passed) on the check rebuilt alone, because the checkout
still held the models of r33, the run before it, in `views/`, 13 and 9
Liberty entries off the ones just built. Commit 9a4c8e1 holds r34's views,
and the release run's rebuilt check passes 5 of 5. Every script after `make
signoff`'s run passed. `runs/runs.rst` lists every run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.0 (`bench_rotate_pixels_per_clock`) | r34, d658770 |
| Testbench on RTL | all runs pass | bench 16 of 16 items, 12 runs (reset tests in mid-traffic included) | r34, d658770 |
| Testbench on the final netlist | all runs pass | gatesim 24 of 24 items on the synthesis and final netlists | r34, d658770 |
| Staging read bound | 4 cycles | 4 cycles on the RTL (`bench_staging_read_cycles`), and 4 in each of the 96 gatesim runs on the synthesis and final netlists | r34, d658770 |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.6% | r34, d658770 |
| Mutants | 85% overall, 70% in control logic | 100%, 95% (the survivor is proved equivalent by `make formal`) | r34, d658770 |
| Core clock setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | +0.088 ns (extracted); typ +1.465, fast +2.172 | r34, d658770 |
| Shift mode | met at every corner | setup +1.530 ns slow, +3.798 typ, +4.799 fast | r34, d658770 |
| Hold | met at every corner, both modes | slow +0.157 ns, typ +0.119 ns, fast +0.051 ns | r34, d658770 |
| Slew, capacitance, fanout | the library's limits | no pin over at any corner (worst capacitance 61.3 fF against 64) | r34, d658770 |
| Port skew | 0.5 ns at the port registers | 0.317 ns clk_core, 0.253 ns clk_fabric (slow) | r34, d658770 |
| Clock pin slew | 150 ps at typ | 99.0 ps | r34, d658770 |
| Detailed routing | no violation | 0 (both ECO rounds routed only their changes, 0 violations) | r34, d658770 |
| DRC | no marker, no marker at a macro edge | 0 markers of the main deck (590 rules); the extra decks not run on this GDS | r34, d658770 |
| LVS | clean | 11 of 11 items pass | r34, d658770 |
| Static IR drop | 2% per rail | VSS 0.267%, VDD 0.265% | r34, d658770 |
| Die area | at most 5,840,000 um2 | 5,835,662 um2 | r34, d658770 |
| Utilization | 56% of the area left by macros and halos, on the routed design | 56.8% (`make check-floorplan-final`) | r34, d658770 |
| Clock tree | the specification's targets (3.6 ns mean, 0.9 ns spread at slow) | 3.386 ns, 0.691 ns (`make clock-report`); sign-off mean arrival 3.303 ns | r34, d658770 |
| Scan | every register on a chain, chains shift | 8 chains, 19,689 registers, all pass (`make scan-shift`) | r34, d658770 |
| Hand-off views | match the block | models: 792 port checks a corner within 5.0 ps slow and 7.8 ps fast (`make views-check`); with OCV, within the stated margins (`make views-check-ocv`); SDC files read alone: 794 port checks within 2.3 ps slow and 3.4 ps fast in both modes (`make views-sdc-check`); rebuilt 5 of 5 (release run) | r34, d658770 |
| Power | recorded | 114.1 mW (sign-off power check, workload activity) | r34, d658770 |
| Sign-off | SIGNOFF PASS | release run SIGNOFF PASS (31 passed); `make signoff`'s own run SIGNOFF FAIL (29 passed), on rebuilt alone, since the checkout still held r33's models | r34, d658770 and 9a4c8e1 |

What is open or not done:

- r34 is not one `make signoff` at one commit: the stages through the final
  GDS ran on 4bd404b and the rest on d658770. The two commits differ only in
  two files of the ECO stage (`flow/eco.tcl`, `flow/clock_fanout.tcl`), so
  the hashes of every stage before it are the same at both. A run in one piece
  from an empty folder at d658770 has not been made.
- The kit's extra DRC decks have not run on release 1.4's GDS. They last ran
  on release 1.3's (PASS, 862 rules, 0 markers).
- The timing models carry no OCV. With the block's 5% derates at the chip,
  their input checks read optimistic by up to 219.8 ps at slow and
  103.1 ps at fast (r34), so the chip keeps the margins of
  `views/rie_top.ocv_margins` on the block's input checks (up to 220 ps
  at slow and 110 ps at fast, by port class; `doc/integration.rst`,
  Timing models and OCV). A Liberty check arc takes no derate at the chip,
  so `write_timing_model` cannot carry it.
- Density is not checked by sign-off, and no own density check stands in.
- `make signoff` ran on d658770 and the release run on 9a4c8e1, which adds
  r34's views and `runs/signoff.csv` to it.
- The flow writes dates into the GDS headers, so a GDS is never byte for
  byte the same across runs; the databases are.
- Sign-off counted r28's pin `u_compactor.cs_word0[35]` 0.6 fF above the
  flow's own report on the same SPEF; where they differ is not found. The
  ECO stage lists pins with a 3% margin on the extracted capacitance
  (f676e8e) to stand clear of it.
- The 17 ps by which the ECO stage's own fast-corner hold read below
  sign-off's in r29 is not explained (the stage reads lower, so it errs
  safe).
- r30's global-route database differed from r28's in 818 bytes with the
  same log and metrics, and which objects traded places is not found.
- The design review's rows cite figures up to release 1.3 (runs r30 and
  r31). r34's are in the table above and in its run record.

Closed in release 1.4: the merge read arbiter's abort fault (c1b8353) is
laid out and signed off, with the staging read bound on its final netlist;
the detailed-routing stall over the staging SRAM S2 (3db5fc7, 4bd404b); and
the one register clock pin that r33's sign-off failed at 374.14 ps, which the
ECO stage now moves to a leaf buffer (d658770). Closed in release 1.3:
`make signoff` in one piece from an empty folder (r31), the hand-off SDC
files, the views' netlist without antenna diodes and the models' OCV
measured on the release database. Closed since release 1.1: the capacitance
pin, and the ECO stage's use of sign-off SPEF files of another database (now
taken only when sign-off's report lists the database's hash, `make
eco-parasitics-test`). Closed since release 1.0 (r20): core clock setup
(-0.681 ns then), the slew and capacitance misses, port skew and clock pin
slew, the ECO stage's routing (it routes only its changes, r27), and `make
signoff` from an empty folder to a routed database that is bit for bit the
same from run to run (r26, r28, r30, r31). RTL changed after the freeze of
a7b6065 four times, each time naming its failing path or test in the commit
message (3f829f3, 49bdc30, f95c674, c1b8353).

## Release 1.4

Release 1.4 is the ECO database of run r34, with the RTL of commit c1b8353.
`make signoff` with `signoff run --record` on commit d658770 wrote
`runs/signoff.csv` (commit 9a4c8e1), with the verdict SIGNOFF FAIL on the
check rebuilt alone (above). `signoff run signoff/rie_top.toml --release` ran
on commit 9a4c8e1 with r34's build folder, with the verdict **SIGNOFF PASS**
(31 checks pass; record 17 of 17, rebuilt 5 of 5; frozen, levels and faults not applicable), recorded in `runs/r33_release_1_4.rst`. Closed and open items
are those listed above.

## Release 1.3

Release 1.3 is the ECO database of run r31, byte for byte release 1.2's,
with new hand-off views, and the RTL before c1b8353, which carries the merge
abort fault. `make signoff` ran on commit 92e6bb7 and its own
sign-off run gave SIGNOFF PASS. Commit 7bb95dc differs from 92e6bb7 only in
documents, run records and a comment of the sign-off configuration (the
extra decks' last run). `signoff run signoff/rie_top.toml --release` ran on
7bb95dc with r31's build folder, with the verdict **SIGNOFF PASS** (31 checks
pass; record 17 of 17, rebuilt 5 of 5; frozen, levels and faults not
applicable), recorded in `runs/r31_release_1_3.rst`. Closed and open items are those listed above.

## Release 1.2

Release 1.2 is the ECO database of run r30. `signoff run --record` on commit
8ec34fb wrote `runs/signoff.csv` (commit 1459955) with the verdict SIGNOFF
PASS, and `signoff run signoff/rie_top.toml --release` ran on commit 1459955
with the verdict **SIGNOFF PASS** (31 checks pass; record 17 of 17, rebuilt
3 of 3; frozen, levels and faults not applicable), recorded in `runs/r30_release_1_2.rst`.
Closed and open items are those listed above.

## Release 1.1

Release 1.1 is the ECO database of run r28. Its figures are no longer in
`runs/signoff.csv`, which holds r30's since commit 1459955. `signoff run --record` on commit
55ab772 wrote `runs/signoff.csv` (commit 3c0d423), and `signoff run
signoff/rie_top.toml --release` ran on commit 3c0d423 with the verdict
**SIGNOFF FAIL** (30 checks pass; electrical fails on the one capacitance pin
of its pending row, 300.6 fF against 300), recorded in
`runs/r28_release_1_1.rst`. Closed and open items are those listed above. The
database was built by one `make signoff` from an empty folder, but not in one
piece: the ECO stage's files were put in place while the run was in
placement and routing, its own sign-off run was stopped for lack of memory,
and the ECO database was put back from a copy after `make` started the stage
again (the record gives each step). It was not signed off.

## Release 1.0

Release 1.0 is the database of run r20 (ECO stage of commit f69e43b on r18's
routed database). `signoff run signoff/rie_top.toml --release` ran on commit
0ba77dc with the verdict SIGNOFF FAIL (28 checks pass; slack, clocks and
electrical fail), recorded in `runs/r20_eco_on_r18.rst`. Its figures are no
longer in `runs/signoff.csv`, which holds r28's since commit 3c0d423. The
design was not signed off.

## Tools

The project needs, on the machine it runs on:

- `signoff`, the project's sign-off command (`signoff help`). Only its verdict
  SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator 5, Python 3, Tcl 8.6 (`tclsh`), and the IHP SG13G2 kit in
  `$PDK_ROOT`.

## Test command

CI runs `.ci/run`, which calls

    make ci

It runs the lock, design, testbench, coverage and mutation checks of
`signoff` on RTL, checks that the committed test cases match the reference
model, checks which SPEF files the ECO stage takes (`make
eco-parasitics-test`, and `make eco-parasitics-selftest`, which shows the
rule before it failing that test; both need `tclsh`), synthesizes and places
the design through global placement with its
gate checks, holds the placed database to the floorplan rules, runs
`signoff --early` on it, and runs the four-state check on the synthesis
netlist with its selftest.

`make xcheck` simulates the synthesis netlist in Icarus Verilog (four-state)
and fails if a control output of `rie_top` is X or Z after the resets have
acted, and `make xcheck-selftest` shows it rejecting a netlist with one reset
removed. `make scan-shift` shifts a pattern through each of the eight scan
chains of a netlist (the final one by default) in Verilator, and
`make scan-shift-selftest` shows it rejecting two broken chains. `make formal`
proves two mutants equivalent and the staging unit's candidate row and
one-hot window assertions, and `make formal-selftest` shows each proof
failing on a broken copy of the staging unit or the drain.
`make clock-report` holds the built trees to the targets of the
specification, and `make clock-report-selftest` shows it failing a 1 ns
target. `make views` writes the hand-off views of the database that sign-off
judges (GDS, LEF abstract, Liberty models at slow and fast, the netlist with
its antenna diodes, SPEF, and each mode's SDC written from the database so
that it loads alone), `make views-selftest` shows the LEF check rejecting
three spoiled abstracts, and `make views-check` times every port path through
each model and through the flat extracted block (`make views-check-selftest`
shows it rejecting a model of the clock tree stage). `make views-check-ocv`
does the same with the SDC's derates on both sides and holds the model's
input checks to the margins of `views/rie_top.ocv_margins`, which `make
views-ocv-margins` measures (`make views-check-ocv-selftest` shows it failing
with a margin lowered by 20 ps). `make views-sdc-check` reads each hand-off
SDC alone in `sta` with the views and the kit's Liberty, and compares every
port path with the sign-off SDC on the database (`make
views-sdc-check-selftest` shows it rejecting the sign-off SDC copied as it is
and a budget moved by 10 ps).
`make signoff` builds everything to GDS, the ECO stage and the views, runs the whole sign-off
command and then the scan shift, the four-state check, the floorplan check on
the final database, the clock report, the model checks without and with OCV
and the SDC check, with their selftests; it took about five and a half hours
alone on this machine in r34 and runs outside CI.
`make reset-timing` measures, on the RTL in Verilator, when `s_band_tready`
and the AXI4 outputs open again after each reset (the figures of the
integration notes' section Resets) and how long after a status record's B
handshake a fabric reset still rewrites the record, at ten clock phases only;
the interface description's limits for the rewrite are worked out from the
RTL, not taken from this measurement. It measures and checks nothing, and
fails when an event it waits for never comes.
`make scan-reorder-selftest` shows the hook that orders the scan chains by
clock leaf after the tree accepting the built tree and stopping on a chain
with two scan data nets swapped and on one with a register left out.
`make eco` repairs the last setup and hold misses on the routed database as
the flow variant `eco`, which `signoff run signoff/rie_top.toml` judges
(`-D variant=main` judges the database before it). It runs in rounds, each in
a session of its own, while the routed result misses setup or hold: a round
repairs on extracted parasitics, routes only the changed nets along their
global routes (taking out the wires that `repair_antennas` builds from them),
routes again any net that the router's last report names, and extracts the
result for the next round (r27). Register clock pins whose extracted slew
exceeds 0.15 ns at slow move first to the nearest leaf buffer of their tree
(r34). Drivers over their capacitance limit, or
within 3% of it, are sized up, or buffered at the pin when no stronger size
exists (r30). A round takes sign-off's SPEF files only when sign-off's report
lists the database's hash among its inputs, and a later round those of the
round before by the hash file beside them; otherwise it extracts. Sign-off's
DRC runs the kit's main deck without its extra rule decks, as a release of
this size does; the extra decks last ran on release 1.3's GDS (record r31). `make area-report`, `make picture`, `make congestion-map`
and `make drop-map` give the figures and pictures of a run record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `rie_top`, one module a file |
| `tb/` | self-checking testbench, ports only |
| `model/` | reference model and the test case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | sign-off SDC for the functional and shift modes, and the flow's SDC |
| `views/` | hand-off views written by `make views` (LEF, slow and fast models, the SDC of each mode) and the models' OCV margins |
| `flow/` | ORFS configuration and the floorplan, pin, grid and scan hooks |
| `scripts/` | the floorplan check, area, clock and scan reports, layout and map pictures |
| `formal/` | proofs of two mutants of the staging unit and the drain |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, memory map |
| `runs/` | run table and run records |

`build/` holds every generated file and is not committed. Point it at a cache
folder if you like (`ln -s /var/cache/huacho-rie/build build`).
