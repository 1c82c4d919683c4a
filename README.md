# Huacho-RIE

Huacho-RIE is the raster rotation and imposition engine of a production-printer
image controller. It takes compressed halftone bands (2-bit pixels, PackBits or
run-length coded) from a 64-bit AXI4-Stream, turns every column of a band into
run codes, stages them in four single-port SRAMs and writes them to DRAM through
a 64-bit AXI4 master. Merge passes read up to three placed pages back, merge
them into sheet lines and send the sheet PackBits-coded to the video interface.
The block is one flat `rie_top` on IHP SG13G2 with ten SRAM macros, a 118 MHz
core clock and a 150 MHz DRAM fabric clock.

![rie_top after routing, run r18 (r20 is the same at this size)](runs/images/r18_final.png)

## Targets and results

The design is **not signed off**. Release 1.0 is run r20: the ECO stage on
the routed database of run r18, which is the first pass on the fixed outline
(RTL of commit 08058cb, flow of 5dc6113 built from an empty folder, detailed
routing at the pinned twelve threads of d2cc435, ECO stage of f69e43b). Its
sign-off gives SIGNOFF FAIL: DRC, LVS, the drop, gatesim, crossings, hold and
22 more checks pass, while core clock setup (-0.681 ns), eight slew pins,
port skew (by 1.8 ps) and the slew at two register clock pins fail.
`runs/runs.rst` lists every run, and each record in `runs/` gives its reports.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.0 (`bench_rotate_pixels_per_clock`) | m03, RTL of 08058cb |
| Testbench on RTL | all runs pass | bench 16 of 16 items, 12 runs (reset tests in mid-traffic included) | r20, f69e43b |
| Testbench on the final netlist | all runs pass | gatesim 24 of 24 items on the synthesis and final netlists | r20, f69e43b |
| Staging read bound | 4 cycles | 4 cycles in all 96 gatesim runs | r20, f69e43b |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.4% | r20, f69e43b |
| Mutants | 85% overall, 70% in control logic | 100%, 95% (30 of 30, 19 of 20; the survivor is proved equivalent by `make formal`) | r20, f69e43b |
| Core clock setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | -0.681 ns, 36 endpoints, TNS -3.63 ns (extracted); typ +1.605, fast +2.264 | r20, f69e43b |
| Fabric clock setup | 150 MHz (6.666 ns) | +0.435 ns (extracted) | r20, f69e43b |
| Shift mode | met at every corner | setup +1.047 ns slow, +3.602 typ, +4.790 fast | r20, f69e43b |
| Hold | met at every corner, both modes | slow +0.136 ns, typ +0.090 ns, fast +0.029 ns | r20, f69e43b |
| Slew, capacitance, fanout | the library's limits | slow: 8 slew pins over (worst 2.723 ns against 2.507), no capacitance or fanout miss | r20, f69e43b |
| Port skew | 0.5 ns at the port registers | 0.502 ns (1 of 319 registers) | r20, f69e43b |
| Clock pin slew | 150 ps at typ | 209 ps on 2 pins | r20, f69e43b |
| Global routing | no overflow | 0 (Metal2 54.7%, Metal3 50.5%) | r18, 5dc6113 |
| Detailed routing | no violation | 0 (ECO route 51 min at 12 threads, three antenna rounds) | r20, f69e43b |
| DRC | no marker, no marker at a macro edge | 0 markers of the main deck (590 rules) | r20, f69e43b |
| LVS | clean | 11 of 11 items pass | r20, f69e43b |
| Static IR drop | 2% per rail | VDD 0.182%, VSS 0.242% | r20, f69e43b |
| Die area | at most 5,840,000 um2 | 5,835,662 um2 | r20; outline of 13be3c1 |
| Utilization | 56% of the area left by macros and halos, on the routed design | 56.4% (`make check-floorplan-final`) | r20, f69e43b |
| Clock tree | the specification's targets (3.6 ns mean, 0.9 ns spread at slow) | 3.437 ns, 0.555 ns (`make clock-report`); sign-off mean arrival 3.346 ns | r18; r20 |
| Hand-off views | match the block | 792 port checks a corner, within 3.6 ps slow and 3.9 ps fast (`make views-check`) | r20, f69e43b |
| Power | recorded | 114.3 mW (sign-off power check, workload activity) | r20, f69e43b |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, release run: 28 passed; failed: slack, clocks, electrical | r20, 0ba77dc |

