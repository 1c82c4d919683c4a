Huacho-RIE integration notes
============================

``rie_top`` is placed on the chip as one flat hard block of IHP SG13G2
standard cells and ten SRAM macros. It has three data interfaces (the band
input, the sheet output and an AXI4 master to DRAM), two asynchronous clocks
with one reset each, and eight scan chains. There is no register port. Jobs
arrive as configuration packets on the band input and report through status
records that the block writes to DRAM. The formats are in the specification
and the behaviour at the pins is in the interface description.

Every figure below names the run that produced it. The block delivered is
release 1.5, the ECO database of run r35: the RTL of commit c1b8353, laid out
from an empty folder with an antenna diode beside each SRAM input and each
gate that an SRAM output drives (commit 79d909a). Its release sign-off run
gives SIGNOFF PASS. The outline was derived from run r08 and fixed for run
r18 (below). The pins, the clock report, timing, scan, drop and the views are
r35's.

Outline
-------

The outline was fixed at RTL freeze from the routed design of run r08, and
run r18 is the first routed pass on it:

=================  =========================  ==============================
item               size (um)                  note
=================  =========================  ==============================
die                2,120.64 x 2,751.84        5.836 mm2
core               2,080.32 x 2,706.48        4,334 sites of 0.48 um,
                                              716 rows of 3.78 um
core offset        20.16 (x), 22.68 (y)       holds the power ring
=================  =========================  ==============================

It is derived from the 2,414,957 um2 of placed standard cells of r08 (tree,
repair, hold and antenna cells included, fill left out):

#. At the 56% utilization target the cells need 2,414,957 / 0.56 = 4.31 mm2
   of rows.
#. The ten macros with their 10 um halos take 1.31 mm2, so the core is
   5.63 mm2.
#. At 1.3:1 that is about 2,080 x 2,704 um, rounded up to the site and row
   grid as 2,080.32 x 2,706.48 um.
#. The same margins as before give the die of 2,120.64 x 2,751.84 um.

The die never grows beyond this. On r35 sign-off measures a die of
5,835,662 um2 and 2,447,885 um2 of placed cells. The cells fill 57.0% of the
free rows (``make check-floorplan-final``), close to the 56% that the
derivation assumed. Run r08 ran on a trial outline with a die of
2,040.48 x 2,740.50 um and a core of 2,000.16 x 2,695.14 um.

Pins
----

The pins of each interface lie on one edge, in the channel where the logic of
that interface sits. The segments are computed from the macro rows of the
fixed outline, and the hand-off LEF of r35 carries the positions below. The
tables were extracted from the final DEF of r35's ECO database with
``scripts/pin_table.py`` (positions from the die's lower left corner, along
the edge).

==============  =====  ======  ====  =========  ========
interface       edge   layer   pins  from (um)  to (um)
==============  =====  ======  ====  =========  ========
AXI4 master     north  Metal2  258   815.52     1,305.12
Band input      west   Metal3  76    1,191.54   1,383.90
Sheet output    east   Metal3  75    918.54     1,138.62
Clocks          south  Metal2  2     742.56     743.52
Resets          south  Metal2  2     1,266.72   1,311.84
Scan and test   south  Metal2  18    733.92     1,386.72
==============  =====  ======  ====  =========  ========

The allowed segments are the spine between S0 and S1 on the north
edge (x from 814.64 to 1,306.00 um), the spine between A2 and A3 on the south
edge (x from 732.99 to 1,387.65 um), and the middle band on the west and east
edges (y from 567.80 to 1,395.76 um). Every signal pin is a 0.2 x 0.72 um
rectangle, with its long side at right angles to the edge. The single control
pins were placed as follows in r35:

================  =====  ======  ========
pin               edge   layer   x (um)
================  =====  ======  ========
``clk_core``      south  Metal2  742.56
``clk_fabric``    south  Metal2  743.52
``scan_en``       south  Metal2  744.48
``rst_fabric_n``  south  Metal2  1,266.72
``test_mode``     south  Metal2  1,309.92
``rst_core_n``    south  Metal2  1,311.84
================  =====  ======  ========

The chip should therefore bring the DRAM interconnect to the north edge, the
band source to the west, the video interface to the east, and clocks, resets
and test control to the south.

Clocks
------

