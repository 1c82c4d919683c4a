# Huacho-RIE

Huacho-RIE is the raster rotation and imposition engine of a production-printer
image controller. It takes compressed halftone bands (2-bit pixels, PackBits or
run-length coded) from a 64-bit AXI4-Stream, turns every column of a band into
run codes, stages them in four single-port SRAMs and writes them to DRAM through
a 64-bit AXI4 master. Merge passes read up to three placed pages back, merge
them into sheet lines and send the sheet PackBits-coded to the video interface.
The block is one flat `rie_top` on IHP SG13G2 with ten SRAM macros, a 118 MHz
core clock and a 150 MHz DRAM fabric clock.

![rie_top after the ECO stage, run r35](runs/images/r35_final.png)

## Targets and results

Run r35 is the current layout: release 1.4's RTL with an antenna diode
beside each SRAM input and each gate that an SRAM output drives (79d909a).
It was built from an empty folder at the pinned thread counts, and `signoff
run --record` on commit 02828f1 (r35's views) gave **SIGNOFF PASS** (30
passed; record not applicable in a recording run). No release run has been
made on r35, so it is not a release: release 1.4 (r34) is the last one, and
its GDS has the SRAM input antenna fault that r35 removes. The scripts of
`make signoff` ran by hand beside and after the sign-off run and passed, but
for the strict antenna check, which fails on three standard-cell nets at
ratios of 200.3 to 201.0 against 200 (below). `runs/runs.rst` lists every
run, and `runs/r35_macro_diodes.rst` is r35's record.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.0 (`bench_rotate_pixels_per_clock`) | r35, 02828f1 |
| Testbench on RTL | all runs pass | bench 16 of 16 items, 12 runs (reset tests in mid-traffic included) | r35, 02828f1 |
| Testbench on the final netlist | all runs pass | gatesim 24 of 24 items on the synthesis and final netlists | r35, 02828f1 |
| Staging read bound | 4 cycles | 4 cycles on the RTL (`bench_staging_read_cycles`, fewest and most 4) | r35, 02828f1 |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.6% | r35, 02828f1 |
| Mutants | 85% overall, 70% in control logic | 100%, 95% (the survivor is proved equivalent by `make formal`) | r35, 02828f1 |
| Core clock setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | +0.066 ns (extracted); typ +1.725, fast +2.370 | r35, 02828f1 |
| Shift mode | met at every corner | setup +1.533 ns slow, +3.906 typ, +4.859 fast | r35, 02828f1 |
| Hold | met at every corner, both modes | slow +0.146 ns, typ +0.114 ns, fast +0.050 ns | r35, 02828f1 |
| Slew, capacitance, fanout | the library's limits | no pin over at any corner (worst capacitance 61.4 fF against 64, `u_lanes.u_acc2.u_ram/A_DOUT[25]`) | r35, 02828f1 |
| Port skew | 0.5 ns at the port registers | 0.211 ns clk_core, 0.027 ns clk_fabric (slow) | r35, 02828f1 |
| Clock pin slew | 150 ps at typ | 109.9 ps | r35, 02828f1 |
| Detailed routing | no violation | 0 (five passes of the routing stage and three ECO rounds, each ending at 0) | r35, 02828f1 |
| DRC | no marker, no marker at a macro edge | 0 markers of the main deck; the extra decks not run on this GDS | r35, 02828f1 |
| LVS | clean | 11 of 11 items pass | r35, 02828f1 |
| Static IR drop | 2% per rail | VSS 0.252%, VDD 0.243% | r35, 02828f1 |
| Die area | at most 5,840,000 um2 | 5,835,662 um2 | r35, 02828f1 |
| Utilization | 56% of the area left by macros and halos, on the routed design | 57.0% (`make check-floorplan-final`) | r35, 02828f1 |
| Clock tree | the specification's targets (3.6 ns mean, 0.9 ns spread at slow) | 3.386 ns, 0.691 ns (`make clock-report`); sign-off mean arrival 3.326 ns | r35, 02828f1 |
| Scan | every register on a chain, chains shift | 8 chains, 19,689 registers, all pass (`make scan-shift`) | r35, 02828f1 |
| Hand-off views | match the block | models: 792 port checks a corner within 8.2 ps slow and 10.5 ps fast (`make views-check`); with OCV, within the stated margins (`make views-check-ocv`); SDC files read alone: 794 port checks within 2.3 ps slow and 4.7 ps fast in both modes (`make views-sdc-check`); rebuilt 5 of 5 | r35, 02828f1 |
| Power | recorded | 114.0 mW (sign-off power check, workload activity) | r35, 02828f1 |
| Sign-off | SIGNOFF PASS | `signoff run --record` SIGNOFF PASS (30 passed); no release run | r35, 02828f1 |
| Antenna, strict, on the GDS with the SRAMs | no ratio over the kit's limits (200 metal, 20 via), a diffusion counted only from the metal that joins it | 20 markers on three standard-cell inputs, ratios 200.3, 200.8 and 201.0; none on an SRAM net (`make antenna-strict`) | r35, 02828f1 |

