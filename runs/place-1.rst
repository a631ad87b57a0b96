place-1: first placement of the full RTL
========================================

Commit c0fdedf, ``make synth floorplan place``, 8 threads. Synthesis gave
111,446 cells and 27,167 registers (``u_window`` 55,380, ``u_filter``
51,624, ``u_output`` 1,421, ``u_apb_regs`` 1,306, ``u_param`` 964, top 744).
The core came out at 330.156 x 207.360 um for 62% starting utilization and
an aspect ratio of 1.59 (doc/flow.rst). The floorplan check passed on both
DEFs and the early sign-off run ended SIGNOFF PARTIAL with no failing item.

Placed setup at SS, ``func``, ideal clocks:

.. list-table::
   :header-rows: 1

   * - group
     - WNS (ps)
     - cause
   * - pclk
     - -229
     - ``apb_paddr`` to ``apb_prdata`` and ``apb_pslverr`` was combinational,
       with half the period outside on each side
   * - clk, bank address pins
     - -64
     - about 500 ps of classifier logic, then 150 ps of wire to the banks
   * - clk, stage 2
     - -61.5
     - the four 9-term gradient sums mapped as a 15-level ripple
   * - clk, stage 5
     - -27.5
     - Booth digit decode behind a fanout of 21 from ``s4_coeff``
   * - clk, stage 1
     - -14
     - the plane select ahead of the difference adders, behind a fanout
       of about 2,000 from ``win_plane``
   * - clk, window issue
     - -80
     - ``u_issue`` control paths

TNS on clk was -24.6 ns. The largest register fanout was 29 sinks (limit
32) after the register copies, and SLVT cells made 13.8% of the placed
cells.

Fixes that followed, each in the RTL: the APB response from registers taken
in the setup phase (32cb951); the gradient sums through ``lr_csa_tree`` and
both planes' differences registered with the select moved into stage 2
(b160796). A placement region that pulled the classifiers toward the banks
made the bank address 190 ps worse and was dropped.
