signoff-4: the whole sign-off run on route-5
============================================

``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit
154b362 inside the project's folder tree, with an empty build folder: the
flow from synthesis to the GDS (10:27 to 10:48), ``signoff run
signoff/reedmace_lr.toml -j 4 --record`` (1 hour 51 minutes, to 12:39),
then the project's own scripts (32 minutes). The make command ended with
status 0 at 13:11, after 2 hours 44 minutes. The flow built route-5 (runs/route-5.rst): the synthesized netlist
and 6_final.def have the same SHA-256 as on the development build. What
changed since run signoff-3 is the RTL of commit 154b362
(runs/rtl-constants.rst) and the pending list, which is now empty.
``runs/signoff.csv`` was rewritten from this run.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS reedmace_lr: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The RTL comparison proved every point of the routed netlist, so it ran no
random cycles:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 6562 s
     note: compared only with scan_en = 0, test_mode = 0

The record check is not applicable in a run with ``--record``, which writes
the figures instead of comparing them (22 figures).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (route-4)
     - signoff-4 (route-5)
   * - setup WNS at SS, func and idle
     - +3.1 ps
     - +6.0 ps
   * - setup WNS at TT, FF; shift at SS
     - +98.6, +146.0; +1,582.7 ps
     - +95.8, +135.7; +1,607.6 ps
   * - hold WNS at SS, TT, FF (every mode)
     - +1.8, +8.4, +8.6 ps
     - +15.8, +12.6, +7.9 ps
   * - clock latency at SS, skew, port registers
     - 363.4 ps, 42.7 ps, within 20.2 ps
     - 343.5 ps, 36.4 ps, within 19.9 ps
   * - static IR drop, VDD and VSS
     - 1.22% (8.57 mV), 1.35% (9.45 mV)
     - 1.21% (8.50 mV), 1.18% (8.29 mV)
   * - power at TT (SRAMs, clock)
     - 94.09 mW (59.5, 6.7)
     - 93.87 mW (59.5, 6.9)
   * - router markers; DRC deck judged markers
     - 0; 0
     - 0; 0 (77,096 in 17 rules that stock blocks break too)
   * - LVS
     - 7 of 7
     - 7 of 7
   * - die
     - 334.476 x 211.680 um (70,801.9 um2)
     - 334.368 x 209.520 um (70,056.8 um2)
   * - cells synthesized, registers, placed
     - 108,663, 27,808, 143,513
     - 108,881, 27,701, 141,208
   * - bench, coverage, mutants
     - 16 of 16; lines 100%, branches 99.7%; 96.7%, control 80%
     - the same
   * - cycles a superblock (longest), filter latency
     - 1,621 (1,763), 7
     - 1,621 (1,763), 7

The die is 2.16 um lower than route-4's because the floorplan sizes the
core from the synthesized cell and flop count, which lost 103 flops; it
stays within the locked bounds of 70,000 to 71,600 um2 (the goals check
passed).

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``stage-fill``
     - stages 1 to 7 use 98%, 98%, 97%, 85% (stage 4, the bank read,
       excepted), 98%, 98% and 95% of the 680 ps period
   * - ``register-fanout``
     - most 32 sinks (limit 32)
   * - ``slvt-share``
     - 16.0% (limit 32%)
   * - ``utilization``
     - 67.4% of the core (limit 70%)
   * - ``scan-shift``
     - eight chains, 4,140 to 4,146 flops on ``clk`` and 304 on ``pclk``,
       8,292 shift cycles at 5 ns with no error
   * - ``reset-four-state``
     - no control output unknown in any sample after the resets
   * - ``netlist-latency``
     - 7 cycles on the RTL and on the routed netlist
   * - ``idle-power``
     - idle 1.465 mW against 76.775 mW at full load, 1.91% (limit 15%)

Not run
-------

* The release bars (``--release``), a further whole run of about two hours
  that did not fit this session.
* ``make views`` and ``make views-check`` in this build. They ran on the
  development build of the same layout and passed all five checks
  (runs/views-route-5/).
