Reedmace-LR implementation flow
===============================

``reedmace_lr`` is hardened flat in ASAP7 at 680 ps (SS, 0.63 V, 100 C)
with sixteen ``fakeram_256x128`` SRAMs. The flow runs from the RTL of
``design.json`` through synthesis, floorplan, power grid, scan insertion,
placement, clock trees, routing, an ECO stage, fill and the GDS merge. Every
stage writes a database and a DEF under ``build/flow/run``,
and ``make`` reruns a stage only when the contents of its inputs change. The
tools behind each step are listed in ``tools/README.rst``.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``make synth``
     - ``tools/synth.tcl``
     - ``build/flow/synth/synth.v``, cell counts by unit in ``units.txt``
   * - ``make floorplan``
     - ``flow/floorplan.tcl``, ``flow/scan_swap.tcl``
     - ``2_floorplan``: outline, SRAMs, keep-outs, taps, pins, power grid,
       scan flops
   * - ``make place``
     - ``flow/place_global.tcl``, ``flow/place.tcl``
     - ``3_1_global``: global placement, register copies, scan chains,
       spares, port buffers; ``3_2_place``: design-rule and timing repair,
       detailed placement
   * - ``make cts``
     - ``flow/cts.tcl``, ``flow/sram_clocks.tcl``
     - ``4_cts``: clock trees, SRAM clock delays, repair at SS and FF
   * - ``make route-global``
     - ``flow/route_global.tcl``
     - ``5_1_grt``: global route, tree evened on its routes, register
       copies, repair at high effort, SRAM clocks moved earlier
   * - ``make route``
     - ``flow/route.tcl``
     - ``5_2_route``: detailed route, router clean-up
   * - ``make eco``
     - ``flow/eco.tcl``, ``flow/writeback_paths.tcl``
     - ``5_3_eco``: the writeback slice's edits, setup and hold repair on
       extracted wires, rerouted
   * - ``make final``
     - ``flow/final.tcl``
     - ``6_final``: fill, router check, final DEF and netlist
   * - ``make gds``
     - ``flow/gds.py``
     - ``6_final.gds``, the cells' layouts merged, the SRAMs as outlines
   * - ``make picture``
     - ``flow/picture.tcl``
     - ``doc/layout.png`` of the final layout
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - floorplan and scan targets on both DEFs
   * - ``make early``
     - sign-off ``--early``
     - constraints and taps on the placed DEF

``flow/report.tcl`` writes ``3_2_place.timing.rpt``: slack by group, the
worst paths, the worst path of each pipeline stage (endpoints grouped by
their ``s<N>_`` register names), the SLVT share and the registers with the
most sinks. Settings are kept by stage in ``flow/settings.tcl``.

Synthesis
---------

Synthesis reads the SS Liberty of LVT, RVT and SLVT and the SRAM's view
last. Registers keep their names and polarity and no register is dropped, so
that sign-off pairs every register with the RTL. Every flop is mapped to
``DFFHQNx1``, whose scan twin ``SDFHx1`` has the same pins, and the kit's
clock gates stay as instantiated. The full adder cell is not used, because
chains of it made the lane sums 60 to 120 ps slower than gate adders did.
The clock latency is held at zero during synthesis, since the port budgets
count from the mean clock arrival once the tree is built. Without it the
estimated tree shortened every output budget by 200 ps and relaxed the whole
clock.

SLVT is allowed where synthesis and repair find it pays. The synthesized
netlist holds 20.7% SLVT cells and the placed design 13.8%, against the
limit of 32%.

Floorplan
---------

The core is sized from the synthesized netlist (figures of run route-2). Each scan flop counts at the
size of its scan twin, so that the floorplan database after the swap stands
at the starting utilization:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 17,782.5 um2
   * - scan growth, 27,802 flops at 0.073 um2
     - 2,029.5 um2
   * - SRAMs, 16 x 16.72 x 84.0 um
     - 22,471.7 um2
   * - core at 62%
     - 68,200 um2
   * - core width, sqrt(1.6 x area), in steps of 0.108 um
     - 330.372 um
   * - core height, area / width, in steps of 2.16 um
     - 207.360 um
   * - die, with a 2.16 um margin
     - 334.692 x 211.680 um

Widths step by two sites (three M3 tracks) and heights by eight rows (45 M4
tracks), so that rows, tracks and the SRAM pins stay in step, and the
rounding moves the utilization by up to 0.5%. The check reads 61.7% at the
floorplan and 1.592 for the aspect ratio.

The SRAMs stand in eight columns of two, one flush with the north edge of
the core and one with the south edge. From the west the columns hold the
stripe-boundary stores (three), the line buffers (two), the superblock luma
stores (one) and the coefficient banks (two). The script finds them by
master and instance name, with one pattern a group. Columns pair face to
face: the west column of a pair is mirrored (MY) and the east one is not
(R0), so both pin edges face an 8.12 um channel, and pairs stand back to
back 0.54 um apart (less left M4 spacing broken between the SRAMs'
obstructions). The block ends at x = 170.1 um, 51% of the core. The band between the
two rows is 39.4 um high and carries the west inputs east over the
SRAMs' M1 to M4 obstruction.