================  =========  =========  ====================================
clock             period     frequency  uncertainty in the block's SDC
================  =========  =========  ====================================
``clk_core``      8.474 ns   118 MHz    0.25 ns setup, 0.05 ns hold
``clk_fabric``    6.666 ns   150 MHz    0.2 ns setup, 0.05 ns hold
both, scan shift  40 ns      25 MHz     as above
================  =========  =========  ====================================

The two clocks are asynchronous, and the chip needs no phase or frequency
relation between them. Every signal that crosses goes through a two-flop
synchronizer or a Gray-coded FIFO inside the block, and the block bounds
those paths itself (6.0 ns), so the chip times no path between the clocks at
the block's pins. The block builds its own trees from the two clock pins.

Insertion delay and spread, from the clock report of run r35 on the
database after clock tree synthesis (``make clock-report``, placement
parasitics, late edge with the 5% derate):

=========================  ======  ==============  ==============
sinks                      count   slow: mean,     fast: mean,
                                   spread (ns)     spread (ns)
=========================  ======  ==============  ==============
``clk_core`` registers     18,556  3.386, 0.691    1.509, 0.299
``clk_fabric`` registers   1,133   2.009, 0.158    0.955, 0.150
=========================  ======  ==============  ==============

The report gives each of the sixteen SRAM clock pins of ``clk_core`` as a
lead on the mean register arrival. In r35 the staging macros S0 to S3 lead
by 1.821 to 1.876 ns at the slow corner and 0.735 to 0.786 ns at the fast
corner, and the two-port macros by 0.139 to 0.260 ns and 0.095 to 0.155 ns.
The staging macros are clocked early on purpose, as the specification
explains under Clock trees; the clock report, which holds the built tree to
the targets planned there, reports them met.

Sign-off times the ECO database of r35 with extracted parasitics. Its mean
clock arrival at the registers and its skew at the port registers (slow
corner, 0.5 ns allowed) are:

================  ======================  =========  ===============
clock             mean arrival (ns),      port       port skew (ns)
                  slow / typ / fast       registers
================  ======================  =========  ===============
``clk_core``      3.326 / 2.138 / 1.478   319        0.211
``clk_fabric``    1.793 / 1.158 / 0.796   223        0.027
================  ======================  =========  ===============

The ``clk_core`` port register furthest from the mean is
``u_sheet_out.skid_valid`` (3.115 ns at slow). The clock pin slew is at most
109.9 ps at typ (150 ps allowed), at
``u_staging.g_group[104].row_q[2]``.

Port budgets
------------

The budgets are the specification's targets. Each is the time the chip may
spend outside the block, from its launching edge to the pin for an input and
from the pin to its capturing edge for an output.

================  ============  ===========  ============  =======================
ports             clock         input delay  output delay  driver and load
                                (min, max)   (min, max)    assumed by the block
================  ============  ===========  ============  =======================
``s_band_*``      clk_core      0, 3.4 ns    0, 3.4 ns     sg13g2_buf_4, 10 fF
``m_sheet_*``     clk_core      0, 4.6 ns    0, 4.6 ns     sg13g2_buf_4, 10 fF
``m_axi_*``       clk_fabric    0, 3.0 ns    0, 3.0 ns     sg13g2_buf_4, 10 fF
``scan_in*``,     own chain's   0, 2.0 ns    0, 2.0 ns     sg13g2_buf_4, 10 fF
``scan_out*``     clock         (8.0 ns in   (8.0 ns in
                                shift)       shift)
================  ============  ===========  ============  =======================

A budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The sign-off SDC files compute that arrival from the
layout and offset every input and output delay by it; the hand-off SDC files
count each budget from the register clock pin nearest that mean (see
Constraints as delivered). For example,
the band input has 8.474 - 0.25 - 3.4 = 4.82 ns inside the block, counted
from a clock edge that reaches the registers at the mean arrival given under
Clocks. A chip-level constraint therefore takes the budgets as numbers and
must balance the chip's clock at the far end of each interface against the
block's insertion delay, which the Liberty model carries. Every port is
registered next to its pin, with at most a handshake gate between.

