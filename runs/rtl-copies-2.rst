Runs rtl-copies-2: why the RTL comparison pairs no partner for some copies
==========================================================================

Sequel to runs/rtl-copies.rst. That record left two questions: why the copies
of ``u_output.read_slot`` and ``u_window.u_kept.inflight`` find no partner
in sign-off's RTL comparison (``rtl``), and where the random runs' cycle-0
differences behind the ``win_pix`` copies come from. The runs below answer
the first and narrow the second.

Every run was ``signoff run signoff/reedmace_lr.toml --only rtl -j 2 -D
run=build/trial_NAME -D stage=3_1_global`` on signoff 1.6d, in the build of
run signoff-2 (commit 7ba5c5e, layout of route-4). Each netlist is route-4's
placed design (3_1_global, 1,682 copies) with copies taken out or with some
of their sinks moved back to the source register, written as DEF by scratch
scripts that are not committed. "Own rule" is the edit of run fb2: each
copy's sinks in the next-state logic of any bit of its own register are
moved to the source. "Cone" is the fan-in of a D pin through up to eight
levels of gates.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - copies kept
     - edit
     - result
     - time
   * - xa
     - the 45 ``inflight`` copies only
     - own rule (3 sinks moved)
     - PASS
     - 728 s
   * - xe
     - ``inflight`` and the one copy of ``u_window.u_steps.next_valid``
     - own rule
     - OPEN: 344 ``staged`` registers differ; the 42 loaded ``inflight``
       copies find no partner
     - 807 s
   * - xd
     - ``inflight`` and the 15 copies of ``rst_tree_main_3``
     - own rule
     - OPEN: the same 344 registers and 42 copies
     - 2,194 s
   * - xb
     - ``inflight``, ``next_valid`` and ``rst_tree_main_3``
     - own rule
     - OPEN: the same, and one bank address input undecided
     - 2,262 s
   * - xc
     - the 15 ``read_slot`` copies only
     - own rule (no sink to move)
     - PASS
     - 687 s
   * - xf
     - ``read_slot`` and ``rst_tree_main_3``
     - own rule
     - OPEN: 25 registers differ (``wb_data``); the 15 ``read_slot`` copies
       find no partner; one bank address input undecided
     - 2,438 s
   * - xg
     - all 1,682
     - every copy's sinks in the cones of every bit of every copied
       register moved to the source (613 sinks)
     - OPEN: every next state, clock, reset and macro input proved; the
       random runs differ from the RTL in 338 places, all in cycle 0, in the
       classifiers' ``s2_*`` registers
     - 400 s
   * - xn
     - all 1,682
     - own rule, and every copy's sinks in the cones of ``inflight`` and
       ``read_slot`` moved to the source (96 sinks)
     - OPEN: every next state proved; 1,006 random-run differences, all in
       cycle 0, in the classifiers' ``s2_*`` registers
     - 1,139 s
   * - w1
     - all but the 199 ``win_pix`` copies
     - as xg
     - PASS
     - 784 s
   * - w2
     - all 1,682
     - as xg, and the ``win_pix`` copies' sinks in the cones of the
       classifiers' ``s1_gradient`` registers moved too
     - OPEN: every next state proved; 142 random-run differences, all in
       cycle 0, now in the lanes' ``s5_live`` registers
     - 350 s
   * - r1
     - all 1,682
     - as xg, and the classifiers' ``s1_gradient[a][b][c]`` registers
       renamed to one index, as a Yosys reading of the RTL names them
     - OPEN: the same 338 differences as xg; the names are not the cause
     - 367 s

Three more runs took route-4's netlists unedited, with the configuration's
``[[retimed]]`` listing ``u_window.u_kept.inflight*`` and
``u_output.read_slot*`` (a scratch copy of signoff/reedmace_lr.toml):

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
     - time
   * - ret_final
     - route-4's routed netlist (6_final), 1,692 copies
     - OPEN: every next state, clock, reset and macro input proved; 1,007
       random-run differences, all in cycle 0, in the classifiers' ``s2_*``
       registers
     - 2,096 s
   * - ret_fb2
     - the netlist of run fb2
     - OPEN: the same, 1,008 differences
     - 2,053 s
   * - ret_win
     - 6_final, with ``u_window.u_issue.win_pix*`` listed as well (``-j 1``)
     - OPEN: the same, 977 differences; not adopted
     - 2,582 s

