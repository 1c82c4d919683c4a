m03: the testbench back to 12 runs
==================================

Merging the wfill test and the reset tests left the bench with 13 runs, one
more than ``signoff`` allows. The check on the merged tree (commit 08058cb)
also showed that the wfill run no longer worked::

  FAIL  design       13 of 14 items passed, 2 s
          fail bench/runs: 13 runs (at most 12)
  FAIL  bench        16 of 17 items passed, 23 s
          fail run/test=wfill: BENCH FAIL meta.hex: 1637 further reset events unusable (at 0.000 ns)

Both branches had claimed entry 10 of ``meta.hex``: wfill for its fill bound
and the reset tests for the count of further reset events. The fill bound now
has entry 10 to itself and the event count moved to entry 11, in the
generator, the model's replay and the testbench. Every case was generated
again, which changes only the ``meta.hex`` files of the other cases.

The fill test became the first band of ``tall``, which already sends one
narrow band with random stalls. A non-zero fill bound in ``meta.hex`` now
turns on the WREADY hold, in place of the run name. Because the fill band
comes first, the bound is the same beat (1,637 counted from 1), and the band
input took 1,644 beats before it stalled, exactly as in the wfill run of m02.
The words, records and beats that ``tall`` compares grew by exactly those of
wfill (145 words, one status record, 1,924 beats).

The lock, design, bench, coverage and mutants checks were run on the RTL with
``signoff run signoff/rie_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/b12 -j 4``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (08058cb)
     - After
   * - Bench runs
     - 13, wfill failing at its first step
     - 12, all passing
   * - Simulation time of all runs
     - 17.0 s
     - 16.2 s
   * - Coverage, lines and branches
     - not run
     - 99.53%, 98.38%
   * - Mutants, all
     - not run
     - 30 of 30
   * - Mutants, control
     - not run
     - 19 of 20

Mutant 26 (``pw_valid`` inverted in the issue demand) is caught by
``test=tall``. The one survivor is the ``writes_idle`` mutant of m02, now
drawn as number 102. Gate-level runs, synthesis and ``make formal`` were not
run.
