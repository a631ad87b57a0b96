Runs
====

The RTL is frozen from commit ee25333 on. Commit 821b4b7 made the one change
that the routed runs asked for: a register level after the main-reset
synchronizer, whose last stage drove 52 sinks on route-2 and may not be
copied. Commit 154b362 stopped holding 107 register bits that only ever hold a
constant, the 103 points that sign-off's RTL comparison left to random runs in
run signoff-3 among them (rtl-constants.rst). Commits efe4663 and 285693c
register every stream port at its pins, because every worst setup path of
signoff-4 starts at ``cdef_valid`` (ports-1.rst). Commits 7edc73b, 5aa3f71,
cd22271 and 96d5643 keep ``BANK_CUT`` and ``BANK_ABORT`` through a reset of
either domain alone, because the bench's reads after such resets came out 0
(route-6.rst, route-7.rst). Any later change needs a reason from a report, a review or a
failing test.

``signoff.csv`` holds the main figures of run signoff-7, written by ``make
signoff SIGNOFF_OPTIONS=--record`` (``signoff run ... -j 4 --record``);
sign-off's record check holds later whole runs to it.

One line a run that decided something. Stage is the last stage reached;
timing is setup at SS in ``func`` (ideal clocks before the tree), in ps, and
hold is at FF. Both are the layout tool's up to the ECO, and sign-off's in
runs signoff-1 and signoff-2. Overflow is the global route's (gcell edges short of tracks),
DRC the router's markers at the end. Area is the die.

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
   * - route-1, library tree
     - 7ef77ea, working tree
     - clock tree
     - -50.9
     - -45,655
     - +4,193
     - +1.2
     - not run
     - not run
     - 334.476 x 211.680
     - route-1.rst
   * - route-1, SLVT tree
     - working tree
     - detailed route
     - -27.7
     - 
     - 
     - -37.6
     - 1
     - 30
     - 334.476 x 211.680
     - route-1.rst
   * - route-1, tree evened
     - working tree, RTL of ee25333 in part
     - GDS
     - +6.0
     - 0
     - 
     - +10.1
     - 0
     - 6 (M4 spacing between SRAMs)
     - 334.476 x 211.680
     - route-1.rst
   * - route-2
     - 9da22ba
     - GDS
     - -11.1
     - -601
     - 
     - +3.6
     - 0
     - 0
     - 334.692 x 211.680
     - route-2.rst
   * - signoff-1
     - c3c98b3
     - whole sign-off run
     - -16.3
     - -748
     - 
     - +3.4
     - 
     - see signoff-1.rst
     - 334.692 x 211.680
     - signoff-1.rst
   * - route-3
     - 5c351d3, RTL of 821b4b7
     - GDS
     - -21.1
     - -9,200
     - 
     - +10.1
     - 
     - 
     - not recorded
     - route-3.rst
   * - route-4
     - 7ba5c5e
     - GDS
     - +5.6
     - 0
     - 
     - +10.1
     - 0 after rerouting
     - 0
     - 334.476 x 211.680
     - route-4.rst
   * - signoff-2
     - 7ba5c5e
     - whole sign-off run
     - +3.1
     - 0
     - 
     - +1.8 (at SS; +8.6 at FF)
     - 
     - 0
     - 334.476 x 211.680
     - signoff-2.rst
   * - tables-1, flow timing from the cell tables
     - c1057da and a working-tree hook
     - GDS
     - -1.5 (sign-off's, SS); +0.40 by the flow's ECO
     - 
     - 
     - +10.4 (sign-off's, FF)
     - 
     - 0
     - 334.476 x 211.680
     - views-2.rst
   * - views-2, views of route-4
     - 29ae761 scripts, layout of 7ba5c5e
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 334.476 x 211.680
     - views-2.rst
   * - rtl-copies, the RTL comparison on route-4's stages and edits
     - 7ba5c5e
     - sign-off's ``rtl`` check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 334.476 x 211.680
     - rtl-copies.rst
   * - rtl-copies-2, the RTL comparison on edits of route-4's placed design
     - 7ba5c5e
     - sign-off's ``rtl`` check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 334.476 x 211.680
     - rtl-copies-2.rst
   * - signoff-3, whole sign-off run with ``[[retimed]]`` for two registers
     - b73a3cf
     - whole sign-off run
     - +3.1
     - 0
     - 
     - +1.8 (at SS; +8.6 at FF)
     - 
     - 0
     - 334.476 x 211.680
     - signoff-3.rst
   * - copies-1, copy step keeping each register's loop
     - 96e0d85 and a working-tree change
     - GDS
     - -2.3 (sign-off's, SS); +0.68 by the flow's ECO
     - 0
     - 
     - +10.19
     - 
     - 0
     - 334.476 x 211.680
     - rtl-copies.rst
   * - rtl-constants, the RTL comparison without constant registers
     - ad1333a configuration, 154b362 RTL
     - sign-off's ``rtl`` check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 334.476 x 211.680
     - rtl-constants.rst
   * - route-5
     - 154b362
     - GDS
     - +6.3 (flow); +6.0 (sign-off's, SS)
     - 0
     - 
     - +10.1 (flow, FF); +7.9 (sign-off's)
     - 0
     - 0
     - 334.368 x 209.520
     - route-5.rst
   * - signoff-4, whole sign-off run on route-5
     - 154b362
     - whole sign-off run
     - +6.0
     - 0
     - 
     - +7.9 (at FF; +15.8 at SS)
     - 
     - 0
     - 334.368 x 209.520
     - signoff-4.rst
   * - release-1.1, whole sign-off run under the release bars on route-5
     - 36b6058
     - whole sign-off run, ``--release``
     - +6.0
     - 0
     - 
     - +7.9 (at FF; +15.8 at SS)
     - 
     - 0
     - 334.368 x 209.520
     - release-1.1.rst
   * - ports-1, stream ports registered at their pins (RTL and bench only)
     - 285693c
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ports-1.rst
   * - ports-bench, the bench and port checks for the registered ports
     - 4347616
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ports-bench.rst
   * - ports-flow-1, the registered ports through the flow, slices in regions at their pins
     - 6bed8f5
     - final; sign-off ``--only slack,clocks``
     - +4.0 (sign-off's)
     - 0
     - 
     - +4.1 (sign-off's, at FF)
     - 
     - 0
     - 334.692 x 211.680
     - ports-flow-1.rst
   * - ports-flow-2c, the flow's port aim just before hold repair and the routed repair
     - 63e69aa
     - final
     - +2.1 (flow, with the port aim)
     - 0
     - 
     - +9.8
     - 
     - 0
     - 334.692 x 211.680
     - ports-flow-2.rst
   * - signoff-5, whole sign-off run on the layout of ports-flow-2c
     - 0ae3ab3
     - whole sign-off run, ``--record``
     - +2.6
     - 0
     - 
     - +6.8 (at FF; +17.7 at SS)
     - 
     - 0
     - 334.692 x 211.680
     - signoff-5.rst
   * - tile-cycles-1, cycles a superblock against the tile's size (bench, RTL)
     - 7edc73b
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - tile-cycles-1.rst
   * - route-6, the RTL that keeps the bank-load reports through a reset of the other domain
     - 5c95fa3
     - final
     - +6.0 (flow, with the port aim)
     - 0
     - 
     - +11.2
     - 
     - 0
     - 334.584 x 211.680
     - route-6.rst
   * - signoff-6, whole sign-off run on the layout of route-6
     - 6a0bbb3
     - whole sign-off run, ``--record``
     - +4.6
     - 0
     - 
     - +6.5 (at FF; +24.3 at SS)
     - 
     - 0
     - 334.584 x 211.680
     - signoff-6.rst
   * - route-7, the RTL that keeps the bank-load reports through lone resets in either order, with the writeback ECO
     - 96d5643, 2639f4d
     - final
     - +5.2 (flow, with the port aim)
     - 0
     - 
     - +6.7
     - 
     - 0
     - 334.476 x 211.680
     - route-7.rst
   * - signoff-7, whole sign-off run on the layout of route-7
     - bcd513a
     - whole sign-off run, ``--record``
     - +6.6
     - 0
     - 
     - +6.7 (at FF; +27.3 at SS)
     - 
     - 0
     - 334.476 x 211.680
     - signoff-7.rst