In functional mode the reset pins are bounded to 6.0 ns from the pin to the
``rie_reset_sync`` flops, where the bound ends with ``test_mode`` at 0. An
assertion reaches the other flops from there through the synchronizer's
clear, the bypass multiplexer and the reset buffer tree, which no
functional-mode check bounds. In shift the bound is 8.0 ns from the pin to
every register, since the test-mode bypass reaches them all. In r35's
sign-off every shift-mode check passes, the bypass included; the worst
shift-mode slack is +1.533 ns at the slow corner, the recovery check from
``rst_core_n`` through the bypass to ``u_staging.full[466]``.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain, and each also reaches the
other domain through a synchronizer, at assertion and at release. Either
reset may be asserted and released at any time and in either order, with no
relation to the clocks. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset alone
     - What it does
     - When the ports are ready again
   * - ``rst_core_n``
     - Clears the core logic from the assertion. ``s_band_tready`` and
       ``m_sheet_tvalid`` go low, and the job in flight is lost with no
       status record. The fabric side finishes every write burst whose
       address it has issued, sends the beats it no longer holds with
       ``WSTRB`` zero, completes every issued read, accepts every
       outstanding response, and then issues nothing more.
     - Once the fabric side has collected every response and both sides
       have seen the other's release. With nothing left to collect,
       ``s_band_tready`` is seen high at the 11th or 12th ``clk_core`` edge
       after the pin rises. ``m_sheet_tvalid`` and the AXI4 address channels
       carry new work only after that.
   * - ``rst_fabric_n``
     - Clears the fabric logic from the assertion. Every AXI4 valid and
       ready output goes low and every outstanding transaction is abandoned.
       The core side clears its FIFO halves and its outstanding counts,
       closes ``s_band_tready``, offers no new sheet beat, and aborts the
       job in flight. A sheet beat already offered stays until it is taken,
       and a sheet line cut short still ends with ``m_sheet_tlast``.
     - Once both sides have seen the release. ``s_band_tready`` is seen
       high at the 9th or 10th ``clk_core`` edge after the pin rises, and
       every AXI4 valid and ready output stays low for the first 10 or 11
       ``clk_fabric`` edges. The aborted job's status record is written
       first, with the failed bit, and then the next packet is read.

The DRAM slave must be reset together with ``rst_fabric_n``, because the
block forgets what it had outstanding. It needs no reset with ``rst_core_n``,
since the block completes every open burst itself. Both clocks must run for
the block to leave any reset, because each side opens its ports only after
the other has acknowledged. ``test_mode`` bypasses the reset synchronizers so
that the reset pins reach every flop directly. It and ``scan_en`` must be held
low in functional mode. The testbench holds the resets for 20 core cycles at
start-up and for 40 core cycles in its reset runs, except the fabric resets
of the ``reset_sheet`` run that fall after a given read of a merge pass,
which last 4 core cycles. Shorter pulses are not simulated.

The reopening times in the table were measured on the RTL at 118 and 150 MHz
by ``make reset-timing``, with nothing outstanding, at ten phases between the
clocks and eight release times a period, for resets held 40 core cycles (and
5 fabric cycles for ``rst_fabric_n``). An edge is counted from the pin's rise,
and a signal is seen at the edge that samples it.

Scan
----

There are eight chains, shifted at 25 MHz with ``scan_en`` and ``test_mode``
high. ``scan_en`` is also the test enable of every clock gate. A chain never
mixes the two clocks. The flow stitches them after global placement and
balances their lengths within each domain, and after the clock tree it orders
each chain again by clock leaf, keeping its members and its two ends. The
chip's test logic must take the chain lengths and clocks from the flow of the
final run.

========================  ==============  ==============  =====
chains (scan port bits)   clock           registers each  run
========================  ==============  ==============  =====
0 to 5                    ``clk_core``    2,651           r35
6                         ``clk_core``    2,650           r35
7                         ``clk_fabric``  1,133           r35
========================  ==============  ==============  =====

The scan shift simulation (``make scan-shift``) passed on all eight chains of
the final netlist of r35, 19,689 registers in all. The SRAMs are outside the
chains and their BIST ports are tied off inside the block, so the memories
have no test access from the pins. There is no SDC for scan capture.

Power
-----

