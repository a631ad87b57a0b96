signoff-2: the whole sign-off run on route-4
============================================

``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit 7ba5c5e
with an empty build folder: the flow from synthesis to the GDS (run route-4,
16 minutes), ``signoff run signoff/reedmace_lr.toml -j 4 --record`` in every
mode (``func``, ``idle``, ``shift``) at SS, FF and TT with extracted
parasitics (2 hours 5 minutes, from 17:58 to 20:04), then the project's own
scripts (40 minutes). It wrote ``runs/signoff.csv``, committed as it came out.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN reedmace_lr (not signed off): 26 passed; open: rtl; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

The one open item is the RTL comparison, listed in ``signoff/pending`` as a
``tool:`` row. The lock check had nothing to compare, because the clone
stood outside the project's folder tree; ``signoff lock`` in the working
copy passed (``LOCK PASS``, 0 of 1 locked files missing or changed). The
record check writes and compares nothing in a ``--record`` run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-2)
     - signoff-2 (route-4)
   * - setup WNS at SS, func and idle
     - -16.3 ps, 176 endpoints
     - +3.1 ps
   * - setup WNS at FF and TT, func
     - +117.5, +72.6 ps
     - +146.0, +98.6 ps
   * - hold WNS, every mode (SS, TT, FF)
     - +12.9, +6.9, +3.4 ps
     - +1.8, +8.4, +8.6 ps
   * - shift setup at SS, 5 ns
     - +1,525.9 ps
     - +1,582.7 ps
   * - clock latency and skew (``clk``, SS)
     -
     - 363.4 ps mean, 42.7 ps skew, port registers within 20.2 ps
   * - static IR drop, VDD and VSS
     - 1.21%, 1.18%
     - 1.22% (8.57 mV), 1.35% (9.45 mV)
   * - power at TT, workload
     - 94.75 mW
     - 94.09 mW (SRAMs 59.5 mW, clock 6.7 mW)
   * - router and routing check
     - 0
     - 0 markers, 1,365,087 um of wire
   * - DRC deck
     - 0 judged markers
     - 0 judged markers in 150 of 748 windows; 76,299 markers in 19 rules
       that stock blocks break too, not judged
   * - die, utilization
     - 334.692 x 211.680 um
     - 334.476 x 211.680 um (70,801.9 um2), 67.5% with the SRAMs
   * - synthesized and placed cells
     - 109,155
     - 108,663 synthesized, 143,513 placed
   * - bench, coverage, mutants
     - pass
     - 16 of 16 bench items; lines 100%, branches 99.7%; mutants 96.7%,
       control mutants 80%
   * - cycles a superblock (4 x 2 tile), filter latency
     - 1,621 mean, 1,763 longest; 7
     - the same

Every SRAM figure rests on the macro's typical-only view and is an estimate.

The RTL comparison
------------------

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 7460 s
     fail registers: 19184 of 23128 registers' next states differ from the RTL: ...
     fail macros: 1422 of 2224 macro inputs differ from the RTL: ...
     note: 4594 registers of the RTL have no partner: u_output.fill[2], ...
     note: 6285 registers of the final netlist have no partner:
           rst_tree_apb_3$_DFF_P__copy1, ...

On route-2 the same check left 415 registers unmatched, every one behind 66
layout copies. Here it pairs too few registers to decide most next states,
while ``make equiv`` on the same netlist proved it equal to the RTL through
the synthesized netlist (13 s for the layout step, every one of the 1,692
copies paired with its source by name). A development build with three
copies of a copy (since renamed) gave the same picture, so the renaming is
not the cause. The cause inside the check is not found, and the row stays
as a ``tool:`` row with make equiv as its stand-in.

Project scripts
---------------

Every script of ``make signoff`` passed, and the make command ended with
status 0 after 3 hours 5 minutes in all.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``stage-fill``
     - stages 1 to 7 use 97%, 98%, 95%, 83% (bank read, excepted), 98%,
       98% and 97% of the period
   * - ``register-fanout``
     - most 32 sinks (limit 32)
   * - ``slvt-share``
     - 17.0% (24,330 of 143,513 cells, limit 32%)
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
* A second draw of the DRC windows (``--seed``).
