route-7: bank-load reports kept through lone resets in either order
===================================================================

``STATUS.BANK_CUT`` and ``ERROR.BANK_ABORT`` must survive a reset of either
domain alone and clear only on a completed load, a write of 1 or both
resets together (doc/interface.rst, Resets alone and together). The RTL of
route-6 kept each flag when the reset that set it came first, and still lost
it when that reset came back alone soon after a reset of the other domain.

Cause
-----

Each clear compared the other reset's pin, seen through a synchronizer, with
its own domain's reset tree. The tree rises five edges after its own pin
(two synchronizer stages and three levels), while the other pin's
synchronizer falls two edges after that pin. A reset alone that fell within
those edges was taken for both resets.

* ``presetn`` alone 0.3 to 1.84 ns after ``rst_n`` alone rose cleared
  ``BANK_CUT``.
* ``rst_n`` alone 0.3 to 25.6 ns after ``presetn`` alone rose cleared
  ``BANK_ABORT``.

Fix
---

Commit 96d5643 has each side read both pins through unreset two-stage
synchronizers of the same depth. The new ones are ``u_sync_own_reset_held``
in ``lr_apb_main`` (``rst_n`` on ``clk``) and in ``lr_apb_regs``
(``presetn`` on ``pclk``). A register on each side (``resets_low_held``)
requires both synchronized pins low on two edges in a row, because two lone
resets can overlap there on one edge when a first stage resolves late. Six
registers are added. Nothing changes at the ports or in any cycle, and
sign-off's crossing list names the two new synchronizers.

Bench
-----

The ``resets`` run has two more orders (doc/verification.rst): C brings
``presetn`` back alone 0.3 to 45 ns after ``rst_n`` alone, and D brings
``rst_n`` back alone 0.3 to 45 ns after ``presetn`` alone. On the RTL of
84d7746 the run fails with 10 errors, all in these orders (``BANK_CUT`` lost
at gaps up to 1.2 ns, ``BANK_ABORT`` up to 22 ns). On 96d5643 ``make bench``
passes 12 of 12, and the four-state resets run passes.

Layout
------

The flow ran at 8 threads from synthesis to the final database on commit
96d5643, then the ECO stage and the final stage again on 2639f4d. Slack is
the flow's own, setup at SS in ``func`` against the port aim as well
(runs/ports-flow-2.rst), in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - note
   * - synthesis
     - 0 (estimate)
     - 
     - 108,533 cells, 27,930 registers
   * - placement
     - -51.5
     - 
     - a classifier register into an SRAM address
   * - clock tree
     - -43.1
     - +1.5
     - after hold repair, with the port aim
   * - global route
     - -41.0
     - +3.5
     - 
   * - routed repair (96d5643)
     - -6.4
     - +10.5
     - nine ``wb_ready`` paths into the writeback slice short of the aim
   * - routed repair with the writeback ECO (2639f4d)
     - +5.2
     - +6.7
     - router markers 0
   * - final
     - 
     - 
     - die 334.476 x 211.680 um (70,801.9 um2)

A sign-off slack check (``signoff run --only slack``) on the first routed
database gave ``wb_ready`` 61.7 ps of setup at SS into
``u_output.u_slice.word[40]``, against the 68 ps that ``make port-slack``
asks for. It was stopped once the ``func`` tables were written.

Writeback ECO
-------------

On ``wb_ready``'s worst path at SS the port budget counts from a clock
arrival of 347.4 ps, and the slice register captures at 281.6 ps, early
derate included (route-6: 366.0 and 311.6 ps). The tree thus cost these
paths 11 ps more than on route-6. The same endpoints had only 10.5 ps of
hold at FF, so the window of these paths was short at both ends. The trials below ran the ECO stage alone on the routed
database, each in a folder of its own, and were read with the flow's timer
against the port aim (worst setup, worst hold).

.. list-table::
   :header-rows: 1

   * - trial
     - setup
     - hold
   * - a buffer ahead of every slice register's clock pin
     - -7.4
     - +3.5
   * - ``rebuffer5790`` (33 loads) split in two by location
     - -0.8
     - +10.2
   * - split, and the per-bit gates on the worst paths one size up after
       repair
     - -5.0
     - +10.4
   * - split, with the gate ahead of it copied too
     - -2.3
     - +11.1
   * - split, and a buffer ahead of the clock pins of 41 words
     - -1.3
     - +3.4
   * - split, and the slice's six leaf clock buffers one size weaker
     - +5.2
     - +6.7

A clock buffer made hold repair pad a segment that the setup paths share,
and larger per-bit gates loaded the select nets more than they gained. The
last trial delays the slice's registers by about 10 ps at SS, with about
40 ps of clock slew at their pins, and became flow/writeback_paths.tcl, which
eco.tcl runs before its repair. It stops with an error if ``rebuffer5790``
or a leaf master is not as this layout has it, so a new synthesis needs it
looked at again.

Sign-off's figures of this layout are in signoff-7.rst. The pin placer moved
pins along their edges (doc/integration/, generated from the views of this
layout).
