Runs rtl-constants: the RTL comparison's random runs traced to registers that only ever hold 0
===============================================================================================

Sequel to runs/rtl-copies-2.rst. Run signoff-3 left one item of sign-off's
RTL comparison (``rtl``) open: its random runs, which differ from the RTL in
cycle 0 behind the layout copies of ``win_pix``. This record shows why the
comparison runs random cycles at all, and removes that cause.

Cause
-----

The comparison falls back on random runs only for points that it cannot
prove. In run signoff-3 there were 103 (``points.txt`` in the check's
folder), all of them registers:

.. code-block:: text

   note: not a full proof: 103 of 94033 compare points rest on 20000 random cycles
         (u_window.g_prime[0].g_luma.u_primer.held_base[1], ...)

Each of the 103 is a register bit that never holds anything but 0 once it
has been loaded:

* the top byte of the 128-bit store words, written as ``{8'd0, ...}`` in
  the kept unit (``luma_data``, ``chroma_data``), the CDEF input
  (``line_data``) and the boundary input (``stripe_data``), 56 bits;
* bits 1 to 4 of the kept unit's row-62 address, which the issue stage
  sets to 225;
* job bits that a primer's kind of job never sets, such as ``held_kept_odd``
  in the luma primers or bits 2 to 5 of ``held_kept_address`` in the
  priming primer (the kept column lies at 192 to 194 there), 39 bits over
  the five primers;
* bit 7 of ``tap_high`` (at most 60), bit 1 of ``tap_low`` (0, -3 or 61)
  and bit 0 of ``tap_start`` (-2 or 30) in the step sequencer.

Synthesis keeps such registers, since it is set to keep every register of
the RTL, constant ones included, so that registers pair by name. Bits that only
ever hold 1 once loaded, such as bits 0 and 5 to 7 of the same row-62
address, were proved and are not among the 103. Once the 103 points rest on
random runs, those runs start the layout's copies of ``win_pix`` from
values of their own, and the classifiers' ``s2_*`` registers differ from
the RTL in cycle 0 (runs xg, xn, ret_final of runs/rtl-copies-2.rst).

Runs
----

Each was ``signoff run signoff/reedmace_lr.toml --only rtl`` on signoff
1.6d with the configuration of commit ad1333a (``inflight`` and
``read_slot`` under ``[[retimed]]``), in scratch folders that are not
committed.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
     - time
   * - v_r4tie
     - route-4's placed design (3_1_global, every layout copy kept) with the
       103 registers taken out and their outputs driven by tie cells of
       their constant, by a scratch script
     - PASS, 6 of 6 items; no point left to random runs, so no random item
     - 1,913 s
   * - e1_fp
     - a synthesis without the setting that keeps constant and equal
       registers (2_floorplan, no copies yet)
     - FAIL: 110 registers' next states differ (``u_steps``, whose equal
       registers synthesis had joined), 5 macro inputs differ; not adopted
     - 835 s

Two more synthesis trials, not run through the check, showed that
synthesis can not be told to drop just these registers: without the
setting it also joins 107 equal registers (``item_hot_copy`` among them),
and with a list of the registers to keep (every register but the 103) it
still kept 12 of the luma primers' bits, whose constants come from the job
units across a module border.

Fix
---

The RTL no longer holds these bits (commit 154b362, reason: the signoff-3
report above and run v_r4tie). Nothing changes at any port or in any
cycle:

* the store words are held as 120 bits, and the zero byte is added where
  the word leaves the unit;
* each primer takes, per job kind, masks of the job bits that its kind
  never sets (``SOURCE_UNSET`` to ``KEPT_ADDRESS_UNSET``, from the job
  tables of ``lr_window_jobs``) and reads those bits as 0; its hold
  registers are now ``hold_*``, and ``held_*`` are the masked values;
* the kept unit passes the row-62 address through, as it never changes;
* ``tap_high`` is 7 bits, and bit 1 of ``tap_low`` and bit 0 of
  ``tap_start`` are not read.

Synthesis then leaves 27,701 registers, 107 fewer than before: the 103 and
the four bits of the row-62 address that held 1. The bench, coverage,
mutants and the mutant-102 proofs pass on the new RTL.

Results
-------

The new netlist's layout is run route-5. On its development build:

.. list-table::
   :header-rows: 1

   * - check
     - route-4, run signoff-3
     - route-5
   * - ``--only rtl`` on 6_final
     - OPEN, 6 of 7 items; 103 points on random runs, 1,004 differences in
       cycle 0
     - PASS, 6 of 6 items, no random runs (2,029 s)
   * - ``--only slack,electrical``
     - PASS; setup +3.1 ps, hold +1.8 ps
     - PASS; setup +6.0 ps, hold +7.9 ps (2,024 s)
   * - ``make equiv``
     - pass
     - pass
   * - ``--only design,bench`` and ``coverage,mutants``
     - pass
     - pass; the same five mutants survive, numbered one higher (see
       doc/verification.rst)
   * - ``make proof-mutant102``
     - pass
     - pass, and the untagged check fails as it must

With no random runs left, the pending row ``reedmace_lr:rtl:random`` was
removed. The whole sign-off run on this commit is run signoff-4.
