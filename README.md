# Huacho-RIE

Huacho-RIE is the raster rotation and imposition engine of a production-printer
image controller. It takes compressed halftone bands (2-bit pixels, PackBits or
run-length coded) from a 64-bit AXI4-Stream, turns every column of a band into
run codes, stages them in four single-port SRAMs and writes them to DRAM through
a 64-bit AXI4 master. Merge passes read up to three placed pages back, merge
them into sheet lines and send the sheet PackBits-coded to the video interface.
The block is one flat `rie_top` on IHP SG13G2 with ten SRAM macros, a 118 MHz
core clock and a 150 MHz DRAM fabric clock.

![rie_top after routing, run r08](runs/images/r08_final.png)

## Targets and results

The design is **not signed off**. Run r08 (commit a7b6065) is the last pass
that reached GDS and the whole sign-off run; it ran on a trial outline and an
older RTL. On the fixed outline, runs r11, r13 and r16 (RTL of commit
08058cb) reached global routing with repair, and none of them left a routed
database: r11 and r13 were stopped in a hold repair that did not end, and r16
finished its repairs and then crashed in the flow's report hook (fixed in
f884863). `runs/runs.rst` lists every run, and each record in `runs/` gives
its reports.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.0 (`bench_rotate_pixels_per_clock`) | m03, RTL of 08058cb |
| Testbench on RTL | all runs pass | bench 16 of 16 items, 12 runs (reset tests in mid-traffic included) | m03, e46a7fe |
| Testbench on the final netlist | all runs pass | gatesim 22 of 22 items on r08's netlist; not run on the current RTL | r08, a7b6065 |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.4% | m03, e46a7fe |
| Mutants | 85% overall, 70% in control logic | 30 of 30, 19 of 20 (the survivor is proved equivalent by `make formal`) | m03, e46a7fe |
| Core clock setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | r16 at global route, after repair: -0.224 ns, 30 endpoints (estimated); r08 routed: -4.324 ns (extracted) | r16, 9e78827; r08 |
| Fabric clock setup | 150 MHz (6.666 ns) | r14 after the tree: -0.236 ns, 22 endpoints (estimated); r08 routed: -0.639 ns | r14, 9e78827; r08 |
| Hold | met at every corner | r16 at global route: 332 endpoints (1,317 in r13 before the scan chains followed the clock leaves) repaired to +0.050 ns with 298 buffers (estimated); r08 routed: -0.371 ns slow, -0.218 ns fast | r16, 9e78827; r13; r08 |
| Slew, capacitance, fanout | the library's limits | r16 at global route: 161, 98 and 2 found with 20% margins and repaired (207 buffers); r08 routed: 346, 61 and 3 over | r16; r08 |
| Global routing | no overflow | r11, r13, r16: 0; r10: 76,546, cause found and fixed | r16; r11; r10 |
| Detailed routing | no violation | r08: 0 (17 iterations, three antenna rounds); not run on the fixed outline | r08 |
| DRC | no marker, no marker at a macro edge | r08: passes (3 of 3 items); the kit's deck marked 2,072 M2.b and 8 NW.b1 where A0/A1 touched T0/T1, now 20 um apart; not run on the fixed outline | r08 |
| LVS | clean | r08: passes (11 of 11 items); not run on the fixed outline | r08 |
| Static IR drop | 2% per rail | r08: VDD 1.78%, VSS 0.27%, all of it on two rails the grid did not feed; the floorplan check now finds none on r11 | r08; r11 |
| Die area | at most 5,840,000 um2 | 5,835,681 um2 (2,120.64 x 2,751.84 um) | r11, 13be3c1 |
| Utilization | 56% of the area left by macros and halos, on the routed design | 45.3% placed before the tree and repairs on r11 (judged on a final database only); r08: 59.0% on the trial core | r11; r08 |
| Clock tree | the specification's targets (3.6 ns mean, 0.9 ns spread at slow) | 3.336 ns, 0.666 ns (`make clock-report`, targets met); 3.437 ns, 0.555 ns with the control trees | r11, 8646212; r12 |
| Sign-off | SIGNOFF PASS | r08: SIGNOFF FAIL (25 checks pass; crossings, slack, clocks and electrical fail) | r08 |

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

Open: setup, hold, slew and capacitance on a routed database of the fixed
outline, the reset bypass recovery in shift, port skew and clock pin slew,
DRC, LVS and drop on the new outline, utilization on the final database,
and release 1.0. Hold repair at global route now ends at a budget of buffers,
shown on r08's global-route database but not yet in a whole pass (r16
record). Every open item stands in `signoff/pending` with its last
figure. The block is flat, so its own timing is the flat timing.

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
