Runs
====

Each row is one run of the flow or of ``signoff``, from the commit named. WNS
and TNS are setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty,
in ps. Hold is the worst hold slack at SS and FF. Before the clock tree, clocks
are ideal. Area is standard-cell area without taps, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - slice-place-1
     - ``ccu_slice``
     - detailed placement
     - -41.7
     - -17,721
     - -7.0
     - not routed
     - not routed
     - 10,583
     - `slice-place-1 <slice-place-1.rst>`_
   * - top-floorplan-1
     - ``ccu``
     - floorplan on a stand-in slice abstract
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `top-floorplan-1 <top-floorplan-1.rst>`_
   * - bench-1
     - ``ccu``
     - ``signoff --only lock,design,bench``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-1 <bench-1.rst>`_

   * - mutants-1
     - ``ccu``
     - ``signoff --only mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-1 <mutants-1.rst>`_

Pictures of each level are in ``runs/pictures``.