Keep-outs:

* rows are cut 0.54 um from every SRAM, and every row piece starts and ends
  with a tap;
* soft blockages cover the last 4.32 um of each pin channel at the band, so
  that global placement leaves the channel mouths to the wires.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - where
   * - west
     - ``cdef_*``, ``bnd_*``
     - the band between the SRAM rows
   * - east
     - ``wb_*``
     - the whole edge
   * - north
     - ``prm_*``, ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - east of the SRAM block
   * - south
     - ``scan_*``, ``test_mode``
     - east of the SRAM block

Pins go on M4 and M6 on the side edges and on M5 and M7 on the top and
bottom edges.

Power grid
----------

The rails run on M1 and M2 along the rows. M9 straps (1.0 um, 13.86 um pitch
for each net) cover the core and reach the rails through via stacks held to
two cuts across, so that they take few M3 to M7 tracks. The pitch is under
the SRAM width less two straps, so a strap of each net crosses every SRAM.
Each SRAM has its own M8 straps (1.6 um, 12.288 um pitch), with stacks down
to its M4 supply pins and vias up to M9. The M8 strap edges fall midway
between the SRAM's M4 pins, which repeat every 0.384 um. M8 stays off the
rows, where straps parallel to the rails would only take tracks. Stacked cut
arrays use a 0.114 um pitch to keep within the V6 and V8 spacing rules.
Signals stay on M1 to M7, with M1 left to the cells' own pins.

Clocks
------

``clk`` and ``pclk`` are timed as ideal clocks up to placement. The port
budgets use the mean clock arrival (``at_mean_arrival``), which turns into a
reference pin once the tree exists, so every stage from the tree on reads
the constraints again after setting ``clock_tree_built``. Clocks and their
crossings are set in ``constraints/``: one file a mode on shared clock and
interface files. Stages from the tree on read the FF Liberty beside SS, and
hold is repaired at FF with a 10 ps margin.

The trees are built of SLVT buffers (BUFx4 to BUFx24), with a skew limit of
30 ps, the limit on the port registers' spread. ASAP7's width tables allow
no double-width wire on M5 to M7, so the clock nets above the leaves get a
non-default rule of double spacing alone. The library's own buffer choice
gave 14 levels and 500 ps of latency, and 5% OCV on that cost the port
paths about 75 ps (run route-1).

The tree builder clocks the SRAMs as its registers, which left the bank
address paths 50 ps short while the bank reads had 150 ps to spare.
``flow/sram_clocks.tcl`` sets each SRAM's clock after the setup repair
behind the tree, by half the gap between its worst output and input slack.
A later clock comes from delay buffers at the pin, and shifts under 30 ps
are left out, since one buffer adds 40 to 60 ps. An earlier clock comes
from hanging the pin one level up the tree. The banks get one to three
buffers (70 to 120 ps in run route-4), the window stores none. The script
runs again on the global routes, with the earlier move alone.

The router's setup repair leaves a tree alone once the flow has edited it,
so after each SRAM clock edit, and after the tree is evened on its routes,
the tree is taken as built (``adopt_clock_tree``). Setup is repaired once
behind the tree, at high effort. A second repair after the SRAM clock moves
was taken back in full in run route-4 and cost six minutes.

Routing
-------

Signals route on M2 to M7 and clocks on M5 to M7. Global route evens the
clock tree on its routes before repair: without it, the gated branches in
the band between the SRAM rows spread by 110 ps at FF and hold repair there
failed for want of room (run route-1). The repair on global routes runs at
high effort. On the same tree, that took the worst slack from -35.8 to
-15.2 ps and closed the stream-port paths from ``cdef_valid`` into the
window unit, which run route-3 had left 21 ps short (runs/route-4.rst). The ECO stage extracts the routed
design, repairs setup and hold, and reroutes what changed.

Ahead of that repair, flow/writeback_paths.tcl edits the routed layout of
run route-7, whose tree clocked the writeback slice early and whose repair
left ``wb_ready``'s paths 6.4 ps short of the port aim. It splits the slice's
select buffer ``rebuffer5790`` in two by location and makes the slice's six
leaf clock buffers one size weaker, which delays its registers by about
10 ps at SS (runs/route-7.rst). It names instances of that synthesis and
stops with an error where they differ, so a change of the RTL or of
synthesis needs it looked at again. ASAP7's
technology LEF states no antenna rules, so ``check_antennas`` runs at each
routing stage and finds nothing to repair. Fill cells of all three Vt
flavours follow the route, and the router's check runs once more on the
filled layout.