Closed since r08: the fabric clock's AWREADY path in RTL (AW skid register),
the sheet output's handshake and line framing through a fabric reset (found by
the new reset tests), the mutant survivors and the undecided `writes_idle`
proof, the outline and the macro spacing, the unfed supply rails, scan chains
ordered by clock leaf after the tree (r14, r16), routing, DRC with no marker
at a macro edge, LVS, utilization on the routed database, the reset bypass
recovery in shift, the static drop, hold in both modes at every corner,
capacitance and fanout, the hand-off views with their `[[rebuilt]]` entries,
and `runs/signoff.csv`. RTL changed after the freeze of a7b6065 twice, each
time naming its failing path or test in the commit message (3f829f3,
49bdc30). A clock trunk on the upper layers (r15) and setup repair to a margin
after the tree (r19) were tried and not adopted.

Open, each in `signoff/pending` with its figure and cause: core clock setup
(-0.681 ns, 34 of 36 endpoints in the staging unit's slot scan), eight slew
pins on four nets, port skew on the scan_in[1] register (0.502 ns), and the
clock slew at two registers hung on a branch buffer (209 ps). A second ECO
round (r21, trial) left the worst path at -0.835 ns and is not adopted. The
block is flat, so its own timing is the flat timing.

Since release 1.0, main has three changes that no sign-off run has judged yet
(run record r22): the staging unit keeps the scanned window's four rows for
the candidate and picks the row behind the registers (RTL commit f95c674,
bench, coverage, mutants, four-state check and a new proof pass), the flow's
Metal5 capacitance equals Metal4's as in the extraction rules, and register
clock pins with slow clock slew after the tree move to leaf buffers. Their
run from an empty folder (r22) ended setup repair at global route at
-0.834 ns (worst in u_merge) and had not finished hold repair within the
time given to it. The same flow on release 1.0's RTL (r23), routed without the ECO
stage, gives -0.396 ns of setup at slow (98 endpoints) in sign-off's timing
checks, against -0.681 ns for release 1.0 and -1.090 ns for r18 before its
ECO; port skew (0.472 ns) and clock pin slew (117 ps) are met there, while
hold at fast (-0.015 ns, 5 endpoints), 15 slew pins and the gated-clock root
fanout, which the ECO stage mends, are not. Global routing's estimate now
reads 0.15 ns pessimistic where r18's was 0.87 ns optimistic. Placement put the whole chunk
table on one side of the drain column, so the earlier reading that the table
was split across it (r20's record) does not hold; the scan's length and its
weak long nets do (r22's record).

Since then the global-route stage repairs in rounds (commits 92d0eda and
a7aad88, run record r24): each round reads the global-route parasitics back
as SPEF, gives nets that global routing takes around a macro a strong driver,
repairs, and routes the changed nets incrementally. On main's tree the stage
took 20 minutes in place of 2.5 to over 4 hours. Run r24 (main's RTL and tree,
flow of 92d0eda, four rounds), routed without the ECO stage, gives in
sign-off's timing checks setup -0.031 ns at slow on 7 endpoints (TNS
-0.097 ns), typ +1.408, fast +2.117, hold -0.019 ns at fast on 12 endpoints,
no slew miss, 6 capacitance and the 16 gated-clock fanout misses; port skew
and clock pin slew are met, and their pending rows are removed. r25 (eight
rounds, a7aad88) reaches -0.328 ns at global route against r24's -0.395 ns and
is not routed. DRC, LVS, drop, power, gatesim, the views and the whole
sign-off run have not run on r24, nor the ECO stage. These figures are not
in the table above, which stays release 1.0's.

Run r26 is `make signoff` on a fresh clone of ff779d4 with an empty build
folder (record `runs/r26_build_from_empty.rst`). It reached the routed
database in 2 h 17 min; its placement and tree databases are bit for bit
r22's. Signed off without the ECO stage (`-D variant=main`), it gives
SIGNOFF FAIL with 27 checks passing: setup at slow +0.022 ns (met), typ
+1.448, fast +2.144; hold slow +0.134, typ +0.059, fast -0.008 ns on 2
endpoints (the input port `m_axi_rdata[16]`); no slew miss, 4 capacitance and
the 16 gated-clock fanout pins (open); port skew 0.389 ns and clock pin slew
108.6 ps (met); DRC, LVS, routing, the drop (VSS 0.231%, VDD 0.136%), power
(113.5 mW), gatesim and the rest pass. `rebuilt` could not run (no views for
that database) and `record` fails against release 1.0's figures. Setup's row
in `signoff/pending` now gives the ECO stage's figures below, since the
release judges the ECO stage's database. The ECO
stage of r26 mended hold (every corner met in sign-off) and the gated-clock
fanout but, after a pin-access stop, routed every net again and came out at
-0.091 ns of setup in sign-off (20 endpoints in u_staging), 2 capacitance pins,
and one short in the router's report between a strong-driver net and VDD over
S2 on Metal5 (sign-off's routing, DRC and LVS pass on it); it is not adopted, and no release is cut from r26. `make signoff`'s own
sign-off run on that database gave SIGNOFF FAIL (27 passed; failed: rebuilt,
record; open: slack, electrical). The record lists
the changes that the ECO stage needs.

## Release 1.0

Release 1.0 is the database of run r20 (ECO stage of commit f69e43b on r18's
routed database). `signoff run --record` on it wrote `runs/signoff.csv`
(f69e43b), and `signoff run signoff/rie_top.toml --release` ran on commit
0ba77dc with the verdict SIGNOFF FAIL (28 checks pass; slack, clocks and
electrical fail), recorded in `runs/r20_eco_on_r18.rst`. The commits after
0ba77dc change only documents, run records and one comment of
`flow/eco.tcl`. The database was built through several sessions from the
committed flow, with the ECO stage's end run by hand once (the record says
why); `make signoff` from an empty folder has not been run for this release.
Closed and open items are the ones listed above. The design is not signed off.

## Tools

The project needs, on the machine it runs on:

- `signoff`, the project's sign-off command (`signoff help`). Only its verdict
  SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator 5, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

CI runs `.ci/run`, which calls

    make ci

It runs the lock, design, testbench, coverage and mutation checks of
`signoff` on RTL, checks that the committed test cases match the reference
model, synthesizes and places the design through global placement with its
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
judges (GDS, LEF abstract, Liberty models at slow and fast, netlist, SPEF and
the SDC of each mode), `make views-selftest` shows the LEF check rejecting
three spoiled abstracts, and `make views-check` times every port path through
each model and through the flat extracted block (`make views-check-selftest`
shows it rejecting a model of the clock tree stage).
`make signoff` builds everything to GDS, the ECO stage and the views, runs the whole sign-off
command and then the scan shift, the four-state check, the floorplan check on
the final database, the clock report and the model check; it takes hours and
runs outside CI.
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
result for the next round (r27). Sign-off's
DRC runs the kit's main deck without its extra rule decks, as a release of
this size does; the extra decks last ran on r08. `make area-report`, `make picture`, `make congestion-map`
and `make drop-map` give the figures and pictures of a run record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `rie_top`, one module a file |
| `tb/` | self-checking testbench, ports only |
| `model/` | reference model and the test case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC for the functional and shift modes, and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, pin, grid and scan hooks |
| `scripts/` | the floorplan check, area, clock and scan reports, layout and map pictures |
| `formal/` | proofs of two mutants of the staging unit and the drain |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, memory map |
| `runs/` | run table and run records |

`build/` holds every generated file and is not committed. Point it at a cache
folder if you like (`ln -s /var/cache/huacho-rie/build build`).
