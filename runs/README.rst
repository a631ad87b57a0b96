Runs
====

One line a run that decided something. Stage is the last stage reached;
timing is setup at SS in ``func`` (ideal clocks before the tree), in ps.
Hold, overflow and DRC need the clock tree and routing, which no run has
reached yet. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS clk
     - TNS clk
     - WNS pclk
     - hold
     - overflow
     - DRC
     - die (um)
     - record
   * - place-1
     - c0fdedf
     - placement
     - -64
     - -24,600
     - -229
     - not run
     - not run
     - not run
     - 334.476 x 211.680
     - place-1.rst
   * - place-2
     - b220e77
     - placement
     - +1.3
     - 0
     - +4,193
     - not run
     - not run
     - not run
     - 334.476 x 211.680
     - place-2.rst
