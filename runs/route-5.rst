route-5: the layout of the RTL without constant registers
=========================================================

The RTL of commit 154b362 (runs/rtl-constants.rst) through the unchanged
flow of route-4, 8 threads, first on a development build and then rebuilt
by ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone (run
signoff-4). The flow took 15 minutes from synthesis to the final DEF.

What changed
------------

Synthesis leaves 27,701 registers, 107 fewer than for route-4, and 108,897
cells. Nothing else changed, so the placement, tree and routes are new only
because the netlist is. The placement copy step made 1,674 register copies
(route-4: 1,682), and the copy step on the global routes 2 more.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - route-4 (WNS, hold)
   * - placement
     - -64.9
     - -1,095
     - not run
     - -31.0
   * - clock tree
     - -43.6
     - -19,809
     - +0.8
     - -41.2, +0.8
   * - global route
     - -12.2
     - -494
     - +10.0
     - -15.2, +1.6
   * - ECO
     - +6.3
     - 0
     - +10.1
     - +5.6, +10.1

Setup at SS in ``func``, hold at FF, from the layout tool: estimated wires
up to global route, extracted ones after. The worst placement path runs from
``u_steps.queue_next`` to ``u_issue.cdef_ready``, and from the tree on the
worst paths are again the stream-port paths from ``cdef_valid`` into the
step queue. Global routing reported no overflow. Detailed routing started
from 19,732 violations and ended with none.

On the development build, sign-off's slack check (``--only
slack,electrical``, 2,024 s) read +6.0 ps of setup and +7.9 ps of hold, and
passed its electrical check. Its RTL comparison passed all six items with
no random runs (2,029 s), and ``make equiv`` passed. The figures of the
whole run are in runs/signoff-4.rst.
