ports-flow-2: the port aim in the flow
======================================

Layout trials that follow ports-flow-1, whose port paths stood at +15.6
(``cdef_``), +30.5 (``bnd_``), +22.1 (``prm_``) and +18.4 ps (``wb_ready``)
at SS against the aim of 68 ps. Each ran the whole flow at 8 threads from
the synthesized netlist of ports-flow-1 (the RTL did not change) to the
final database.

Cause
-----

On ports-flow-1 the path from ``cdef_data[34]`` to the slice's word register
carried four hold buffers (about 135 ps at SS) in front of an input buffer
and two AO32 gates. Hold repair at the clock tree and on global routes adds
them, and it keeps every setup check it is given, but the port paths' setup
checks left it about 150 ps to spend. The clock derates between the port
budget's reference register and the capturing one take another 63 ps at SS
(388 ps against 325 ps of clock latency on that path), which no layout change
short of a shallower tree removes.

The fix gives the flow the aim: ``aim_port_inputs`` (flow/setup.tcl) times
the paths from the stream and parameter inputs to registers ``port_aim``
(68 ps, flow/settings.tcl) short of the period with ``set_max_delay``. The
outputs had over 120 ps and are left as they are. Sign-off and the views
time the SDC alone.

Trials
------

Port figures are from ``make port-timing`` (scripts/port_timing.tcl): the
flow's final database timed at one corner per session with the parasitics
that sign-off extracted from it (``signoff run ... --only parasitics``, the
SPEF files taken as soon as they were written). On ports-flow-1 this read
about 4 ps below sign-off's own tables (cdef +11.4 against +15.6). Setup at
SS and hold at FF, ``func``; ``idle`` read the same.

.. list-table::
   :header-rows: 1

   * - trial, commit
     - where the aim applies
     - ``cdef_``
     - ``bnd_``
     - ``prm_``
     - ``wb_ready``
     - block setup SS
     - block hold FF
   * - ports-flow-1, 6bed8f5
     - nowhere
     - +11.4
     - +26.4
     - +18.3
     - +14.6
     - 
     - 
   * - 2a, cce909d
     - from global placement on
     - +64.7
     - +65.8
     - +66.9
     - +49.5
     - -15.6
     - +4.1
   * - 2b, 7396e75
     - from the clock tree on
     - +66.5
     - +68.9
     - +70.8
     - +67.8
     - -9.2
     - +6.7
   * - 2c, 63e69aa
     - just before hold repair and the routed repair
     - +84.1
     - +82.0
     - +75.8
     - +79.9
     - +2.6
     - +7.7

2a first ran with the aim on every path from the inputs; the seven unused
parameter bits ``prm_data[127:121]`` then became path ends of their own
(-144 ps), and the run was stopped at the routed repair. The aim ends at
registers since.

In 2a and 2b the block's worst path moved inside: SRAM reads from the stripe
stores into ``u_luma_rows`` entries, -15.6 and -9.2 ps. In 2b the placement
was that of ports-flow-1, yet the clock tree stage ended at -36.6 ps where
ports-flow-1 ended at +1.1 ps: with the aim in force, the tree, its edits and
the setup repair before hold repair worked for the port registers, whose
paths missed the aim by over 4% of the period before their hold cells were
even placed. 2c sets the aim only just before hold repair at the clock tree
and on global routes, and before the routed repair, so that the tree and the
SRAM clock moves are made as in ports-flow-1.

2c's flow ends with setup +2.1 ps against the aimed paths and hold +9.8 ps
(its own extraction), router markers 0, die 334.692 x 211.680 um (the
floorplan of ports-flow-1). Hold on the port inputs at FF is +14.7 ps or
more, so hold repair left 4 to 10 ps over its 10 ps margin where ports-flow-1
left 18.

Tried and not taken
-------------------

* Synthesis with the same kind of aim (200 ps short on the port inputs, to
  cover the hold cells and derates to come): synthesis then missed its clock
  by 41 ps by its own estimate, the ``wb_ready`` path still had six gates,
  and the rest of the block was mapped at lower effort. It was not run
  through layout.
* An RTL form of the port slice in which the sink's ready chooses each
  register's next value just before the register, so that ``wb_ready``
  passes one gate. It was proved equal to the present slice for
  ``FLAG_BITS`` 0 and 2 (a Yosys sequential equivalence run, which failed on
  two planted errors), and stopped at its clock tree stage once 2c met the
  aim, since it would need the bench and mutants again.

Not run on these trials: the whole sign-off, the views, the project scripts,
the RTL comparison and the equivalence check. 2c is the layout of the
release 1.2 candidate, and its figures of record come from the whole
sign-off run that follows.
