Huacho-RIE integration notes
============================

``rie_top`` goes onto the chip as one hard block of IHP SG13G2 standard cells
and ten SRAM macros. It has three data interfaces (the band input, the sheet
output and an AXI4 master to DRAM), two asynchronous clocks with their resets,
and eight scan chains. There is no register port. Jobs arrive as
configuration packets on the band input and report through status records in
DRAM. The formats are in the specification and the behaviour at the pins in
the interface description. This page gives what the chip needs to place,
clock, reset, power and time the block.

Outline and pins
----------------

The outline is not fixed yet. It is fixed at RTL freeze from the first full
pass (specification, section "Sizes and margins"), and until then the flow
works with a die of 2,040.48 x 2,740.50 um. The pins of each interface lie on
one edge, in the spine or band where the logic of that interface sits.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 8 36

   * - Interface
     - Ports
     - Pins
     - Edge
     - Segment, in the working outline (um from the die's lower left corner)
   * - AXI4 master
     - ``m_axi_*``
     - 258
     - north
     - spine between S0 and S1, x from 814.64 to 1,225.84
   * - Band input
     - ``s_band_*``
     - 76
     - west
     - middle band, y from 545.65 to 1,342.13
   * - Sheet output
     - ``m_sheet_*``
     - 75
     - east
     - middle band, y from 545.65 to 1,342.13
   * - Clocks, resets and test
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - south
     - spine between A2 and A3, x from 732.99 to 1,307.49

The chip should therefore bring the DRAM interconnect to the north edge, the
band source to the west, the video interface to the east, and clocks, resets
and test control to the south. The segments move with the outline, and the
LEF gives the final pin positions and layers once it is built.

Clocks
------

=======================  ==========  ============  ===================
clock                    period      frequency     uncertainty in the
                                                   block's SDC (setup,
                                                   hold)
=======================  ==========  ============  ===================
``clk_core``             8.474 ns    118 MHz       0.25 ns, 0.05 ns
``clk_fabric``           6.666 ns    150 MHz       0.2 ns, 0.05 ns
both, in scan shift      40 ns       25 MHz        as above
=======================  ==========  ============  ===================

The two clocks are asynchronous, and the chip needs no phase or frequency
relation between them. Every signal that crosses goes through a two-flop
synchronizer or a Gray-coded FIFO inside the block, and the block bounds those
paths itself (6.0 ns), so the chip times no path between the two clocks at
the block's pins. The block builds its own trees from the two clock pins, and
the sixteen macro clock pins are planned on an early branch of the core tree.

Both clocks must run for the block to come out of any reset, because each
side opens its ports only after the other side has acknowledged.

For scan, both clocks run at 40 ns with ``scan_en`` and ``test_mode`` high.
``scan_en`` is also the test enable of every clock gate. Each of the eight
chains stays in one clock domain. The chains are stitched after global
placement, and which chain belongs to which clock is decided there, so the
chip's test logic takes that list from the flow. The SRAMs are outside the
chains and their BIST ports are tied off inside the block, so the memories
have no test access from the pins. There is no SDC for scan capture.

Resets
------

=================  =======  =================================================
pin                domain   behaviour
=================  =======  =================================================
``rst_core_n``     core     active low, asserted asynchronously, released
                            after two ``clk_core`` edges
``rst_fabric_n``   fabric   active low, asserted asynchronously, released
                            after two ``clk_fabric`` edges
=================  =======  =================================================

The block is designed so that either reset may be asserted and released at
any time and in either order, with no relation to the clocks. Each reset also
reaches the other domain through a synchronizer, both at assertion and at
release, and no port accepts a transfer until both sides are released and
each has seen the other's release, a few cycles of each clock. The block's
constraints bound the assertion to 6.0 ns from the pin to every flop.

The DRAM slave must be reset together with ``rst_fabric_n``. A fabric reset
abandons every outstanding transaction, and the job in flight is reported as
failed once the fabric side is back. A core reset alone needs no reset of the
slave, which keeps answering, because the fabric side finishes every write
burst whose address it has issued (beats it no longer holds go out with
``WSTRB`` zero) and collects every outstanding response before it stops.

``test_mode`` bypasses the reset synchronizers so that the reset pins reach
every flop directly. It is for scan only and must be held low in functional
mode, as must ``scan_en``. The testbench holds the resets for 20 core cycles
at start-up and for 40 core cycles in its reset runs. Shorter pulses are not
simulated.

AXI4 master
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Property
     - Value
   * - Data and address
     - 64-bit data, 32-bit address
   * - Bursts
     - INCR (``AxBURST`` 1) with 8-byte beats (``AxSIZE`` 3) and one to four
       beats. Segment, directory and intermediate bursts lie in one aligned
       32-byte block, and status records and directory reads are single beats
       at a multiple of 8, so no burst crosses 4 KB
   * - IDs
     - four bits. ``AWID`` is always 0, and ``ARID`` is the merge source
       number, 0 to 3
   * - Write strobes
     - all set, except the beats sent with ``WSTRB`` zero after a core reset
   * - Outstanding bursts
     - the fabric side issues a new address only while fewer than 30 bursts
       of that direction are unanswered, so at most 31 writes and 31 reads
       are outstanding
   * - Write data and address
     - the first W beat of a burst is never sent before its address is in the
       AW output register. The slave may take W beats before the address
   * - Read data
     - in order within one ID. The block steers R beats by ``RID`` and counts
       them, and does not use ``RLAST``
   * - Write responses
     - only counted, so their order does not matter. ``BID`` is not used
   * - Ready outputs
     - ``BREADY`` and ``RREADY`` come from registers. ``RREADY`` falls while
       the R FIFO has fewer than two free entries, which happens when the
       slave streams at the full fabric rate
   * - Absent signals
     - ``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``, ``AxREGION`` and user
       signals. The interconnect must supply its own values for them

