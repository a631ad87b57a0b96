route-4: stream-port paths closed, register fanout held after repair
=====================================================================

The RTL of commit 821b4b7 through the flow of commit 7ba5c5e, 8 threads,
built by ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone with an
empty build folder. This is the layout that the whole sign-off run
signoff-2 judges. The flow took 16 minutes from synthesis to the final DEF
(synthesis and placement 2.5, clock tree 9.7, global route 1.5, detailed
route 1.4, ECO 0.7). The trials below ran on a development build of the same
placement and tree.

Cause
-----

Run route-3 ended 21.1 ps short at SS on about 1,000 endpoints, all behind
the input ``cdef_valid``. The router's path breakdown on the tree of this
run shows why: the worst path, into ``u_window.u_steps.queue_head``, runs
304 um from the west pin to the step queue east of the SRAM block, where
the pop decision fans out to the queue's 758 registers and to the issue
stage's window registers. Of its 408 ps budget it spent
110 ps in logic, 151 ps in buffers and 74 ps in wire, and lost 63 ps to the
clock: the reference register of the port budgets is clocked 10 ps after
the mean arrival and the queue registers about 15 ps before it, and the 5%
OCV on about 400 ps of latency is not credited back on a port path.

Five registers ended over 32 sinks in route-3 because the repairs behind
the tree rebuilt logic after the placement copy step.

Fixes
-----

* The repair on global routes runs at high effort. On the same tree it took
  the worst slack from -35.8 to -15.2 ps and closed every stream-port path
  (the old stage script: -29.9 at normal effort, -13.9 at high).
* The copy step runs again on the global routes, before their repair, and
  no repair after it rebuilds logic, swaps pins or copies gates. Copies made
  after that repair instead left an unsized inverter on a bank coefficient
  and took the stage to -152 ps, so they were moved ahead of it.
* The tree is taken as built after each SRAM clock edit, since repair
  leaves an edited tree alone. No clock move came of it in this run.
* Setup is repaired once behind the tree. The second repair was taken back
  in full and cost six minutes.
* A copy of a copy is named after its synthesized register. Three such
  copies on the development build (``bus_macro ..._copy1372_copy8`` to
  ``_copy10``) left the equivalence proof of the final netlist without a
  relation between the registers (inconclusive after 747 s); with them
  paired it passed in 54 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - clock tree
     - -41.2
     - -17,984
     - +0.8
     - latency 385.5 to 409.3 ps, skew 23.8 ps; banks clocked 72 to
       121 ps late
   * - global route
     - -15.2
     - -1,338
     - +1.6
     - 10 register copies and 4 inverters before repair
   * - detailed route
     - +6.7
     -
     - -54.9
     - 21,556 violations at the first pass, 0 at the end
   * - ECO
     - +5.6
     - 0
     - +10.1
     - setup margin 5 ps

Setup at SS in ``func``, hold at FF, from the layout tool: estimated wires
up to global route, extracted ones after. The router's check after fill
found no violation. The incremental route of the copies reported 5
overflowed edges before its rerouting passes and no overflow after them.

On the development build, sign-off's slack check (``--only
slack,electrical``) read +3.1 ps of setup at SS and +1.8 ps of hold at SS,
and passed its electrical check, every port buffer included; ``make
register-fanout`` found at most 32 sinks. The figures of signoff-2 are in
runs/signoff-2.rst.

Open
----

* The stream-port paths close with little to spare. The port budgets take
  60% of the period for a path that crosses the SRAM block, and a later
  change to the window unit's placement or clock tree can open them again.
* The views' timing check finds the SS hold of ``cdef_valid`` in the
  Liberty model 14.1 ps above the timer's figure (bound 5 ps); the other
  seven figures agree within 2.8 ps. The cause was found and mended in the
  model script later (run views-2).
