# Huacho-RIE

Huacho-RIE is the raster rotation and imposition engine of a production-printer
image controller. It takes compressed halftone bands (2-bit pixels, PackBits or
run-length coded) from a 64-bit AXI4-Stream, turns every column of a band into
run codes, stages them in four single-port SRAMs and writes them to DRAM through
a 64-bit AXI4 master. Merge passes read up to three placed pages back, merge
them into sheet lines and send the sheet PackBits-coded to the video interface.
The block is one flat `rie_top` on IHP SG13G2 with ten SRAM macros, a 118 MHz
core clock and a 150 MHz DRAM fabric clock.

![rie_top after routing, run r18](runs/images/r18_final.png)

## Targets and results

The design is **not signed off**. Run r18 is the first pass on the fixed
outline that reached GDS and a whole sign-off run (RTL of commit 08058cb,
flow of 5dc6113, built from an empty folder; detailed routing at the pinned
twelve threads of d2cc435). Its release run (`signoff run --release`) gave
SIGNOFF FAIL: DRC, LVS, gatesim, crossings and 21 more checks pass; setup,
hold, electrical and two clock items fail, the static drop check did not run
(stale feed points; with them regenerated it passes on its own run), and `runs/signoff.csv` still holds
r08's figures. `runs/runs.rst` lists every run, and each record in `runs/`
gives its reports.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.0 (`bench_rotate_pixels_per_clock`) | m03, RTL of 08058cb |
| Testbench on RTL | all runs pass | bench 16 of 16 items, 12 runs (reset tests in mid-traffic included) | m03, e46a7fe |
| Testbench on the final netlist | all runs pass | gatesim passes on r18's final netlist (release run) | r18 |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.4% | m03, e46a7fe |
| Mutants | 85% overall, 70% in control logic | 30 of 30, 19 of 20 (the survivor is proved equivalent by `make formal`) | m03, e46a7fe |
| Core clock setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | -1.090 ns, 53 endpoints, TNS -10.23 ns (extracted); -0.223 ns at global route; ECO repair reached +0.053 ns before its route (not judged) | r18, d2cc435 |
| Fabric clock setup | 150 MHz (6.666 ns) | +0.463 ns (extracted) | r18, d2cc435 |
| Hold | met at every corner | slow +0.087 ns; typ -0.055 ns (1 endpoint); fast -0.130 ns (5 endpoints, worst scan_in[1] into a staging row register) | r18, d2cc435 |
| Slew, capacitance, fanout | the library's limits | slow: 22 slew, 4 capacitance, 14 fanout over (13 of them gated-clock tree roots) | r18, d2cc435 |
| Global routing | no overflow | r18: 0 (Metal2 54.7%, Metal3 50.5%); r10: 76,546, cause found and fixed | r18; r10 |
| Detailed routing | no violation | 0 (57 min at 12 threads) | r18, d2cc435 |
| DRC | no marker, no marker at a macro edge | 0 markers of the main deck (590 rules) | r18, d2cc435 |
| LVS | clean | 11 of 11 items pass | r18, d2cc435 |
| Static IR drop | 2% per rail | VDD 0.182%, VSS 0.242% (`signoff run --only ir` on r18 with the regenerated feed points) | r18, c666b36 |
| Die area | at most 5,840,000 um2 | 5,835,662 um2 (sign-off, r18) | r18; outline of 13be3c1 |
| Utilization | 56% of the area left by macros and halos, on the routed design | 56.3% (`make check-floorplan-final`) | r18, d2cc435 |
| Clock tree | the specification's targets (3.6 ns mean, 0.9 ns spread at slow) | 3.336 ns, 0.666 ns (`make clock-report`, targets met); 3.437 ns, 0.555 ns with the control trees | r11, 8646212; r12 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (release run: ir, slack, clocks, electrical, record) | r18, d2cc435 |

Closed since r08: the fabric clock's AWREADY path in RTL (AW skid register),
the sheet output's handshake and line framing through a fabric reset (found by
the new reset tests), the mutant survivors and the undecided `writes_idle`
proof, the outline and the macro spacing, the unfed supply rails, the
model-against-block check of the hand-off views (within 5.2 ps on r08), scan
chains ordered by clock leaf after the tree (r14, r16), and an ECO stage whose
route converges (r17, on r08's database). RTL changed after the freeze of
a7b6065 twice, each time naming its failing path or test in the commit message
(3f829f3, 49bdc30). A clock trunk on the upper layers was tried (r15) and not
adopted.

Closed on r18: routing, DRC (no marker at a macro edge), LVS, utilization on
the final database (56.3%), the reset bypass recovery in shift (+1.046 ns),
the model-against-block check of the views on the routed database (3.8 ps
slow, 4.6 ps fast), and the hand-off LEF and Liberty views committed in
`views/` with `[[rebuilt]]` entries (the rebuilt check passes).

Open: setup (-1.090 ns), hold at typ and fast, 22 slew, 4 capacitance and 14
fanout misses, port skew (0.540 ns on one register) and clock pin slew (215 ps
at typ), `runs/signoff.csv`, and
release 1.0. The ECO stage on r18's database (clock nets over the fanout limit
split, repair on extracted parasitics to +0.053 ns setup and +0.050 ns hold)
was still routing at the end of the session. Every open item stands in
`signoff/pending` with its figure. The block is flat, so its own timing is the
flat timing.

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
proves two mutants equivalent, and `make formal-selftest` shows each proof
failing on a broken copy of the staging unit or the drain.
`make clock-report` holds the built trees to the targets of the
specification, and `make clock-report-selftest` shows it failing a 1 ns
target. `make views` writes the hand-off views of the database that sign-off
judges (GDS, LEF abstract, Liberty models at slow and fast, netlist, SPEF and
the SDC of each mode), `make views-selftest` shows the LEF check rejecting
three spoiled abstracts, and `make views-check` times every port path through
each model and through the flat extracted block (`make views-check-selftest`
shows it rejecting a model of the clock tree stage).
`make signoff` builds everything to GDS and the views, runs the whole sign-off
command and then the scan shift, the four-state check, the floorplan check on
the final database, the clock report and the model check; it takes hours and
runs outside CI.
`make scan-reorder-selftest` shows the hook that orders the scan chains by
clock leaf after the tree accepting the built tree and stopping on a chain
with two scan data nets swapped and on one with a register left out.
`make eco` repairs the last setup and hold misses on the routed database as
the flow variant `eco`, and `signoff run signoff/rie_top.toml -D variant=eco`
judges its result. Its detailed routing runs in sessions of its own and, when
the router finds a pin without access, routes every net again (r17). Sign-off's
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
