# Huacho-RIE

Huacho-RIE is the raster rotation and imposition engine of a production-printer
image controller. It takes compressed halftone bands (2-bit pixels, PackBits or
run-length coded) from a 64-bit AXI4-Stream, turns every column of a band into
run codes, stages them in four single-port SRAMs and writes them to DRAM through
a 64-bit AXI4 master. Merge passes read up to three placed pages back, merge
them into sheet lines and send the sheet PackBits-coded to the video interface.
The block is one flat `rie_top` on IHP SG13G2 with ten SRAM macros, a 118 MHz
core clock and a 150 MHz DRAM fabric clock.

![rie_top after global placement, run r04](runs/images/placed.png)

## Targets and results

The design is **not signed off**. The table gives the requirements' targets and
what the latest recorded runs measured; `runs/runs.rst` names each run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Rotation throughput | 8 pixels a clock | 8.000000 (`FIGURE rotate_pixels_per_clock`) | bench `+test=workload`, RTL |
| Testbench on RTL | all runs pass | 11 of 11 pass | `make function`, commit 6e368ff |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `make function`, commit 6e368ff |
| Mutants | 26 of 30, 14 of 20 control | passes (survivors in `runs/m01_mutants.rst`) | `make function`, commit 6e368ff |
| Core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, placed WNS no worse than -0.42 ns | -0.204 ns after placement and repair | r07 |
| Fabric clock | 150 MHz (6.666 ns), placed WNS no worse than -0.33 ns | -0.010 ns after placement and repair | r07 |
| Core clock after the tree | WNS 0 at sign-off | -1.925 ns (placement estimates, RTL before r07) | r06 |
| Global routing | no overflow | 0 | r06 |
| Detailed routing | no violation | 0 after 25 iterations, then the antenna repair failed | r06 |
| Utilization | 56% of the area left by macros and halos | 46.0% at placement on a trial core of 2,000 x 2,695 um | r04 |
| Placed cells | about 32,000 (estimate) | about 98,000 instances at placement (79,500 cells without ABC buffers, 18,500 tie cells, 19,010 flops) | r04 |
| Static IR drop | 2% per rail | not run yet | |
| Sign-off | SIGNOFF PASS | not run whole; see below | |

Closed: function on RTL (testbench, throughput, coverage, mutants), the
constraints as `signoff --early` reads them, and placed timing within its
targets at global placement (r07, commit 6e368ff). The core clock keeps only
about 0.2 ns of that margin, and other placements of nearly the same RTL
ended up to 0.4 ns past the target (see the r07 record). On the clock-tree
database of r06, `signoff --only structure,crossings,equiv,rtl,gatesim`
passes, and so does the scan shift simulation (`make scan-shift`) on a
netlist of that database. The four-state check (`make xcheck`) passes on the
synthesis netlist of commit 23f7ee8.

Open: run r06 routed the design of commit 23f7ee8 without violations but
stopped in the antenna repair that follows routing, so there is no GDS and no
whole sign-off run yet; the flow now places fill after routing (commit
8d848a0). The outline is a trial taller than the planned 1.3:1 because the
cells are about three times the estimate. RTL is not frozen. The block is
flat, so its own timing is the flat timing.

## Tools

The project needs, on the machine it runs on:

- `signoff`, the project's sign-off command (`signoff help`). Only its verdict
  SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator 5, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

CI runs `.ci/run`, which calls

    make ci

It runs the lock, design, testbench and mutation checks of `signoff` on RTL,
checks that the committed test cases match the reference model, synthesizes and
places the design through global placement with its gate checks, holds the
placed database to the floorplan rules, and runs `signoff --early` on it.

`make xcheck` simulates the synthesis netlist in Icarus Verilog (four-state)
and fails if a control output of `rie_top` is X or Z after the resets have
acted, and `make xcheck-selftest` shows it rejecting a netlist with one reset
removed. `make scan-shift` shifts a pattern through each of the eight scan
chains of a netlist (the final one by default) in Verilator, and
`make scan-shift-selftest` shows it rejecting two broken chains. None of these
is part of `make ci` yet. `make signoff` builds everything to GDS, runs the
whole sign-off command and then these scripts, the floorplan check on the
final database and the clock report; it takes hours and runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `rie_top`, one module a file |
| `tb/` | self-checking testbench, ports only |
| `model/` | reference model and the test case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC for the functional and shift modes, and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, pin, grid and scan hooks |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, memory map |
| `runs/` | run table and run records |

`build/` holds every generated file and is not committed. Point it at a cache
folder if you like (`ln -s /var/cache/huacho-rie/build build`).
