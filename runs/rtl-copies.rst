Runs rtl-copies: which layout copies the RTL comparison cannot pair
====================================================================

Sign-off's RTL comparison (``rtl``) fails on route-4 with most of the
design's registers in doubt, while ``make equiv`` and sign-off's own
``equiv`` check pass. We ran the check alone on route-4's stages and on
edited copies of its placed design to find what it stumbles on. Every run
was ``signoff run signoff/reedmace_lr.toml --only rtl -j 2`` (``-j 4`` for
fb2) in the build of run signoff-2 (commit 7ba5c5e), with ``-D stage=`` or
``-D run=`` naming the layout, on signoff 1.6d.

The edited layouts are DEF files written from route-4's 3_1_global
database by scratch scripts, which are not committed. "Taken out" means that
a copy's loads were moved back to its source register and the copy deleted.

Runs
----

.. list-table::
   :header-rows: 1

   * - netlist
     - layout copies
     - result
     - time
   * - route-4, 6_final (rtl2)
     - 1,692
     - OPEN: 19,208 of 26,539 registers' next states differ, 1,422 of
       2,224 macro inputs; 4,585 RTL and 5,675 netlist registers without a
       partner
     - 2,330 s
   * - route-4, 5_1_grt
     - 1,692
     - OPEN, the same counts
     - 2,280 s
   * - route-4, 3_1_global
     - 1,682
     - OPEN: 19,208 of 26,529 registers differ
     - 2,396 s
   * - route-4, 2_floorplan
     - none yet
     - PASS
     - 147 s
   * - 3_1_global, every copy taken out
     - 0
     - PASS
     - 159 s
   * - 3_1_global, only the copies of ``rst_tree_apb_3``
     - 9
     - PASS, 103 of 88,906 points on random cycles
     - 740 s
   * - 3_1_global, only ``u_window.u_issue.item_hot_copy``
     - 512
     - PASS
     - 699 s
   * - 3_1_global, only ``s4_coeff``
     - 305
     - PASS
     - 587 s
   * - 3_1_global, only ``u_window.u_steps.queue_head``
     - 299
     - PASS
     - 731 s
   * - 3_1_global, only ``u_window.u_issue.win_pix``
     - 199
     - OPEN: 1,010 differences in the random runs, all in cycle 0, in the
       classifiers' ``s2_*`` registers
     - 254 s
   * - 3_1_global, only ``u_output.read_slot`` and ``u_window.u_kept.inflight``
     - 60
     - OPEN: 539 registers differ; 68 netlist registers (the copies) and 8
       RTL registers without a partner, and "every difference comes through
       those registers"
     - 685 s
   * - 3_1_global, every other copy
     - 307
     - PASS
     - 2,542 s
   * - 3_1_global, all copies, with each copy's loads that lie in the
       D cone of its source (8 levels) moved to the source (run fb)
     - 1,682
     - OPEN: 369 registers differ; 57 netlist registers without a partner,
       the copies of ``read_slot`` first
     - 2,626 s

   * - 3_1_global, all copies, with each copy's loads that lie in the
       D cones of any bit of its source's register (8 levels) moved to the
       source (run fb2, ``-j 4``)
     - 1,682
     - OPEN: the same 369 registers differ, the same 57 netlist registers
       without a partner
     - 2,408 s

   * - as fb2, with the 15 copies of ``read_slot`` also taken out (run fb3,
       ``-j 4``)
     - 1,667
     - OPEN: 344 registers differ, all ``u_window.u_kept.staged``, through
       the 42 copies of ``inflight``, which find no partner
     - 2,393 s

Runs of a few more edits (a buffer before each copy's D, copies renamed,
other subsets) were stopped after the check's first proof round, before its
verdict, so they decided nothing and are not listed.

Diagnosis
---------

The check pairs layout copies in general: each class of copies passes on its
own except two. Both are registers that sit on a loop of their own.

* ``read_slot`` is a one-hot ring (``read_slot <= {read_slot[SLOTS-2:0],
  read_slot[SLOTS-1]}``) and ``inflight`` feeds its own next state through
  ``line_request``. The copy step shares a register's sinks out by place, so
  some of the logic that forms the register's own next state, or that of the
  next bit of the ring, is driven by a copy. The source then depends on its
  copy and the copy on its source, and the check finds a partner for neither.
  With all 1,682 copies in, the unpaired ones make 19,208 registers differ;
  with the sinks of a register's own next state kept on the source (run fb),
  369 remain, all behind the ring's copies.
* ``win_pix`` copies pass the proof but differ from the RTL in the first
  cycle of the random runs only. The random runs give a copy a start value of
  its own, so the registers that it feeds differ until the copy has been
  loaded once. The ``[[retimed]]`` trial's 998 differences in cycle 0 have
  the same signature, registers whose start value is drawn apart from the
  RTL's, and we take them for the same effect. That trial was not run
  again.

Copies that carry a register's own feedback make the comparison cyclic,
and keeping those sinks on the source takes the differences from 19,208
registers to 369 (run fb). Keeping the sinks of every bit's next state on
the source (run fb2) does not pair the ``read_slot`` copies, whose D pin is
on the source's own next-state net, and with those taken out as well (run
fb3) the ``inflight`` copies still find no partner. Both registers select
or load wide registers (``read_slot`` picks the slot entry of the output
buffer, ``inflight`` loads the 120-bit ``staged`` words), but what keeps
their copies apart in the check we have not found. The cycle-0 differences
behind the ``win_pix`` copies are a separate matter of the check's random
start.

Copy step trial
---------------

We then made the copy step keep those sinks on the source (the rule of run
fb2, for every copied register) in a scratch clone of commit 96e0d85, as run
copies-1, and took the flow to the GDS. It made 1,742 copies and 784
inverters (1,682 and 731 in route-4), and the flow's ECO ended at +0.68 ps
setup and +10.19 ps hold, against +5.63 and +10.10 for route-4. Sign-off's slack
check on it (``--only slack``, stopped once the SS reports were written)
gave -2.3 ps of setup in ``func`` at SS, against +3.1 ps for route-4, and
+22.5 ps of hold at SS. Its RTL comparison was stopped, since run fb2 had
already shown that the rule leaves the ``read_slot`` copies unpaired. The
copy step was not changed.

What stays open
---------------

The two questions left here (why the ``read_slot`` and ``inflight`` copies
find no partner, and where the ``win_pix`` copies' cycle-0 differences come
from) are taken up in runs/rtl-copies-2.rst.

* The RTL comparison of route-4 fails, and ``make equiv`` stands in for it.
  The pending row gives the cause as runs/rtl-copies-2.rst found it.
