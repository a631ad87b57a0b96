ports-bench: the bench and checks for the registered ports
==========================================================

The bench changes and new checks that follow the port registers of
ports-1.rst, on the RTL of commit 285693c, which they leave unchanged. The
sign-off function checks ran on commit 82d806c and again, with the same
verdict for every mutant, on 4347616, whose bench differs only in printed
counts and two corrections that change no result on this RTL. The other runs
are from 4347616, except the bad inputs, each applied to the tree of the
commit that added its check.

::

  make bench
  make bench-four-state
  make synth THREADS=4
  make port-registers
  make port-registers NETLIST=<copy damaged by tests/faults/cdef_ready_from_valid.py>
  make proof-mutant102
  make netlist-latency NETLIST=build/flow/synth/synth.v
  signoff run signoff/reedmace_lr.toml --only design,bench,coverage,mutants -j 4 --out <run folder>

Cause and fix
-------------

``make bench`` failed all twelve runs on its latency check alone, which took
3 cycles off the time from a CDEF transfer to its output and so read the CDEF
slice's cycle as filter latency (L = 8). The pins do not show when the window
unit takes a transfer from the slice, so the bench now infers that edge from
the slice's rules in plan.rst. A transfer is taken after the edge it arrived
at and after the transfers before it, and at the latest at the edge before
the transfer two places on arrived, exactly there if that one was held off by
``cdef_ready``. Where the edge is known, the output must leave exactly L + 3
cycles after it with L = 7. In the workload the edge is known for every timed
output.

New checks follow the rules that interface.rst now gives for the ports:
readies, ``wb_valid`` and the writeback outputs change only just after a
rising ``clk`` edge (the readies and ``wb_valid`` may also fall with
``rst_n``), ``bnd_ready`` is high only within a tile and before the tile's
boundary transfers are all in, no CDEF transfer is dropped, and a tile's
first transfer comes only under the stated conditions (tile start sweeps in
the resets run, next tile behind a request in the errors run).
``make port-registers`` traces the readies and ``wb_valid`` back to registers
in a netlist. The bench stays outside the block, as sign-off requires. The
``RUN`` = 0 sweep also covers the case that ports-1 left to reasoning, ``RUN``
falling in the cycle in which a tile's first CDEF transfer arrives.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (8ae1046)
     - after (4347616)
   * - ``make bench``
     - 12 of 12 fail on the latency check
     - 12 of 12 pass
   * - ``make bench-four-state``
     - not run
     - 12 of 12 pass, 14 s
   * - ``FIGURE latency``
     - 8 (pins less 3)
     - 7
   * - workload outputs timed exactly
     - none pass (all 11,328 give L = 8)
     - 11,328 of 11,328, L = 7; 470 waited in the slice, up to 111 cycles
   * - outputs timed in the twelve runs
     - 217,956, each failing
     - 226,682 (six more tiles in the errors run), all but 6 exactly, the
       other 6 within the slice's bounds
   * - ``sb_cycles``, ``sb_cycles_max``
     - 1621, 1763
     - 1621, 1763
   * - CPU of the twelve runs, Verilator, same RTL, same machine
     - 8.7 s
     - 9.7 s (resets 1.7 s)
   * - simulation reported by sign-off's bench check
     - 15.3 s (mutants-3)
     - 13.0 s, and 12.8 s on 4347616
   * - ``make proof-mutant102``
     - pass (ports-1)
     - pass, about 10 s
   * - workload on the synthesized netlist (``make netlist-latency``)
     - not run
     - BENCH PASS with every new check, L = 7 on the RTL and the netlist

Tile start sweeps of the resets run, first CDEF transfer after the write's
``pclk`` edge:

.. list-table::
   :header-rows: 1

   * - request
     - last start with the old outcome
     - first start with the new outcome
   * - ``RUN`` = 0
     - 1.18 ns (step 2)
     - none until ``RUN`` = 1 (steps 3 to 6)
   * - commit
     - 1.06 ns
     - 40.26 ns
   * - bank load
     - 1.30 ns
     - 40.34 ns

The limit is three ``clk`` periods (2.04 ns), and a tile must not start 2.04
to 2.72 ns after a commit or bank load.

Bad inputs
~~~~~~~~~~