Diagnosis
---------

**Unpaired copies.** A copy of ``inflight`` pairs with its source when the
next-state logic of ``inflight`` reads no other register's copy (xa), and
pairs with none once that logic reads the single copy of ``next_valid``
(xe) or the reset tree's copies (xd). The ``read_slot`` copies behave the
same way with the reset tree's copies (xc, xf). In route-4 the synchronous
reset of both registers comes from copies of ``rst_tree_main_3``, and the
request logic of ``inflight`` reads the copy of ``next_valid``. A copy
follows its source from the first clock edge on whatever it starts from,
since both take the same D net; but a copy that reads another copy in its
next-state logic only does so once that other copy has been loaded. The
comparison pairs the first kind and not the second. Other classes whose
next-state logic reads copies (the primers' ``kept_inflight``, for one)
were paired in runs fb2 and fb3, so which of them the check pairs varies
from register to register.

Moving the sinks that the copies have in copied registers' next-state logic
back to the sources pairs every copy: with that edit over all copied
registers (xg), or only over ``inflight`` and ``read_slot`` (xn), every next
state, clock, reset and macro input is proved. Neither edit can stand in
the flow. Counted through buffers and inverters, the rule of ``make
register-fanout``, by a scratch script on the DEF files, xg leaves 107 registers over the 32-sink limit (``cur_first``
reaches 400 sinks, ``s3_classified`` 328, ``rst_tree_main_3`` 130) and xn
leaves 47 (``rst_tree_main_3`` 77); route-4's placed design has none
(most 28). A trial pass after the copy step (scratch, on route-4's placed
design) that gives each such sink back only in exchange for another sink of the source, so that no register
gains a sink, returned 20 of 231 such sinks on route-4's placed design and
left 211 on copies: for ``cur_first``, ``cur_push``, the reset tree and
the ``win_pix`` bits, every sink of the source already lies in such logic.

**Cycle-0 differences.** With every copy paired, the comparison still fails
in its random runs, in cycle 0 only, in registers behind the ``win_pix``
copies: the classifiers' ``s2_*`` registers (xg, xn), and the lanes'
``s5_live`` once the classifiers' inputs are taken off the copies (w2).
Without the ``win_pix`` copies it passes (w1). These registers read only
registers, such as ``s1_gradient``, whose own next-state logic reads
``win_pix`` copies. Renaming ``s1_gradient`` changed nothing (r1). The
differences lie in the first cycle of a random start, a power-up state,
which sign-off's help lists as not judged. The ``[[retimed]]`` trial of run
signoff-1 (route-2) reported 998 differences of the same kind, in the same
classifier registers; that layout was not examined again.

Conclusion
----------

Every copy is equal to its source from the first clock edge on, and the
check's own proofs pass once the copies are paired (xg, xn) or once
``inflight`` and ``read_slot`` are listed under ``[[retimed]]`` (ret_final,
on the routed netlist itself). Within the 32-sink limit the copy step can
not keep copies out of one another's next-state logic, so the copy step was
not changed. Instead:

* signoff/reedmace_lr.toml lists the two registers under ``[[retimed]]``,
  with that reason, as registers whose copies the check can not follow:
  ``make equiv`` proves the final netlist equal to the synthesized one with
  every copy paired to its source, and the synthesized netlist equal to the
  RTL;
* what then fails is the random runs' cycle-0 differences behind the
  ``win_pix`` copies, a power-up state that the check's help says it does
  not judge, and which the copy step can not avoid: the 106 ``win_pix``
  bits that have copies reach 29 to 69 sinks without them (run w1's
  netlist), over the copy step's groups of 27 (the 32-sink limit less the
  scan chain's sink and a margin for repair). The pending row for it,
  ``reedmace_lr:rtl:random``, starts with ``tool:``, and ``make equiv``
  stands in for it.

The whole sign-off run with this configuration is run signoff-3.
