====
Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty; before the clock tree it is taken with ideal clocks. Figures that rest on the SRAMs' typical-only Liberty or on a partition's placed views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``make synth``, commit bebb268
     - partition
     - synthesis
     - +3.9 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,664 um2 cells
     - `synth_01.rst <synth_01.rst>`_
   * - ``make synth``, commit bebb268
     - top
     - synthesis
     - +3.3 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,264 um2 cells
     - `synth_01.rst <synth_01.rst>`_
   * - ``make place-reader``, commit fd45274
     - partition
     - detailed placement
     - +2.65
     - 0
     - -4.01 (ideal clocks)
     - 109 gcell edges over the adjusted capacity, none over the full capacity
     - not routed
     - 64.8 x 114.048 um, 61.7% placed
     - `place_reader_01.rst <place_reader_01.rst>`_
   * - ``make place-top``, commit fd45274
     - top
     - detailed placement
     - -71.09
     - -573.70
     - +7.53 (ideal clocks)
     - 9 gcell edges over the adjusted capacity, none over the full capacity
     - not routed
     - 359.424 x 120 um
     - `place_top_01.rst <place_top_01.rst>`_