Each was applied to a copy of the RTL or bench and reverted.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
     - first line
   * - bench requires L = 8
     - workload, every timed output
     - ``output transfer 0 (mode 2) left 11 cycles after CDEF transfer 48,
       which the slice handed on after 1, so L = 7 (first L seen 7,
       required 8)``
   * - slice ready also gated by ``skid_valid``
     - workload, 472 errors
     - ``output transfer 4385 (mode 2) left 12 cycles after CDEF transfer
       4672, which the slice handed on after 3, so L = 6``
   * - ``cdef_ready`` ANDed with ``cdef_valid | !cdef_last``
     - resets, 45 errors (workload passes)
     - ``cdef_ready changed to 1 0.340 ns after the last rising edge of clk``
   * - boundary slice admits whenever the port is open
     - workload (1,881 errors), idle
     - ``bnd_ready is high with no tile in flight (0 tiles started, 0
       done)``
   * - slice never fills its skid entry
     - idle, workload
     - ``output transfer 18 has not left 13 cycles after CDEF transfer 65
       that completes its window``
   * - ``cdef_first_ok`` without ``start_next``
     - resets, 4 errors
     - ``commit, step 3: the tile started 2.18 ns after the write, while the
       request was pending``
   * - ``cdef_admit`` without its remaining-transfer terms
     - errors (idle and workload pass)
     - ``the next tile started with RUN = 0``
   * - ``done`` of the CDEF input never set
     - errors (workload and idle pass)
     - ``the next tile started with RUN = 0``

Port registers
~~~~~~~~~~~~~~

On the synthesized netlist of this branch (11 s):

.. code-block:: text

   held: test_mode=0, scan_en=0
   cdef_ready: pass, 2 registers, 3 gates deep
     register u_cdef_slice.in_ready$_DFF_P_ (DFFHQNx1_ASAP7_75t_R QN)
     register u_main_reset_sync.stage_second$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R QN)
   bnd_ready: pass, 2 registers, 3 gates deep
     register u_bnd_slice.in_ready$_DFF_P_ (DFFHQNx1_ASAP7_75t_R QN)
     register u_main_reset_sync.stage_second$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R QN)
   prm_ready: pass, 2 registers, 3 gates deep
     register u_main_reset_sync.stage_second$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R QN)
     register u_param.prm_ready$_DFF_P_ (DFFHQNx1_ASAP7_75t_R QN)
   wb_valid: pass, 2 registers, 3 gates deep
     register u_main_reset_sync.stage_second$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R QN)
     register u_output.u_slice.out_valid$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R QN)
   port-registers: PASS, 4 ports driven from registers alone

On a copy damaged by ``tests/faults/cdef_ready_from_valid.py`` (``_3757_.A
taken off _2637_ and put on cdef_valid``), make exits 2:

.. code-block:: text

   cdef_ready: FAIL, 1 registers, 3 gates deep
     register u_main_reset_sync.stage_second$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R QN)
     input port cdef_valid via _3757_.A
   ...
   port-registers: FAIL, 1 of 4 ports not driven from registers alone

Without the holds each port also reaches ``test_mode`` and ``rst_n`` through
the synchronizer's test bypass. The routed netlist of an earlier layout,
before the port registers, passes as well (17 s), with scan flops and the
clock tree in place.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 520 s
   SIGNOFF PARTIAL reedmace_lr (not signed off): 4 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - figure
     - mutants-3
     - ports-bench
   * - caught, all modules (bar 26)
     - 29 of 30
     - 28 of 30
   * - caught, control (bar 14)
     - 16 of 20
     - 16 of 20
   * - lines covered
     - 1,539 of 1,539
     - 1,568 of 1,568
   * - branches covered
     - 749 of 751
     - 764 of 766

The survivors are 13, 29, 93, 102, 103 and 105, answered in
doc/verification.rst. 29 (boundary slice admission) and 105 (a lane's stage
2 clock gate held open) are new. Both pass all twelve runs when applied by
hand. 29 changes only the boundary port's rate and 105 is equivalent. The
harness did not renumber 102 and 103.

Open
----

* Layout and the full sign-off have not run on the port registers. Of the
  gate-level runs only the workload on the synthesized netlist has seen the
  new checks; sign-off's ``gatesim`` has not.
* The boundary port's rate is unchecked (mutant 29), as is the parameter
  port's.
* The tile start sweeps rest on crossings.rst for the three cycles that a
  request stays pending after the main domain sees it.
* The latency check holds the CDEF slice to plan.rst, so a slice whose ready
  stays low a cycle longer than needed fails it, although interface.rst
  would allow it.
