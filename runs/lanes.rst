LANES at the first synthesis
============================

The specification asks for ``LANES`` between 8 and 14, set after the first
synthesis to come nearest 17,000 cells per partition. We synthesized
``acq_corr`` with ORFS (hierarchical, ABC_AREA) at every setting with
``make lanes-corr`` on the RTL of commit f49eb63 (9, 11 and 13 on the same RTL). Cells exclude the two
SRAM macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - distance from 17,000
   * - 8
     - 16,336
     - -664
   * - 9
     - 16,766
     - -234
   * - 10
     - 17,339
     - +339
   * - 11
     - 17,916
     - +916
   * - 12
     - 18,825
     - +1,825
   * - 13
     - 19,478
     - +2,478
   * - 14
     - 19,620
     - +2,620

We set ``LANES = 9`` in ``rtl/acq_pkg.sv``. A first reading of the even
settings alone had pointed at 10, and the odd ones were synthesized before
that was committed. With 9 lanes a pass covers 36 hypotheses, and a sweep
of 100 phases takes 12 passes. The per-pass cycle count does not depend on
``LANES``. The counts grow unevenly from 12 to 14 because ABC maps the
lane adders differently as the partition grows. We did not look further
into it.
