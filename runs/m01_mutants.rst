m01: mutation survivors
=======================

``make function`` runs the mutation check of ``signoff`` on the RTL. The first
draw left five survivors. Two gained tests in the bench and are now caught:

* the W output register refilled while ``m_axi_wvalid`` is low (``narrow``,
  ``packbits`` and ``random`` now use a slave that raises ``m_axi_wready`` only
  after it has seen ``m_axi_wvalid``, which AXI4 allows);
* the owed W beats after a core reset (``reset_core`` now asserts the reset
  while the slave holds ``m_axi_wready`` low with beats owed, and checks that
  they arrive with ``WSTRB`` zero and that every response is collected first).

The draw of CI at commit 624b6d9 caught 28 of 30 and 19 of 20 in control logic.

Second round
------------

The RTL has changed since, and the draw on the current working tree
(``signoff run signoff/rie_top.toml --only bench,mutants -j 4``) caught 27 of
30 and 18 of 20, with five survivors. Two of them were in the 4-bit lookahead
compare ``at_most`` of the merge advance step. The mutated netlist that
``signoff`` writes shows which copy of the function each one sits in:

* survivor 9 drops the term for the lowest bit of group 2 (bits 11:8) in the
  compare of the line length with the run end of source 2;
* survivor 99 holds the equal flag of group 3 (bits 15:12) at 1 in the compare
  of the line length with the run start of source 0.

No case had a three-source pass with a line of 256 pixels or more, and no
source started past 4,095 on a shorter line, so neither compare ever decided
in those groups. The new run ``positions`` merges 16 lines of 305 pixels
(0x131). A 305-row page with short runs is each source in turn, so its run
ends below 256, from 288 to 303 and at 304 differ from the line end first in
the lowest bit of groups 2, 1 and 0. Other sources sit inside the line, past
it below 4,096, and at offsets 0x1010 and 0x1100, which lie above the line
end in group 3 but below it in a lower group. The cases come from
``make cases`` and ``make cases-check`` passes.

Before adding the run to the bench, we rebuilt the bench in a scratch folder
with each of the two mutants written into a copy of the merge. With
survivor 9 the run fails on the first sheet beat, and with survivor 99 it
stops at the watchdog. Both copies pass ``narrow``, ``random`` and
``workload``, which is why the draw missed them.

The other three survivors have no test at the ports:

* ``u_staging.demand``, ``pw_valid`` inverted in the write-buffer
  reservation. The mutated reservation is exact while the decoder issues and
  one pixel word too large after a pause, so the 40-word buffer still never
  overflows and only the timing moves. The first round measured the buffer
  peak in ``wstall`` at 40 against 39 and runs one core cycle apart, which we
  did not repeat. The specification has no timing rule that tells them
  apart, and a proof cannot help because the outputs do change.
* ``u_staging.drained``, ``rd_req`` stuck at 1. ``make formal`` proves that
  the mutant changes nothing. It joins the staging unit and the drain as
  ``rie_top`` connects them, with every other input free, and shows by
  induction in one step that a chunk in the drain with no read request always
  has the sequencer parked at word 0 of a chunk of two beats or more. The
  mutant differs only when the word matches the last word, which is never the
  case then. The clock gates pass the clock in this model, which is sound for
  a one-step induction because the step state leaves every gated register
  free. ``make formal-selftest`` shows the proof failing within 12 cycles of
  reset on a staging copy that never clears ``drain_valid``.
* ``u_config.writes_idle``, ``~aw_valid`` dropped. While an address waits to
  be pushed, the first beat of its burst should be owed, in the W queue or
  being built. The same harness fails the induction step on this property, so
  the proof is undecided. Closing it needs invariants over the first-beat
  flags in the W queue entries, which are clock-gated registers that the
  one-step model leaves free. This one is still argued by reading the RTL.

``signoff`` still counts 30 and 101 as survivors, because its own proof does
not finish within its time.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - Mutants, all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Mutants, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - Survivors
     - 9, 26, 30, 99, 101
     - 26, 30, 101
   * - Bench runs
     - 10
     - 11
   * - Bench check, alone
     - 26.7 s
     - 18.9 s
   * - Simulation time of all runs
     - 12.5 s
     - 13.0 s

In the new draw the numbers after 98 moved by one. The former survivor 99 is
mutant 98, caught by ``positions``, and mutant 9 is also caught by
``positions``. The report lines were:

::

   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The ``positions`` run takes 17,407 core cycles and 1.1 s. The bench check
inside the mutants run printed 40 s, because two netlist simulations ran
beside it. Run alone (``--only bench -j 4``), the check took 18.9 s. The two
bench check figures come from different loads on the machine, so the
simulation times of the runs are the fairer comparison.

The ``writes_idle`` proof is undecided, and the ``demand`` mutant has no test.
Neither ``make formal`` nor ``make formal-selftest`` is part of ``make ci``.
``make formal`` exits with an error for as long as the ``writes_idle``
proof stays undecided.
