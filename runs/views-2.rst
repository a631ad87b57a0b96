Run views-2: timing models without joint input switching
========================================================

The views of the release layout (route-4, commit 7ba5c5e) were built again
with the model script of commit 29ae761, in the clean build of run signoff-2,
by ``make views views-check``. Only the two Liberty models changed. Every
check passed.

Failure
-------

In run release-1.0 the views' timing check failed on one of its eight
figures::

  SS      cdef_valid hold to clk (rise)                   219.7    225.8     233.8   +14.1  clock slew 47.1, data slew 14.5
  FAIL timing: 8 port figures at SS FF within 5 ps

Diagnosis
---------

We timed the hold path of ``cdef_valid`` in two sessions on the same
netlist, SPEF and functional SDC with the driving cells taken out, an input
delay of 0 and given slews at both ports. At zero slews the layout tool gave
a slack of -229.277 ps, which with the 8 ps uncertainty is exactly the
model's first table entry (221.28 ps). The timer gave -217.159 ps. Both
picked the same endpoint (``u_window.u_steps.queue_head[62]``) and agreed on
every stage but the last gate and the library hold time:

.. list-table::
   :header-rows: 1

   * - stage
     - layout tool
     - timer
   * - ``u_window.u_steps._3359_`` (AO332x2), A2 fall to Y fall
     - 23.35 ps, slew 20.5 ps
     - 33.04 ps, slew 27.5 ps
   * - library hold time of the capture flop
     - 10.02 ps
     - 7.66 ps

The gate's A2 and A3 pins share one net (``net24752``). The layout tool by
default times inputs that carry one signal as switching together, and gave
a delay below every conditional arc of the cell's table (the smallest is
about 35 ps undrated at that slew and load). The timer, like sign-off's,
reads each arc from the tables. With the layout tool told to time such
inputs one by one, its slack in the same session was -217.275 ps, 0.12 ps
from the timer's.

Fix
---

``scripts/views_model.tcl`` calls the tools hook ``time_by_tables`` before it
writes each model, so that each gate input is timed by itself.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0 (model minus timer)
     - views-2 (model minus timer)
   * - SS ``cdef_valid`` setup
     - -1.3 ps
     - -1.3 ps
   * - SS ``cdef_valid`` hold
     - +14.1 ps
     - +2.1 ps
   * - SS ``wb_valid`` clock-to-output max
     - +2.4 ps
     - +0.6 ps
   * - SS ``wb_valid`` clock-to-output min
     - +1.5 ps
     - +1.5 ps
   * - FF ``cdef_valid`` setup
     - -1.0 ps
     - -1.1 ps
   * - FF ``cdef_valid`` hold
     - +2.1 ps
     - +2.1 ps
   * - FF ``wb_valid`` clock-to-output max
     - +2.8 ps
     - +1.9 ps
   * - FF ``wb_valid`` clock-to-output min
     - +1.8 ps
     - +1.8 ps

The GDS, LEF, port and SDC checks gave the same results as in release-1.0.
The excerpts that changed are in ``runs/views-2/`` (``check_timing.txt`` and
the headers of both models). They are generated files, written by ``make
views views-check`` (``scripts/views_check.py``) into build/views/excerpts
and copied here unchanged.

What was not run
----------------

The layout flow still times joint inputs the layout tool's way during
repair. We tried the same hook in the flow's timing setup (``flow/setup.tcl``,
for every stage) in a scratch clone of commit c1057da, as run tables-1. The
flow's own figures then read 2 to 3 ps worse at placement and after the
tree, as expected, and its ECO ended at +0.40 ps setup and +11.24 ps hold.
Sign-off's slack check on that layout (``--only slack``, stopped once the SS
reports were written) gave -1.5 ps of setup in ``func`` and ``idle`` at SS,
against +3.1 ps for route-4, and +10.4 ps of hold at FF. The change moves
the placement as a whole, and this draw came out worse, so the flow was not
changed. Route-4 stays the release layout.
