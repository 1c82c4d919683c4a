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

The latest draw (CI of commit 624b6d9) catches 28 of 30 and 19 of 20 in
control logic. Three survivors remain, and no test at the ports was found for
them. They stay listed here:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why the ports do not show it
   * - ``u_staging.demand``: ``pw_valid`` inverted in the write-buffer
       reservation
     - The mutated reservation still covers two words for every pixel word, so
       the 40-word buffer never overflows. It reserves one word less while the
       decoder issues and one more after a pause, so only the timing moves:
       in ``wstall`` the buffer peaks at 40 against 39, and the runs differ by
       one core cycle. The specification has no timing rule that tells them
       apart.
   * - ``u_staging.drained``: ``rd_req`` stuck at 1
     - The slot's busy flag and the read request start on one edge, and the
       request stays high until the chunk's last read. It can drop earlier
       only on a fabric reset, which aborts the job and clears the flag.
   * - ``u_config.writes_idle``: ``~aw_valid`` dropped
     - While an address waits to be pushed, the first beat of its burst is in
       the W queue or being built, so the other terms of ``writes_idle`` are
       already false.

The last two were argued by reading the RTL, not proved. A formal proof of the
two would settle them.
