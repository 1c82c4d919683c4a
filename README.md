# Huacho-RIE

Huacho-RIE is the raster rotation and imposition engine of a production-printer
image controller. It takes compressed halftone bands (2-bit pixels, PackBits or
run-length coded) from a 64-bit AXI4-Stream, turns every column of a band into
run codes, stages them in four single-port SRAMs and writes them to DRAM through
a 64-bit AXI4 master. Merge passes read up to three placed pages back, merge
them into sheet lines and send the sheet PackBits-coded to the video interface.
The block is one flat `rie_top` on IHP SG13G2 with ten SRAM macros, a 118 MHz
core clock and a 150 MHz DRAM fabric clock.

![rie_top, release 1.5 (run r35)](runs/images/r35_final.png)

## Targets and results

Release 1.5 is the current release: the ECO database of run r35, which lays
out the RTL of commit c1b8353 with an antenna diode beside each SRAM input
and each gate that an SRAM output drives (79d909a), built from an empty
folder at the pinned thread counts. `signoff run signoff/rie_top.toml
--release` on commit 07bbc3c with r35's build folder gave **SIGNOFF PASS**
(31 passed; record 17 of 17, rebuilt 5 of 5; frozen, levels and faults not
applicable). The scripts of `make signoff` ran by hand on r35's database
after its recording sign-off run (commit 02828f1, which wrote
`runs/signoff.csv`), not as one `make signoff`. The figures below are the
release run's unless the row names a script. One script of `make signoff`
fails: the strict antenna check, on three standard-cell inputs at ratios of
200.3 to 201.0 against 200 (below); that miss stands in `signoff/pending`.
The run table in `runs/` lists every run, and r35's run record is the
release's record.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.0 (`bench_rotate_pixels_per_clock`) | r35 (release 1.5) |
| Testbench on RTL | all runs pass | bench 16 of 16 items, 12 runs (reset tests in mid-traffic included) | r35 (release 1.5) |
| Testbench on the final netlist | all runs pass | gatesim 24 of 24 items on the synthesis and final netlists | r35 (release 1.5) |
| Staging read bound | 4 cycles | 4 cycles on the RTL (`bench_staging_read_cycles`, fewest and most 4) and in each of the 48 bench runs on the final netlist (memory map note, Measured read bound) | r35 (release 1.5) |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.6% | r35 (release 1.5) |
| Mutants | 85% overall, 70% in control logic | 100%, 95% (the survivor is proved equivalent by `make formal`) | r35 (release 1.5) |
| Core clock setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | +0.066 ns (extracted); typ +1.725, fast +2.370 | r35 (release 1.5) |
| Shift mode | met at every corner | setup +1.533 ns slow, +3.906 typ, +4.859 fast | r35 (release 1.5) |
| Hold | met at every corner, both modes | slow +0.146 ns, typ +0.114 ns, fast +0.050 ns | r35 (release 1.5) |
| Slew, capacitance, fanout | the library's limits | no pin over at any corner (worst capacitance 61.4 fF against 64, `u_lanes.u_acc2.u_ram/A_DOUT[25]`) | r35 (release 1.5) |
| Port skew | 0.5 ns at the port registers | 0.211 ns clk_core, 0.027 ns clk_fabric (slow) | r35 (release 1.5) |
| Clock pin slew | 150 ps at typ | 109.9 ps | r35 (release 1.5) |
| Detailed routing | no violation | 0 (five passes of the routing stage and three ECO rounds, each ending at 0) | r35 |
| DRC | no marker, no marker at a macro edge | 0 markers of the main deck, and 0 markers of all 862 rules with the kit's extra decks (`signoff run --only drc` with `extra_rules` true) | r35 (release 1.5) |
| LVS | clean | 11 of 11 items pass | r35 (release 1.5) |
| Static IR drop | 2% per rail | VSS 0.252%, VDD 0.243% | r35 (release 1.5) |
| Die area | at most 5,840,000 um2 | 5,835,662 um2 | r35 (release 1.5) |
| Utilization | 56% of the area left by macros and halos, on the routed design | 57.0% (`make check-floorplan-final`) | r35, scripts on 02828f1 |
| Clock tree | the specification's targets (3.6 ns mean, 0.9 ns spread at slow) | 3.386 ns, 0.691 ns (`make clock-report`); sign-off mean arrival 3.326 ns | r35, scripts on 02828f1 |
| Scan | every register on a chain, chains shift | 8 chains, 19,689 registers, all pass (`make scan-shift`) | r35, scripts on 02828f1 |
| Hand-off views | match the block | models: 792 port checks a corner within 8.2 ps slow and 10.5 ps fast (`make views-check`); with OCV, within the stated margins (`make views-check-ocv`); SDC files read alone: 794 port checks within 2.3 ps slow and 4.7 ps fast in both modes (`make views-sdc-check`); rebuilt 5 of 5 | r35, scripts on 02828f1 |
| Power | recorded | 114.0 mW (sign-off power check, workload activity) | r35 (release 1.5) |
| Sign-off | SIGNOFF PASS | `signoff run --release` SIGNOFF PASS (31 passed) | r35 (release 1.5) |
| Antenna, strict, on the GDS with the SRAMs | no ratio over the kit's limits (200 metal, 20 via), a diffusion counted only from the metal that joins it | **fails**: 20 markers on three standard-cell inputs, ratios 200.3, 200.8 and 201.0; none on an SRAM net (`make antenna-strict`); listed in `signoff/pending` | r35, scripts on 02828f1 |

