route-2: the routed layout that sign-off judges
===============================================

Commit ee25333's RTL (port reset from the tree's second level, writeback
framing bits reset) through the flow of this record's commit, 8 threads,
``make final gds``. Three layouts were made on this RTL. The last is the one
in ``build/flow/run`` that sign-off run signoff-1 judges.

Changes on the way
------------------

* **Design-rule repair of the test enables.** The interrupted sign-off run
  on the layout of route-1 found five clock gates' SE pins at 345 ps of
  slew against the 320 ps limit, in every mode. Their net is constant under
  case analysis, and repair passes constant nets by. Repair now runs with
  the case analysis on ``scan_en`` and ``test_mode`` lifted
  (``repair_design_rules`` in ``flow/setup.tcl``). The placement stage had
  used an option of the layout tool's own for the same purpose.
* **SRAM pair gap.** The router's check found six Metal Spacing markers on
  M4, each between two SRAMs that stand back to back 0.02 um apart, and
  2,628 more that it does not count, between the SRAMs' obstructions and
  the supply wiring. The pairs now stand 0.54 um (rounded to the site
  grid) apart, and both counts went to zero.

Results
-------

Slack from the layout tool over SS and FF in ``func``, estimated wires up to
global route, extracted ones after:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - clock tree
     - -38.8
     - -11,044
     - +1.3
     - latency 339 to 367 ps, skew 28 ps; banks clocked 104 to 129 ps late
   * - global route
     - -51.0
     - -8,496
     - +2.3
     - tree evened on its routes
   * - detailed route
     - -7.2
     - 
     - -59.3
     - 28,686 violations at the first pass, 0 after 12 passes (322 s)
   * - ECO
     - -11.1
     - -601
     - +3.6
     - hold repaired, setup lost 4 ps to it
   * - final
     - 
     - 
     - 
     - fill, router check: 0 violations

The flow gate (``make check-flow``) read -3.9 ps of setup at SS and +0.6 ps
of hold at FF on extracted wires, with no unrouted net, no unconnected
supply pin and no router marker. Stage times on a machine shared with other
runs: placement 3.4 minutes, clock tree 9.2, global route 1.2, detailed
route 5.4, ECO 1.5, GDS 3.3.

The two layouts before this one differed only in the settings above. The
first of them ended at -20.5 ps after the ECO. Global-route slack moved
between -28 and -51 ps over the three, which is the spread that one
placement against another gives here; we judge settings at global route
with that in mind.

Open
----

* The port buffer of ``wb_ready`` was rebuilt into logic by placement
  repair in the layout of route-1 and kept in this one. Nothing in the flow
  puts it back if repair takes it again; sign-off's electrical check is
  what finds it.
* The tree stage spends 8.5 minutes in repair at high effort, most of CI's
  layout time.
