Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (ss, 1.60 V, 100 C, maximum RC from the kit's extraction rules) in
``func`` mode, with 5% derates and 0.4 ns of setup uncertainty. Area is the
standard-cell area with taps. The records below the table explain the runs
that decided something.

.. table:: Runs

   ===== =============== ========== ========= ========= =========== ========== ========== ===================
   run   stage reached   WNS (ns)   TNS (ns)  hold (ns) overflow    DRC        area (um2) record
   ===== =============== ========== ========= ========= =========== ========== ========== ===================
   1     placed          +2.212     0         n/a       n/a         n/a        423,000    placement_1.rst
   2     placed          +2.790     0         n/a       n/a         n/a        n/a        placement_1.rst
   3     placed          +2.956     0         n/a       n/a         n/a        412,000    placement_1.rst
   ===== =============== ========== ========= ========= =========== ========== ========== ===================

Hold is first judged after the clock tree. Overflow and DRC counts start at
global and detailed routing.