The block has one supply domain, VDD and VSS at 1.2 V nominal. Its supply pins are
the TopMetal1 straps, which run north to south, 2.2 um wide, with one VDD and
one VSS strap every 113.4 um. A ring of Metal5 and TopMetal1 (5 um wide, 2 um
apart, 4.5 um from the core) joins them, Metal1 followpins feed the rows, and
Metal5 straps every 20 um feed the macros. The macros' own supplies
(``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined to VDD and VSS inside the block.

The chip is expected to run its TopMetal2 straps east to west across the
block, one of each net every 200 um, with VDD at 50 um above the block's
south edge and VSS at 150 um, and to connect them to the block's TopMetal1
straps where they cross. Those crossings are the power sources of the
block's static drop analysis. ``make power-sources`` writes them from the
floorplan (``scripts/power_sources.tcl``) into the sign-off power settings.
On the floorplan there are 280 VDD points (18 straps and the two ring
sides, 14 chip straps) and 273 VSS points (19 straps and the two ring sides,
13 chip straps). A chip grid of another pitch or offset needs the generator
changed and the analysis run again.

The static drop of run r35, from those points (sign-off reads 280 VDD and
273 VSS points on r35), with the power that sign-off computes from the
workload's activity (114.02 mW):

=====  ========  ===============  =======
rail   drop      share of 1.2 V   limit
=====  ========  ===============  =======
VDD    2.92 mV   0.243%           2%
VSS    3.02 mV   0.252%           2%
=====  ========  ===============  =======

The worst VDD point is a clock buffer of the register tree west of the
middle (``clkbuf_5_16_0_clk_core_regs`` at 416.4, 1,613.6 um), and the worst
VSS point the west staging clock buffer near the south edge
(``clkbuf_sram_west`` at 756.4, 67.7 um).

The 2% limit per rail is the specification's and covers the block alone,
measured from the feed points. The chip's own drop, from its pads to those
points, comes on top.

Routing layers
--------------

Signals route on Metal2 to TopMetal1, and Metal1 holds the cell pins and the
followpins. TopMetal1 carries both the supply straps and signals, so the chip
must route nothing on TopMetal1 or below over the block. The block uses no
TopMetal2 at all (r35 has no shape on TopMetal2, ``make check-floorplan-final``), which leaves that layer free for
the chip's power straps and global routes.

Hand-off views
--------------

``make views`` writes the hand-off views from the database that sign-off
judges, each from that database alone:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - How the chip loads it
     - What it was checked against
   * - ``rie_top.gds``
     - Streamed in as the cell ``rie_top``; it is the routed database's
       GDS, copied unchanged.
     - Sign-off's DRC and LVS read the same file.
   * - ``rie_top.lef`` (committed)
     - The abstract for the chip's placer and router. Every layer up to
       TopMetal1 is closed over the whole block, so the chip routes over it
       on TopMetal2 only.
     - ``make views-selftest`` (pins, obstructions, supplies); sign-off's
       rebuilt check compares it with the committed copy.
   * - ``rie_top_slow.lib``, ``rie_top_fast.lib`` (committed)
     - ``read_liberty`` at the chip's slow and fast corners, one model for
       each. With OCV at the chip, keep the margins below.
     - ``make views-check`` and ``make views-check-ocv``, below.
   * - ``rie_top.v`` and ``rie_top_slow.spef``, ``rie_top_fast.spef``
     - The final netlist and its extraction, for flat timing at the chip
       (``read_verilog``, then ``read_spef -path`` with the block's instance
       name at each corner). The netlist holds every cell with a signal pin,
       the antenna diodes included, since the SPEF holds their pins.
     - ``make views-sdc-check`` times the netlist with the SPEF against the
       database.
   * - ``rie_top.func.sdc``, ``rie_top.shift.sdc`` (committed)
     - The block's own constraints, for timing the block as delivered: read
       the kit's Liberty of one corner, ``read_verilog rie_top.v``,
       ``link_design rie_top``, ``read_spef`` of that corner, then
       ``read_sdc``. They source nothing and call no procedure. Propagated
       clocks are set in the file. At the chip, where the block is an
       instance, the chip's own constraints take over the clocks; the
       budgets below are what the block assumes at its pins.
     - ``make views-sdc-check``, below.

Each timing model and each SPEF is written in a session of its own corner.
The LEF, the two models and the two SDC files are committed with the design,
and sign-off's rebuilt check compares each with the one that ``make views``
writes from the database.

The models are written with no load on the outputs. A clock-to-output table
is indexed by the whole capacitance at the pin, which is the block's own wire
(declared as the pin capacitance) plus what the chip connects, so the chip
sets its own load on the block's outputs.

Constraints as delivered
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off SDC files in ``constraints/`` source the sign-off command's
helper and measure the mean clock arrival from the layout as they are read,
so they cannot be read beside the views alone. ``make views`` therefore
reads each mode's sign-off SDC on the final database, with the slow and the
fast corner's SPEF loaded together, and writes it out with OpenSTA's
``write_sdc`` (``scripts/views_sdc.tcl``). Each port budget then counts from
one register clock pin, the one nearest the mean arrival at both corners
(``-reference_pin``), so a tool that times the block at either corner
computes the budget's reference itself. On r35's database these are
``u_merge.u_writer.g_entry[2].stored[8]$_SDFF_PN0_/CLK`` for ``clk_core`` and
``u_axi.u_r_fifo.g_entry[4].stored[5]$_DFF_P_/CLK`` for ``clk_fabric``. The first
line of each file names its mode, its corners and its database.

``make views-sdc-check`` reads each written SDC alone in a fresh ``sta``,
with only the views folder and the kit's Liberty, and compares the worst
setup and hold slack of every port path with the same path timed with the
sign-off SDC on the database and the same SPEF. It first rejects any line
that is not an SDC constraint, and any variable, procedure, command
substitution other than an object query, or absolute path. A port check
passes within 5 ps. ``make views-sdc-check-selftest`` shows it rejecting the
sign-off SDC copied as it is (for its ``source`` line, its procedure and its
variables) and a written SDC with one band input budget moved by 10 ps.
Results on r35's database:

======  ======  ===========  ==================  ======
Mode    Corner  Port checks  Largest difference  Failed
======  ======  ===========  ==================  ======
func    slow    794          2.3 ps              0
func    fast    794          4.7 ps              0
shift   slow    794          2.3 ps              0
shift   fast    794          4.7 ps              0
======  ======  ===========  ==================  ======

The reference pin is chosen at both corners together, since a pin chosen at
one corner alone can lie off the mean at the other. The views' netlist is
written from the database with the antenna diodes, whose pins the SPEF
holds; the flow's final netlist leaves them out as physical cells.

Timing models and OCV
~~~~~~~~~~~~~~~~~~~~~

``make views-check`` times every port path at each corner twice, flat on the
extracted database and through the model in a wrapper, with the same port
budgets and the SDC's 10 fF output load on both sides, and with no derates. A
check passes when the two slacks agree within 20 ps. ``make
views-check-selftest`` gives it a model written from the clock tree stage,
which must fail. On r35's database the largest difference is 8.2 ps at
slow and 10.5 ps at fast, with 0 of 792 checks failed at each corner. The reset inputs are not
compared. Their bound is a ``set_max_delay -ignore_clock_latency`` to the
synchronizers, which a model cannot hold, and the model gives a recovery
check against the clock in its place.

With the SDC's 5% OCV kept on both sides (``make views-check-ocv``) the
outputs still agree, within 11.0 ps, but the model's input checks read
optimistic. A setup or hold arc of a Liberty model takes no derate at the
chip, while inside the block the data path is derated late and the clock
early. No single table can be right both with and without the chip's OCV, so
``write_timing_model`` cannot carry it, and the chip must keep a margin on
the block's input checks instead. ``make views-ocv-margins`` measured it on
r35's ECO database, the database of release 1.5, and wrote
``views/rie_top.ocv_margins``: each class's largest optimism, rounded up to
10 ps. Each model's first line repeats its corner's margins.

=================================  ===========  ===========  ===========  ===========
port class                         slow setup   slow hold    fast setup   fast hold
=================================  ===========  ===========  ===========  ===========
band input (``s_band_*`` in)       200 ps       210 ps       90 ps        100 ps
sheet ready (``m_sheet_tready``)   140 ps       150 ps       70 ps        70 ps
AXI4 inputs (``m_axi_*`` in)       180 ps       120 ps       80 ps        60 ps
scan inputs (``scan_in*``)         190 ps       190 ps       90 ps        90 ps
every output                       0            0            0            0
=================================  ===========  ===========  ===========  ===========

With OCV at the chip, a port check through a model passes only with at
least its margin of slack. ``make views-check-ocv`` holds the comparison to
these margins (a check passes when the model errs pessimistic, or optimistic
by no more than its margin), and ``make views-check-ocv-selftest`` shows it
failing when the largest margin is lowered by 20 ps (6 of 792 checks fail
at slow). On r35's database:

======  ============================  ======================================
Corner  Without the margins           With the margins
======  ============================  ======================================
slow    324 of 792 checks fail, the   0 fail; largest optimism 201.2 ps
        largest by 201.2 ps           (band input hold, margin 210 ps)
fast    324 of 792 checks fail, the   0 fail; largest optimism 91.8 ps
        largest by 91.8 ps            (band input hold, margin 100 ps)
======  ============================  ======================================
