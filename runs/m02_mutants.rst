m02: mutation survivors after the AW skid register
==================================================

The write address channel of ``rie_axi_master`` gained a skid register in
front of the AW output register, as the read address channel has. The draw
of ``signoff`` depends on the text of each expression, so we drew again on
that RTL (commit cff0da8) with
``signoff run signoff/rie_top.toml --only bench,coverage,mutants --out build/signoff/mut1 -j 4``.
The whole sign-off run of r08 had reported 28 of 30 and 19 of 20, with
survivors 26, 30 and 101. In the new draw the drained mutant of m01 is no
longer drawn, and two survivors were left:

* 26, ``rtl/rie_staging.sv:939``, ``pw_valid`` inverted in the issue demand
  ``in_flight + 6'(pw_valid)`` of ``u_staging.demand``;
* 101, ``rtl/rie_drain.sv:706``, ``~aw_valid`` stuck at 1 in
  ``writes_idle``.

Survivor 26 and the wfill run
-----------------------------

With ``pw_valid`` inverted the demand is two words short while the decoder
issues and two words high after a pause. No word is lost either way, which
is why m01 found no port where it shows. It does show in how far the write
buffer fills when nothing leaves the block. By the issue rule of the
specification the decoder keeps issuing single words until the buffer holds
39 words, while the mutant stops at 37.

The new run ``wfill`` sends one 8-column band of 1,920 rows in which every
column changes level every 48 rows, one token a pixel, so each row is one
beat and the eight run codes of a level change make exactly two words.
``m_axi_wready`` is held low from the start. Five 4-beat chunks then fill the
W output register, the stage, the W FIFO and the W queue, two more chunks
wait in their slots, and the buffer takes 39 more words. That is 67 words,
or 34 level changes, so the band input must take the beat of row 1,632
(stream beat 1,637 counted from 1) before it refuses a beat for 1,000 core
cycles running. The generator derives this bound from those depths and
writes it into ``meta.hex``. Then WREADY is released and the run ends as
usual.

Before the run went into the bench we built it twice in a scratch folder,
once with the mutant written into a copy of the staging unit::

  design   CHECK fill: 1644 beats taken with WREADY low, at least 1637 expected
  mutant   BENCH FAIL fill: band input stalled after 1596 beats with WREADY low, at least 1637 expected

The mutant stops exactly one level change (48 beats) earlier. The seven
beats above the bound are what the band input and the decoder hold. In the
mutants run of ``signoff`` the run catches mutant 26 on its own
(``26,all,caught,test=wfill``).

Survivor 101 and the proof
--------------------------

``writes_idle`` without ``~aw_valid`` differs only while an address waits
with no W beat queued or owed, no response outstanding and no directory word
full. ``make formal`` now proves that this never happens. The first attempt
(m01) failed its induction step because the clock-gated W queue entries were
free, and its clock gate model let the gated registers load in every cycle.
The gate model is now a latch and an AND as in the cell, and the proofs run
with ``multiclock on``, so a gated register holds its value while its enable
is low. Both tasks close by induction over two steps (one clock cycle) with
these helpers on the joined staging unit and drain:

* the W queue pointers are one-hot and the count is their distance;
* credits plus queued beats plus beats still to come (the rest of an
  immediate burst, the rest of a chunk's reads, the reads in flight) equal
  ten;
* read data arrives three cycles after its request once a flush has let the
  older requests pass, and never in a cycle in which an immediate burst
  still has a beat to push;
* the first beats in the queue and in flight are at least the addresses
  pushed whose first beat has not gone plus the one that waits.

The only added assumption is that an intermediate burst has one to four
beats. The property itself is unchanged. ``make formal`` passes both tasks
(writes_idle in 22 s). ``make formal-selftest`` now spoils the drain too,
with the first beat no longer held behind its address, and the writes_idle
proof fails at step 6 on the helper ``first_owed``. The staging copy still
fails the drained proof.

Mutant 101 is therefore equivalent, and no test can catch it. ``signoff``
still lists it as a survivor because its own proof does not finish within
its time.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (mut0)
     - After (mut1)
   * - Mutants, all
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - Mutants, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Survivors
     - 26, 101
     - 101 (proved equivalent by ``make formal``)
   * - Bench runs
     - 11
     - 12, the most the bench may have
   * - Coverage, lines and branches
     - 99.53%, 98.08%
     - 99.53%, 98.08%
   * - ``make formal``
     - drained proved, writes_idle undecided
     - both proved

The ``wfill`` run takes 5,367 core cycles and 0.4 s. The report lines were::

  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Only bench, coverage and mutants were run. The gate-level runs of the bench,
which would include ``wfill``, were not run on a netlist with the new AW skid
register, and neither was synthesis. ``make formal`` and
``make formal-selftest`` are still not part of ``make ci``.
