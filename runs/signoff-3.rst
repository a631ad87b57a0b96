signoff-3: the whole sign-off run on route-4 with the RTL comparison's new entries
===================================================================================

``make signoff`` in a clean clone of commit b73a3cf inside the project's
folder tree, with an empty build folder: the flow from synthesis to the GDS
(20 minutes, 05:10 to 05:30), ``signoff run signoff/reedmace_lr.toml -j 4``
(1 hour 48 minutes, to 07:18), then the project's own scripts (34
minutes). The make command ended with status 0 after 2 hours 42 minutes. The flow
rebuilt route-4 bit for bit: the synthesized netlist and 6_final.def have
the same SHA-256 as in run signoff-2's build. What changed since run
signoff-2 is the configuration (``inflight`` and ``read_slot`` under
``[[retimed]]``, runs/rtl-copies-2.rst), the pending row of the RTL
comparison, the bench's schedule check and its ``edge8`` case, the views'
model script, the mutant-102 proofs and CI. ``runs/signoff.csv`` was not
rewritten; the record check held this run to it.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN reedmace_lr (not signed off): 28 passed; open: rtl; not applicable: frozen,
   antenna, rebuilt, levels, faults

The lock check ran this time (2 of 2 items), since the clone stood inside
the project's folder tree, and the record check passed its 24 items. The one
open item is the random runs of the RTL comparison, under the pending row
``reedmace_lr:rtl:random``, which starts with ``tool:``:

.. code-block:: text

   OPEN  rtl          6 of 7 items passed, 6457 s
     fail random: 1004 differences from the RTL in 64 random runs of 20000 cycles:
          u_filter.g_classify[0].u_classify.s2_diagonal_down[0] in cycle 0, ...
     note: not a full proof: 103 of 94033 compare points rest on 20000 random cycles

Against run signoff-2, where 19,184 of 23,128 registers and 1,422 of 2,224
macro inputs were undecided, every next state, clock, reset and macro input
of the routed netlist is now proved. The 1,004 differences all lie in cycle
0, behind the ``win_pix`` copies, as in runs xg, xn and ret_final.

Figures
-------

Every figure of the routed layout equals run signoff-2's, as the layout is
the same:

* setup WNS at SS +3.1 ps (func, idle), at TT +98.6 ps, at FF +146.0 ps;
  shift at SS +1,582.7 ps; no endpoint misses;
* hold WNS +1.8 ps at SS, +8.4 ps at TT, +8.6 ps at FF, in every mode;
* clock latency 363.4 ps at SS, skew 42.7 ps, port registers within
  20.2 ps;
* static IR drop 1.35% (9.45 mV, the worse rail);
* power at TT 94.09 mW (SRAMs 59.5 mW, clock 6.7 mW);
* router markers 0; DRC deck 0 judged markers (76,299 in rules that stock
  blocks break too, not judged); LVS 7 of 7;
* die 334.476 x 211.680 um (70,801.9 um2), 67.5% with the SRAMs;
* 108,663 synthesized cells, 143,513 placed;
* bench 16 of 16 items, lines 100%, branches 99.7%, mutants 96.7%, control
  mutants 80%; 1,621 cycles a superblock (1,763 longest), filter latency 7.

Project scripts
---------------

Every script of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``stage-fill``
     - stages 1, 2, 3, 5, 6 and 7 each use at least 476 ps of the 680 ps
       period (stage 4, the bank read, excepted)
   * - ``register-fanout``
     - most 32 sinks (limit 32)
   * - ``slvt-share``
     - 17.0% (limit 32%)
   * - ``utilization``
     - 67.1% of the core (limit 70%)
   * - ``scan-shift``
     - eight chains, 4,155 to 4,168 flops on ``clk`` and 308 on ``pclk``,
       8,336 shift cycles at 5 ns with no error
   * - ``reset-four-state``
     - no control output unknown in any sample after the resets
   * - ``netlist-latency``
     - 7 cycles on the RTL and on the routed netlist
   * - ``idle-power``
     - idle 1.460 mW against 77.277 mW at full load, 1.89% (limit 15%)

Not run
-------

* The release bars (``--release``), since the pending list is not empty.
* ``make views`` and ``make views-check``: the layout is route-4's, whose
  views passed every check in run views-2.
