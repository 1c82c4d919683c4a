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

The design is **not signed off**. The table gives the requirements' targets and
what the latest recorded runs measured; `runs/runs.rst` names each run. Run
r08 took commit a7b6065 to GDS and through the whole sign-off run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.0 (`bench_rotate_pixels_per_clock`) | r08 |
| Testbench | all runs pass, on RTL and the final netlist | bench 15 of 15 items, gatesim 22 of 22 items (staging read bound included) | r08 |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | r08 |
| Mutants | 26 of 30, 14 of 20 control | passes (survivors in `runs/m01_mutants.rst`) | r08 |
| Core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | setup -4.324 ns (1,171 endpoints), hold -0.371 ns | r08, extracted |
| Fabric clock | 150 MHz (6.666 ns) | setup -0.639 ns (7 endpoints), hold met | r08, extracted |
| Hold at fast, 1.32 V, -40 C | met | -0.218 ns, 323 endpoints | r08 |
| Slew, capacitance, fanout | the library's limits | 346, 61 and 3 pins over at slow | r08 |
| Global routing | no overflow | 0 | r08 |
| Detailed routing | no violation | 0 (17 iterations, three antenna rounds) | r08 |
| DRC | no marker | passes (3 of 3 items, the kit's main and extra rules; density not checked) | r08 |
| LVS | clean | passes (11 of 11 items) | r08 |
| Static IR drop | 2% per rail | VDD 1.78%, VSS 0.27% | r08 |
| Utilization | 56% of the area left by macros and halos | 59.0% on the trial core of 2,000 x 2,695 um | r08 |
| Placed cells | about 32,000 (estimate) | 125,743 standard cells, 2.41 mm2 (19,618 registers, 18,962 tie cells, 7,878 tree, 14,329 repair and port buffers, 2,699 hold cells) | r08 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, crossings, slack, clocks and electrical fail | r08 |

Closed: function on RTL and on the final netlist, equivalence, structure,
power grid, antenna rules, DRC, LVS and the static drop of r08, crossings
once the merged B FIFO pointer bit was listed (commit 5f4a1a2), and our
own scan shift simulation on the final netlist (all eight chains) and
four-state check on the synthesis netlist. RTL is frozen at commit a7b6065
(see the specification, under RTL freeze): an RTL change now names its reason
from a report, a review row or a failing test in its commit message.

Open: setup and hold after routing, and the slew and capacitance limits on
the same long wires, which the flow repaired only on placement estimates.
The ECO stage (`make eco`, run r09) repaired them to +0.050 ns setup and hold
with estimates for the changed nets, but its routing was stopped before it
converged, so no routed ECO result is signed. The trial core is too small for
56%. Every open item stands in `signoff/pending` with its figure. The
block is flat, so its own timing is the flat timing.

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
`make signoff` builds everything to GDS, runs the whole sign-off command and
then the scan shift, the four-state check, the floorplan check on the final
database and the clock report; it takes hours and runs outside CI.
`make eco` repairs the last setup and hold misses on the routed database as
the flow variant `eco`, and `signoff run signoff/rie_top.toml -D variant=eco`
judges its result. `make area-report`, `make picture`, `make congestion-map`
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
