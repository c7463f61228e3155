Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with the 5% derate and the specification's uncertainty,
with scan flops and clock gates in and ideal clocks. Hold is before the
clock tree, so the misses there are at the SRAM inputs and are left for
hold repair after the tree. No run has reached global routing yet, so
overflow and DRC are not measured. Area is the core area of the level.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - core area (um2)
   * - `lanes`_
     - f49eb63
     - ``acq_corr``
     - synthesis, LANES 8 to 14
     - --
     - --
     - --
     - --
     - --
     - --
   * - `placement`_
     - e20c13c
     - ``acq_corr``
     - detailed placement
     - +0.988
     - 0
     - -0.584 / -0.241
     - not run
     - not run
     - 1,066,867 (1,680.00 x 635.04)
   * - `placement`_
     - e20c13c
     - ``acq_top``
     - detailed placement
     - +0.159
     - 0
     - -0.523 / -0.224
     - not run
     - not run
     - die 3,425.28 x 1,712.34

.. _lanes: lanes.rst
.. _placement: placement.rst