The design-rule repair of every stage lifts the case analysis on
``scan_en`` and ``test_mode`` for its run, because repair passes constant
nets by, and the clock gates' test enable inputs were left with 345 ps of
slew against a 320 ps limit.

GDS
---

``flow/gds.py`` streams the final DEF with KLayout, using the platform's
layer map and naming every LEF, and merges the cells' layouts as instances.
The SRAMs have no layout and stay as cells of their outline. The script
reads the written file back and fails unless every component, via and cell
master of the DEF is there. The top's pin shapes are also drawn on the
drawing datatype, which the DRC deck reads.

Scan
----

After the floorplan every ``DFFHQNx1`` becomes an ``SDFHx1`` in place, under
its own name. The synchronizers' first stages (``sync_first``) stay plain,
and the reset synchronizers' flops have an asynchronous reset and no scan
twin. After global placement the flops are stitched by place into eight
chains, seven on ``clk`` and one on ``pclk``. A domain's flops are cut into
strips from west to east, one a chain, and each chain runs north up the west
half of its strip and back down the east half, so that it starts and ends
near its south pins. ``scan_en`` gets a buffer tree from design-rule repair.

Register copies
---------------

No register may drive more than 32 sinks, counted through buffers and
inverters. ``flow/register_copies.tcl`` finds every register over the limit
by query, takes out the buffers and inverters behind it, and cuts its sinks
into groups by place, each on a copy of the register at the group's centre.
Sinks that need the inverted value get an inverter for each group. Groups
hold 27 sinks: one place is left for the scan chain and four for gates that
timing repair may copy. After repair the script runs again, keeping the
repair's buffers, and copies of a register already in a chain are spliced
into the chain just ahead of it. Clock gates are left to the clock tree.

The repairs behind the tree rebuild logic, and in run route-3 that took
five registers over the limit again. The script therefore runs once more
on the global routes, before their repair, and from there on no repair
rebuilds logic, swaps pins or copies gates (``keep_register_sinks``). A copy
of a copy is named after the synthesized register, so that the equivalence
check and sign-off pair it with its source.

Placement
---------

Global placement is timing driven at a density of 0.70. Spare groups (NAND2,
NOR2, AOI21, OAI21, INV, BUF and a flop, inputs tied low) stand on a 40 um
grid off the SRAMs. Timing repair runs with ``close_reachable``, because a
few paths miss by more than repair can mend and repair would otherwise stop
at them. Gate cloning is off, since it would take registers over the sink
limit again.

A trial that kept the classifiers and the bank address logic in a 50 um strip
along the east face of the SRAM block made timing worse (bank address from
-76 to -190 ps, TNS from -16.5 to -74.6 ns) and was dropped.

Placed timing
-------------

Placed timing of the runs up to place-1 (later runs are in ``runs/``) at SS,
with scan flops, clock gates, 5% derates, 10% on the
SRAMs and 20 ps setup uncertainty, ideal clocks and wires estimated from the
placement (func mode):

.. list-table::
   :header-rows: 1

   * - run
     - clk WNS (ps)
     - pclk WNS (ps)
     - TNS (ps)
   * - LVT and RVT, tree latency in synthesis
     - -281
     - -282
     - -864,623
   * - zero latency in synthesis
     - -264
     - -264
     - -535,473
   * - full adder cell barred
     - -268
     - -268
     - -344,776
   * - SLVT allowed
     - -238
     - -238
     - -62,479
   * - repair closes every reachable end
     - -130
     - -221
     - -13,667
   * - RTL of run place-1 (synthesis aim 751 ps)
     - -64
     - -229
     - -24,574

The rows before the last are of earlier versions of the RTL. Worst path of
each filter stage in run place-1:

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack (ps)
     - fill
   * - 1
     - -14.0
     - 102%
   * - 2
     - -61.5
     - 109%
   * - 3
     - 196.8
     - 71%
   * - 4
     - 49.2
     - 93%
   * - 5
     - -27.5
     - 104%
   * - 6
     - 10.3
     - 98%
   * - 7
     - 14.4
     - 98%

Stage 3 ends at the bank address pins, which miss by 64 ps. The most sinks
that a register drives is 29.

The remaining misses lie mostly in the RTL:

* ``apb_paddr`` to ``apb_prdata`` and ``apb_pslverr`` is combinational, and
  with 50% of ``pclk`` outside on each side no time is left for it.
* The stripe-boundary store addresses took about 20 levels of logic from
  ``u_window.u_steps`` and ``g_prime`` (-130 ps), now down to -3 ps.
* Synthesis aims at 751 ps, not 680, because some window paths are out of
  reach (``win_plane`` into the lanes' stage 1). The rest of the design is
  then built for that aim, and stage 2's Laplacian sums come out as a
  ripple of MAJ cells (15 levels, -61.5 ps).
* Stage 3 ends at the bank address pins after about 500 ps of classifier
  logic. Another 150 ps of wire follows, because the classifiers stand east
  of the window unit, far from the bank columns.
