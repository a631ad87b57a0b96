place-2: placement after the first RTL timing fixes
===================================================

Commit b220e77, ``make synth floorplan place``, 8 threads; report by
``flow/report.tcl``. Synthesis gave 108,241 cells and 27,806 registers, and
the placed design holds 124,075 cells with scan, repair buffers, register
copies and spares. Synthesized cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
   * - ``u_window``
     - 54,622
     - 50.5%
   * - ``u_filter``
     - 49,283
     - 45.5%
   * - ``u_apb_regs``
     - 1,615
     - 1.5%
   * - ``u_output``
     - 1,381
     - 1.3%
   * - ``u_param``
     - 966
     - 0.9%
   * - top level, reset synchronizers, root gate
     - 374
     - 0.3%

At four lanes the block is 35% over the 80,000 cells of the estimate. The
window unit's row buffers (about 12,000 registers) and the four lanes with
their classifiers (about 49,000 cells) account for it. Fewer lanes would
miss the throughput target, so we keep four and correct the estimate. The core stayed at 330 x 207 um (floorplan utilization
61.7%, 64.8% after placement, aspect ratio 1.59), and the floorplan check
passed with 8 chains and no scan flop outside them.

Setup at SS, ``func``, ideal clocks, 5% OCV, 20 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS clk (ps)
     - -64
     - +1.3
   * - TNS clk (ps)
     - -24,600
     - 0
   * - WNS pclk (ps)
     - -229
     - +4,193
   * - SLVT share
     - 13.8%
     - 20.0%
   * - largest register fanout (limit 32)
     - 29
     - 32

The worst path is now stage 2 of the classifier
(``s1_gradient`` to ``s2_vertical[13]``), then copies of the window issue
registers at +5 ps. Stage fill at placement, endpoints grouped by their
``s<N>_`` names, with the banks' address pins counted as the end of stage 3:

.. list-table::
   :header-rows: 1

   * - stage
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - worst slack (ps)
     - 9.3
     - 1.3
     - 10.5
     - 84.7
     - 13.4
     - 46.7
     - 16.1
   * - fill
     - 99%
     - 100%
     - 98%
     - 88%
     - 98%
     - 93%
     - 98%

The first report of this run grouped only ``s3_`` registers into stage 3,
which merely delay the sideband, and read 64% for it. The stage script now
counts the address pins of the banks, whose input latch is the stage-3
register (flow/report.tcl).

Not run: clock tree, hold at FF, routing, IR drop, power.
