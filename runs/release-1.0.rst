release-1.0: the hand-off of the routed block
=============================================

Release 1.0 hands the routed Reedmace-LR of run route-4 to chip integration.
It is not a signed-off release: the release bars were not applied, because
``signoff/pending`` still holds one row.

The release run
---------------

In a clean clone of commit 7ba5c5e with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--record     # flow, whole sign-off run, own scripts
   make views && make views-check           # hand-off views and their read-back
   make equiv                               # stand-in for the open RTL comparison

The commits after 7ba5c5e change documents and run records only, and the
pending row's wording; no file that the flow, the bench or sign-off reads
for a result changed.

``signoff run signoff/reedmace_lr.toml --release`` was not run. It fails on
any open item, and the RTL comparison is open.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN reedmace_lr (not signed off): 26 passed; open: rtl; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

The open item is sign-off's RTL comparison of the final netlist, listed as a
``tool:`` row (runs/signoff-2.rst). ``make equiv`` proved the same netlist
equal to the RTL through the synthesized netlist, with every layout copy
paired to its source. The lock check had nothing to compare in the clone,
and ``signoff lock`` in the working copy passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup WNS, func and idle
     - +3.1 ps at SS (estimate, an SRAM read), +98.6 ps at TT, +146.0 ps
       at FF
     - signoff-2
   * - hold WNS, every mode
     - +1.8 ps at SS, +8.4 ps at TT, +8.6 ps at FF
     - signoff-2
   * - filter latency
     - 7 cycles on the RTL and on the routed netlist, in every mode
     - signoff-2, bench and ``netlist-latency``
   * - throughput, 4 x 2 tile
     - ``sb_cycles`` 1,621 (mean), ``sb_cycles_max`` 1,763 (corner
       superblock), budget 1,689 mean
     - signoff-2, bench run workload
   * - stage fill after routing
     - stages 1 to 7: 97%, 98%, 95%, 83% (bank read, excepted), 98%, 98%,
       97% of the period
     - signoff-2, ``stage-fill``
   * - worst register fanout
     - 32 sinks (limit 32)
     - signoff-2, ``register-fanout``
   * - idle power against full load
     - idle 1.460 mW against 77.277 mW at full load, 1.89% (TT, extracted wires)
     - signoff-2, ``idle-power``
   * - SLVT share
     - 17.0% (24,330 of 143,513 cells)
     - signoff-2, ``slvt-share``
   * - utilization and die
     - 67.1% of the core; 334.476 x 211.680 um (70,801.9 um2)
     - signoff-2, ``utilization``
   * - static IR drop
     - 1.22% on VDD, 1.35% on VSS (limit 3%)
     - signoff-2
   * - DRC and LVS
     - 0 judged markers (150 of 748 windows); LVS 7 of 7
     - signoff-2

Views
-----

``make views`` built every hand-off view in 9.5 minutes, and ``make
views-check`` read them back. Excerpts of the headers and the checks are in
runs/views-route-4/.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - GDS
     - PASS: one top cell, within the die
   * - LEF
     - PASS: 371 pins of the DEF compared by name, edge, layer and shape
   * - ports
     - PASS: 369 ports in the SS and FF Liberty models
   * - SDC
     - PASS: three modes read back
   * - timing
     - FAIL: seven of eight port figures agree within 2.8 ps; the SS hold
       requirement of ``cdef_valid`` is 14.1 ps higher in the model than in
       the timer, against a 5 ps bound

What stays open
---------------

* Sign-off's RTL comparison (``rtl``), a ``tool:`` row with ``make equiv``
  standing in.
* The views' timing check on the SS hold of ``cdef_valid``. The model is
  the safer of the two for the top, and the cause is not found. (Found and
  mended after the release in the model script, commit 29ae761. The views
  of this layout then passed every check, run views-2.)
* The weaknesses listed in the README (mutant 102 across ``rst_n``, the
  narrow-tile schedule check, the small setup margin of the stream ports).
  (After the release, ``make proof-mutant102`` proved mutant 102 equivalent
  across ``rst_n``, and the bench's schedule check now bounds narrow last
  columns, with the ``edge8`` case, commits c1057da and 1eddade.)