The block orders its own traffic where it matters. A job starts only after
every write of every earlier job has its response, so the interconnect need
not order a read behind an earlier write to the same address. A response
other than OKAY is reported in the job's status record, and the job goes on.

Beats of different IDs may interleave on R as far as the RTL is concerned.
The testbench's slave returns every burst whole and in request order, so
interleaving is not simulated.

Port budgets
------------

=================  ===========  ============  ============  ================
interface          clock        input delay   output delay  driver and load
                                (min, max)    (min, max)
=================  ===========  ============  ============  ================
band input         clk_core     0, 3.4 ns     0, 3.4 ns     sg13g2_buf_4,
                                                            10 fF
sheet output       clk_core     0, 4.6 ns     0, 4.6 ns     sg13g2_buf_4,
                                                            10 fF
AXI4 master        clk_fabric   0, 3.0 ns     0, 3.0 ns     sg13g2_buf_4,
                                                            10 fF
=================  ===========  ============  ============  ================

A budget is the time the chip may spend outside the block, from its launching
edge to the pin for an input and from the pin to its capturing edge for an
output. It counts from the mean clock arrival at the block's port registers,
not from the clock pin, so the chip's clock to the far end of an interface
must be balanced against the block's own insertion delay to those registers.
The Liberty model will carry that delay once it is built. Every port is
registered next to its pin, with at most a handshake gate between.

The block's SDC files compute the mean arrival with a procedure of the
sign-off tool, so a chip-level constraint takes the budgets above as
numbers.

Power
-----

The block has one supply domain, VDD and VSS. Its supply pins are the
TopMetal1 straps, which run north to south, 2.2 um wide, with one VDD and one
VSS strap every 113.4 um (54.5 um apart, at an offset of 28.35 um). A ring of
Metal5 and TopMetal1 (5 um wide, 2 um apart, 4.5 um from the core) joins
them, Metal1 followpins feed the rows, and Metal5 straps every 20 um feed the
macros. The macros' own supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are
joined to VDD and VSS inside the block.

TopMetal2 belongs to the chip. The chip runs its TopMetal2 straps east to west
across the block, one of each net every 200 um (VDD at 50 um above the block's
south edge and VSS at 150 um, then every 200 um), and connects them to the
block's TopMetal1 straps where they cross. Those crossings are the power
sources of the block's sign-off IR analysis, which keeps the static drop of
each rail within 2% from those points. ``make power-sources`` writes them from
the floorplan into the sign-off configuration, so a chip grid of another pitch
needs the generator changed and the analysis run again. The chip's own drop, from its pads to the crossings, comes on top of
the block's 2%. The drop analysis has not been run yet. The grid was sized
for about 60 mW at 1.2 V (estimate, no power analysis run).

Routing layers
--------------

Signals route on Metal2 to TopMetal1, and Metal1 holds the cell pins and the
followpins. TopMetal1 carries both the supply straps and signals, so the chip
routes nothing on TopMetal1 or below over the block. TopMetal2 is free for the
chip's straps and wires.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - View
     - How it is made
     - Status
   * - Synthesized netlist
     - ``make synth``, the yosys stage of the flow
     - built by the flow, not a hand-off netlist
   * - Placed database
     - ``make place``, global placement and its checks
     - built by the flow, for checks only
   * - Final netlist
     - written by the sign-off run from the routed database
     - not built yet
   * - SPEF
     - extracted by the sign-off run from the routed database
     - not built yet
   * - GDS
     - needs routing and finishing stages, which the flow does not have yet
     - not built yet
   * - LEF abstract
     - no target yet
     - not built yet
   * - Liberty timing model
     - no target yet
     - not built yet
   * - SDC, functional mode
     - ``constraints/rie_top.func.sdc``
     - written
   * - SDC, scan shift
     - ``constraints/rie_top.shift.sdc``
     - written
   * - SDC of the implementation flow
     - ``constraints/rie_top.flow.sdc``, with ``scan_en`` and ``test_mode``
       left free so that the scan enable tree is built
     - written, not a hand-off view

The make targets that exist are these. Each flow stage runs again only when
the content of its inputs changes.

=============================  ==============================================
target                         what it does
=============================  ==============================================
``synth``                      synthesis
``floorplan``                  floorplan, macros, rows and power grid
``place``                      global placement and the checks that gate it
``check-floorplan``            floorplan rules on the placed database
``check-floorplan-selftest``   shows that the floorplan check rejects a
                               rotated macro and a moved pin
``function``                   the testbench on the RTL through the sign-off
                               tool
``cases``, ``cases-check``     writes or checks the test cases from the
                               reference model
``early``                      constraints and taps on the placed database
``signoff``                    the whole sign-off run
``ci``                         ``function``, ``cases-check``, ``place``, both
                               floorplan checks and ``early``
=============================  ==============================================

The whole sign-off run needs a routed database and a GDS, which the flow does
not build yet.