What is open or not done:

- The strict antenna check (`make antenna-strict`) fails the release GDS
  with 20 markers: the gates of one input each of
  `u_staging.g_group[236].u_row_gate.u_gate` (ratio 201.0 from Metal4 up),
  `u_staging.ram_addr[1][0]` (200.8 from Metal5 up) and
  `u_lanes.g_lane[0].u_lane.state_delay1[10]` (200.3 from Metal5 up),
  against the kit's 200. None is an SRAM net. The flow's `check_antennas`
  finds no violation there; its own ratio for these nets was not read. They
  are not mended, and the miss stands in `signoff/pending` until the check
  passes.
- 21 SRAM pins and gates have their nearest diode beyond the flow's reach
  (24 um from an SRAM input, 12 um from a gate), up to 45.4 um, where the
  rows outside S2's and S3's pin edges are full (`FLW-0077` in the routing
  and ECO stage logs). The strict check finds no marker on them.
- The ECO stage's own hold after routing read -0.110 ns at slow and
  -0.143 ns at fast in each of r35's rounds, while the next round read the
  same database at +0.148 / +0.037 ns and sign-off at +0.146 / +0.050 ns;
  the difference is not found. It made the stage run all three rounds.
- The timing models carry no OCV. With the block's 5% derates at the chip,
  their input checks read optimistic by up to 201.2 ps at slow and
  91.8 ps at fast, so the chip keeps the margins of
  `views/rie_top.ocv_margins` on the block's input checks (up to 210 ps
  at slow and 100 ps at fast, by port class; integration notes,
  Timing models and OCV). A Liberty check arc takes no derate at the chip,
  so `write_timing_model` cannot carry it.
- Density is not checked by sign-off, and no own density check stands in.
- The design review's rows cite figures up to release 1.3 (runs r30 and
  r31).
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

## Releases

Each release's run record, in `runs/`, gives its runs, the sign-off
reports and what was closed and left open at the time.

| Release | Database | Release run | Verdict | Run record |
|---|---|---|---|---|
| 1.5 | ECO database of r35 (RTL c1b8353, SRAM pin diodes 79d909a) | `--release` on 07bbc3c | SIGNOFF PASS, 31 passed | r35 |
| 1.4 | ECO database of r34 (RTL c1b8353); its GDS breaks the antenna rule on `u_lanes.u_acc2.u_ram/B_ADDR[5]` (238 on Metal5 against 200, with the SRAM's own metal and gate), which sign-off does not count | `--release` on 9a4c8e1 | SIGNOFF PASS, 31 passed | r33 and r34 |
| 1.3 | ECO database of r31, the RTL before c1b8353 (merge abort fault) | `--release` on 7bb95dc | SIGNOFF PASS, 31 passed | r31 |
| 1.2 | ECO database of r30 (RTL before c1b8353) | `--release` on 1459955 | SIGNOFF PASS, 31 passed | r30 |
| 1.1 | ECO database of r28 (RTL before c1b8353) | `--release` on 3c0d423 | SIGNOFF FAIL (one capacitance pin, 300.6 fF against 300) | r28 |
| 1.0 | ECO database of r20 (RTL before c1b8353) | `--release` on 0ba77dc | SIGNOFF FAIL (slack, clocks, electrical) | r20 |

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
this size does; the extra decks ran on release 1.5's GDS apart from the release run (r35's record). `make area-report`, `make picture`, `make congestion-map`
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
