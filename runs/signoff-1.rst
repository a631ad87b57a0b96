signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/reedmace_lr.toml -j 4 --record`` on the routed layout
of run route-2 (flow of commit 9da22ba, configuration of commit c3c98b3),
in every mode (``func``, ``idle``, ``shift``) at SS, FF and TT with
extracted parasitics. It wrote ``runs/signoff.csv``. The run took
1 hour 57 minutes on a machine shared with the project's own scripts.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL reedmace_lr (not signed off): 10 passed; failed: gatesim, equiv, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
   parasitics, clocks, electrical, record; open: rtl, slack

Each failed check failed only because the pending file still held the rows
of the placed design ("nothing fails under the pending row"); those rows
are gone. The open items are below.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``slack:setup/func/SS``
     - -16.3 ps, 176 of 61,334 endpoints, -748 ps in all
     - stripe-store SRAM reads into the window unit's row buffers
       (``u_window.g_stripe[1]`` ``rd_out[103]`` to
       ``u_luma_rows.g_slot[2].g_group[15].entry[23]``), across the
       crowded band between the SRAM rows
   * - ``slack:setup/idle/SS``
     - the same
     - idle times the root gate as open, so its paths are func's
   * - ``rtl:registers``, ``rtl:macros``
     - 415 of 30,616 registers unmatched, 202 undecided, one bank address
       input undecided
     - the comparison found no partner for 66 layout copies of
       ``u_output.read_slot`` and ``u_window.u_kept.inflight``, and every
       difference comes through them; ``equiv`` (final against synthesized
       netlist, copies paired) passed. A later ``--only rtl`` run with
       both registers under ``[[retimed]]`` passed the register item, but
       its random runs reported 998 differences in cycle 0, in classifier
       registers that no copy feeds; not yet analysed, so the entry was
       taken out again

.. code-block:: text

   OPEN  slack        61 of 63 items passed, 3242 s
           fail setup/func/SS: -0.016259 ns (at least 0), u_window.g_stripe[1].u_port.u_sram.u_macro/rd_out[103]
                to u_window.u_luma_rows.g_slot[2].g_group[15].entry[23]$_DFF_P_/D; 176 of 61334 endpoints miss

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - TT
   * - setup WNS, func and idle (ps)
     - -16.3
     - +117.5
     - +72.6
   * - hold WNS, func and idle (ps)
     - +12.9
     - +3.4
     - +6.9
   * - setup WNS, shift at 5 ns (ps)
     - +1,525.9
     - +2,024.4
     - +1,848.7
   * - hold WNS, shift (ps)
     - +12.9
     - +3.4
     - +6.9

* Static IR drop at the workload's power: 1.21% on VDD (8.5 mV) and 1.18%
  on VSS, against 3%.
* Power at TT in the workload: 94.75 mW with the SRAMs at 1.5 mW each
  (an estimate, since the SRAM has a typical view alone).
* DRC: the deck ran on 150 of the 748 windows and found no marker outside
  the 17 rules that stock blocks also break (82,256 markers there, not
  judged). LVS traced the GDS's metal and vias to every cell pin with no
  open or short; the SRAMs are black boxes.
* Routing: no marker from the router's checker, no open, short or wire
  outside the die.
* Equivalence of the final netlist with the synthesized one, and the
  crossings in ``func`` and ``idle``, passed. The gate-level runs passed on
  the synthesized and the final netlist from three random starts and all
  ones.
* Mutants: 29 of 30 and 16 of 20 caught; survivors 10, 92, 101, 102 and 109
  are answered in doc/verification.rst.

The project's own scripts
-------------------------

Each on the same layout, by ``make signoff``'s targets:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``stage-fill``
     - pass: 99%, 101%, 100%, 86% (stage 4, excepted), 100%, 99%, 95%
   * - ``register-fanout``
     - fail: six registers over 32 sinks, most 52
   * - ``slvt-share``
     - pass: 17.0% (24,492 of 144,227 cells)
   * - ``utilization``
     - pass: 67.4% of the core, bound 70%
   * - ``scan-shift``
     - pass: eight chains (seven of 4,159 to 4,164 flops on ``clk``, one of
       304 on ``pclk``), 8,328 shift cycles, no bit lost
   * - ``reset-four-state``
     - pass: no control output unknown from 43.5 ns after reset
   * - ``netlist-latency``
     - pass: 7 cycles on the RTL and on the routed netlist (run workload)
   * - ``idle-power``
     - pass: idle 1.589 mW against 78.408 mW at full load (2.03%), TT,
       extracted wires, clock tree included
   * - ``check-flow``
     - pass but the listed slack: -3.9 ps setup at SS, +0.6 ps hold at FF by
       the gate's own extraction

An earlier whole run on the layout of route-1 was stopped after 100
minutes, once this layout was ready. By then its slack had passed in every
mode and corner, and it had found the clock gates' SE slew and the
``wb_ready`` port buffer, both mended in route-2.
