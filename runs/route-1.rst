route-1: first clock trees and routes
=====================================

The first runs past placement, on the placement of place-2 and then on a
new one with the port reset change (``rst_tree_main_2`` on the units' side
of the port handshakes), before the writeback framing change. Stages as in
commit e26d537 (``flow/cts.tcl`` to ``flow/final.tcl``), 8 threads. Slack
is the layout tool's, over SS and FF in ``func`` with 5% OCV: estimated
wires up to global route, extracted wires from the detailed route on.

Clock tree
----------

The tree builder's own choice of buffers gave a ``clk`` tree of 14 levels
and 493 to 519 ps of latency. Two things cost setup:

* The SRAMs were clocked about 80 ps ahead of their registers. The bank
  address paths (stage 3) then missed by 51 ps, while reads out of the
  banks kept 150 to 200 ps.
* With 5% OCV on 500 ps of tree, an input timed from the mean clock arrival
  loses about 75 ps against an early capture clock. ``cdef_valid`` into
  ``u_window.u_steps.queue_head`` (160 loads) missed by 35 ps.

.. code-block:: text

   u_filter.u_coeff_select.g_lane[2].u_bank.u_macro/addr_in[5]   -50.91 (VIOLATED)
       530.0   clock network delay (propagated)   launch
       448.7   clock network delay (propagated)   capture at the SRAM

We clock each SRAM later by delay buffers at its pin, by half the gap
between its input and output slack (``flow/sram_clocks.tcl``): the banks by
about 100 ps, the window stores not at all. The tree is now built of SLVT
buffers, which took the latency to 343 to 389 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - latency (ps)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - library buffers, normal effort
     - 493 to 519
     - -50.9
     - -45,655
     - +1.2
   * - with SRAM clock delays, high effort
     - 493 to 519
     - -34.5
     - -6,722
     - +3.1
   * - SLVT buffers
     - 343 to 371
     - -0.1
     - -0.1
     - +9.8

Global route
------------

On the routes of the SLVT tree, hold at FF fell to -98.6 ps before repair.
The worst ends were scan inputs between flops of neighbouring clock-gate
groups in ``u_window.u_luma_rows``, in the crowded band between the SRAM
rows: launch at 255 ps, capture at 365 ps. Hold repair there wanted 3,849
cells where the rows were full and was taken back (-37.6 ps left), and the
detailed route of that database took 19 minutes from 45,726 violations and
ended with 30. Evening the tree on its routes before repair
(``even_clock_tree`` in ``flow/route_global.tcl``) cured it:

.. list-table::
   :header-rows: 1

   * - global route
     - setup before repair
     - after repair
     - hold after repair
     - detailed route
   * - without evening
     - -109.7
     - -27.7
     - -37.6
     - 19 min, 30 violations
   * - tree evened on routes
     - -65.2
     - -5.3
     - +10.0
     - 59 s, 6 violations, 0 after clean-up

ECO and effort
--------------

On extracted parasitics the routed design met setup (+16.9 ps) and missed
hold by 62.3 ps. The ECO stage repaired both, with rerouting, to +6.0 ps of
setup and +10.1 ps of hold, and the router's check then found no marker.
A trial with the tree stage at normal effort, the rest unchanged, ended at
-7.8 ps (TNS -160 ps) after the ECO, so the tree stage stays at high effort
(17 minutes of its repair against 8).

Not checked here: signoff's own timing, which extracts and times each mode
and corner afresh.
