mutants-3: answers to the survivors of mutants-2
================================================

The runs mutants-1 and mutants-2 are recorded in mutants-1.rst. This record
covers the third mutant run, on the working tree after commit 7ef77ea with the
bench changes of this record. The tree also held an uncommitted change to the
port qualifiers in ``rtl/reedmace_lr.sv`` from other work, which moved two
mutants of the draw (see below).

::

  signoff run signoff/reedmace_lr.toml --only mutants -j 4 --out build/benchwork/signoff
  signoff run signoff/reedmace_lr.toml --only design,bench,coverage -j 2 --out build/benchwork/coverage

Cause and fix
-------------

mutants-2 left seven survivors. We applied each by hand to a copy of the RTL
under ``build/benchwork/`` and ran the twelve runs against it. A copy of the
bench that prints every change of the handshake signals (not committed)
compared the port activity of each run with the real RTL.

Two survivors changed the ports. The ``pass_mark`` constant made the apron
primers wait a pass longer, which cost 17 to 34 cycles in every superblock
of the last row and changed no data. The bench timed the tile only as a
printed figure. It now checks every superblock of full-height tiles against
the schedule of stores.rst with 36 cycles of set-up. The stripe-store picker
mutant let the tap-reference primer read a macro that a boundary write held
in the same cycle. That never happens while the sources keep up, since the
boundary rows are then written long before. The stalls run now holds chosen
boundary transfers back until a chosen CDEF transfer, in 32 ``small`` and 4
``rows3`` tiles.

The harness names the picker mutant by its source line only. Its netlist
(``mutated.v``) shows the change on client 5 of ``u_stripe_pick`` alone, the
tap-reference primer in its main phase. Our first hand copy changed every
client, and it failed every case run.

The other five are answered in doc/verification.rst: the line copy and the
parameter FIFO change only timing that interface.rst leaves free, ``advance``
and ``done`` are equivalent, and ``next_holds`` is unproved.

The presetn sweeps never reached the ``BANK_CUT`` branch of
``lr_apb_main.sv``, because with no tile in flight every load stands. The
bankload run now drops a load that waits for a tile.

Results
-------

::

  PASS  mutants      2 of 2 items passed, 662 s
  all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
  lines pass 100 % (at least 90), 1539 of 1539 covered
  branches pass 99.734 % (at least 90), 749 of 751 covered

.. list-table::
   :header-rows: 1

   * - figure
     - mutants-2
     - mutants-3
   * - caught, all modules (bar 26)
     - 27 of 30
     - 29 of 30
   * - caught, control (bar 14)
     - 16 of 20
     - 16 of 20
   * - lines covered
     - 1,532 of 1,534
     - 1,539 of 1,539
   * - branches covered
     - 743 of 746
     - 749 of 751
   * - CPU of the twelve runs, Verilator, back to back under load
     - 10.0 s
     - 13.6 s
   * - simulation reported by the harness
     - 14.1 s
     - 15.3 s

The coverage counts of mutants-3 include the lines of the changed
``rtl/reedmace_lr.sv``. The CPU figures come from ``make bench`` binaries of
the old and new bench on the same RTL, run one after the other with a load
of about 16 on 15 cores, so both are high. The harness figure of mutants-2
comes from its own run in mutants-1.rst.

Hand-applied mutants
--------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
     - first line
   * - 2, ``pass_mark`` constant
     - workload, taps, rows3
     - ``superblock (1, 0) took 1662 cycles, 46 over the larger of its CDEF
       transfers and windows (at most 36 allowed)``
   * - 7, picker, client 5
     - stalls (77 errors, all four ``rows3`` tiles)
     - ``output transfer 4063 of tile 1 (plane 1 row 30 column 22): expected
       ... data 8887430625, got ... data 8f0792de25``
   * - 7 applied to client 0, the luma apron primer
     - stalls (236 errors, 6 of the 32 ``small`` tiles)
     - ``output transfer 1579 of tile 5 (plane 0 row 61 column 5): expected
       ... data 56d5554952, got ... data 904f65f952``
   * - ``bank_cut`` never set
     - bankload
     - ``STATUS.BANK_CUT after presetn: register 008 still reads 00000003
       after 6 reads, expected 00000020 under mask 00000028``
   * - bank request kept through presetn
     - bankload
     - ``STATUS after the tile through presetn: register 008 still reads
       00000000 after 10 reads, expected 00000020 under mask 0000003f``
   * - 10, 92, 101, 102, 109
     - none
     -

The last two rows are not from the draw. They show the new presetn checks
failing. With the request kept, the load is applied after the tile with the
staging registers that presetn cleared, whose lane mask is 0, so only the status shows
it. Every run passes on the real RTL in Verilator and in the four-state
simulator.

Draw
----

The draw comes from the expressions' text. The change to
``rtl/reedmace_lr.sv`` removed two mutants of mutants-2 (``lr_output.sv:54``
and ``reedmace_lr.sv:165``, both caught then) and added two
(``lr_output.sv:129`` and ``reedmace_lr.sv:187``, both caught now by the
workload run). The seven survivors of mutants-2 kept their numbers.

What is open
------------

* Survivors 10 and 92 change only timing that interface.rst leaves free. A
  check that caught them would pin the present design's cycles.
* Survivor 102 is neither caught nor proved. rst_n at eight points of the
  workload tile, in the probe bench, gave the same port activity as the real
  RTL.
* The harness could not prove 101 and 109 equivalent within its time. The
  arguments in doc/verification.rst are by hand.
* ``tb/reedmace_lr_tb.sv`` lost one unused declaration after these runs.
  ``make bench``, ``make bench-four-state`` and ``--only design,bench`` passed
  on the final file.
