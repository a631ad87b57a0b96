route-6: bank-load reports kept through a reset of the other domain
====================================================================

A bank load that a reset drops is reported in ``STATUS.BANK_CUT`` (dropped
by ``presetn``) or ``ERROR.BANK_ABORT`` (dropped by ``rst_n``). The banks
have no reset, so the report is the driver's only sign that an entry may not
hold what it asked for. On the RTL of ports-flow-2c both reports were lost
to a later reset of the other domain alone.

Cause
-----

* ``bank_cut`` (``lr_apb_main``) is a main-domain register and was cleared
  by the main reset tree. A load cut by ``presetn``, followed once the tile
  had finished by ``rst_n`` alone, read STATUS 0x00 and ERROR 0x000.
* ``bank_abort`` (``lr_apb_regs``) is an APB register and was cleared by the
  APB reset tree. A load aborted by ``rst_n``, followed 20 ``pclk`` cycles
  after its release by ``presetn`` alone, read STATUS 0x00 and ERROR 0x000.

Fix
---

Each flag is now cleared in a reset only while its own side also sees the
other reset's pin low, which is what both resets together mean
(doc/interface.rst, Resets alone and together). Otherwise it is set and
cleared as before.

* Commit 7edc73b took the first form, with the main side reading the APB
  tree's last level through a new unreset synchronizer. A probe copy of the
  bench then showed ``rst_n`` alone still clearing ``BANK_CUT`` up to 40 to
  48 ns after ``presetn`` rose, because the tree stays low for five ``pclk``
  edges after the pin.
* Commit 5aa3f71 reads the ``presetn`` pin instead
  (``u_apb_regs.u_main.u_sync_apb_reset_held``), and commit cd22271 has the
  APB side read the ``rst_n`` pin for ``BANK_ABORT``
  (``u_apb_regs.u_sync_main_reset_held``) in place of the main reset flag,
  which stays high for several cycles after the pin rises. No bench case
  showed the old ``BANK_ABORT`` clearing after ``presetn`` alone at any gap
  tried, so that half rests on the timing of the two trees and not on a
  failing test.
* Sign-off's crossing list names both synchronizers, ahead of the reset
  entries, which otherwise take them. ``crossings`` then passed 13 of 13
  on the placed design.

Nothing changes at the ports or in any cycle while neither reset is low.
Four registers are added.

Bench
-----

The ``resets`` run checks both sequences, a cut and an aborted load cleared
together by both resets, and one reset alone 0.5 to 45 ns after the other's
release in both orders (doc/verification.rst, Bank flags through the other
reset). On the RTL of 4759cfc the first three reads fail:

.. code-block:: text

   ERROR at 45443.281 ns: cut load, then rst_n alone: STATUS reads 00 and ERROR 000, expected 20 and 000
   ERROR at 59473.281 ns: aborted load, then presetn alone: STATUS reads 00 and ERROR 000, expected 00 and 100
   ERROR at 60663.281 ns: cut load and aborted load: STATUS reads 00 and ERROR 100, expected 20 and 100

On the RTL of 7edc73b the six ``rst_n`` alone reads after ``presetn`` fail
(STATUS 00, ERROR 000). On commit d2da676 ``make bench`` and ``make
bench-four-state`` pass 12 of 12.

Layout
------

The flow ran at 8 threads from synthesis to the final database on commit
5c95fa3. Slack is the flow's own, setup at SS in ``func`` against the port
aim as well (runs/ports-flow-2.rst), in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - note
   * - synthesis
     - 0 (estimate)
     - 
     - 108,535 cells, 27,924 registers
   * - placement
     - -1.0
     - 
     - 
   * - clock tree
     - -30.5
     - +1.1
     - after hold repair, with the port aim
   * - global route
     - -55.3
     - +10.0
     - the incremental route after repair left an overflow of 1 on 79
       nets, which the router rerouted
   * - routed repair
     - +6.0
     - +11.2
     - router markers 0
   * - final
     - 
     - 
     - die 334.584 x 211.680 um (70,824.7 um2)

Sign-off's figures of this layout are in signoff-6.rst. The pin placer moved
pins along their edges (doc/integration/, generated from the views of this
layout).