What is open or not done:

- The strict antenna check (`make antenna-strict`) fails r35's ECO GDS with
  20 markers: the gates of one input each of
  `u_staging.g_group[236].u_row_gate.u_gate` (ratio 201.0 from Metal4 up),
  `u_staging.ram_addr[1][0]` (200.8 from Metal5 up) and
  `u_lanes.g_lane[0].u_lane.state_delay1[10]` (200.3 from Metal5 up),
  against 200. None is an SRAM net. The flow's `check_antennas` found no
  violation there; its own ratio for these nets was not read. Not mended.
- r35 has had no release run (`signoff run --release`), which needs the
  `runs/signoff.csv` that its recording run wrote, committed with this
  record. Release 1.4 is the last release and carries the SRAM input fault.
- 21 SRAM pins and gates have their nearest diode beyond the flow's reach
  (24 um from an SRAM input, 12 um from a gate), up to 45.4 um, where the
  rows outside S2's and S3's pin edges are full (`FLW-0077` in the routing
  and ECO stage logs). The strict check found no marker on them.
- r35 ran as one `make` from an empty folder, but the stages through the
  clock tree ran on 7eed193 and the rest on 79d909a; the two commits give
  those stages the same inputs. Its sign-off run and scripts ran by hand,
  not through `make signoff`.
- The ECO stage's own hold after routing read -0.110 ns at slow and
  -0.143 ns at fast in each of r35's rounds, while the next round read the
  same database at +0.148 / +0.037 ns and sign-off at +0.146 / +0.050 ns;
  the difference is not found. It made the stage run all three rounds.
- The kit's extra DRC decks have not run on r35's or release 1.4's GDS. They
  last ran on release 1.3's (PASS, 862 rules, 0 markers).
- The timing models carry no OCV. With the block's 5% derates at the chip,
  their input checks read optimistic by up to 201.2 ps at slow and
  91.8 ps at fast (r35), so the chip keeps the margins of
  `views/rie_top.ocv_margins` on the block's input checks (up to 210 ps
  at slow and 100 ps at fast, by port class; `doc/integration.rst`,
  Timing models and OCV). A Liberty check arc takes no derate at the chip,
  so `write_timing_model` cannot carry it.
- Density is not checked by sign-off, and no own density check stands in.
- The integration notes and the memory map give the figures of r34
  (release 1.4), not r35's; the design review's rows cite figures up to
  release 1.3 (runs r30 and r31).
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

Closed in r35: release 1.4's antenna fault on
`u_lanes.u_acc2.u_ram/B_ADDR[5]` (238 on Metal5, counted with the SRAM's own
metal and gate); the strict check finds no marker on an SRAM net of r35.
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

## r35

r35 is not a release. `signoff run signoff/rie_top.toml --record` ran on
commit 02828f1 with r35's build folder, with the verdict **SIGNOFF PASS**
(30 checks pass; frozen, levels, faults and record not applicable), and
wrote `runs/signoff.csv`. The release run has not been made. Its record is
`runs/r35_macro_diodes.rst`.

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
- KLayout, with its Python module in `$PYTHON_EXE` (or `python3`), for the
  strict antenna check and its selftest.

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
`signoff --early` on it, runs the four-state check on the synthesis
netlist with its selftest, and runs the strict antenna check's selftest.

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
`make antenna-strict` measures the antenna ratios of the signed GDS with the
SRAMs' own metal and gates, which `check_antennas` in the flow does not see,
and counts a diode or driver only from the metal layer that joins it to the
gate. The kit's antenna deck counts it at every layer once any metal joins
it, and then holds the net to its 'with diode' limit of 20,000. The check
edits a copy of the kit's deck in the build folder as it runs. It keeps the
kit's limits (200 for metal, 20 for vias) and fails on any marker; it takes
about half an hour. `make antenna-strict-selftest` shows it failing a gate
whose diode only Metal2 joins, which the kit's deck passes, and passing the
same gate with the diode on Metal1.
`make signoff` builds everything to GDS, the ECO stage and the views, runs the whole sign-off
command and then the scan shift, the four-state check, the floorplan check on
the final database, the clock report, the model checks without and with OCV,
the SDC check and the strict antenna check, with their selftests; it took about five and a half hours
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
(r34). After its repairs, a net of an SRAM input, or of a gate that an
SRAM output drives, that a new buffer parted from its diode gets one again
beside the pin; the routing stage places these diodes before global routing
and after its repair rounds (`flow/macro_diodes.tcl`, r35). Drivers over their capacitance limit, or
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
