Reedmace-LR integration
=======================

``reedmace_lr`` filters one tile column of 10-bit 4:2:0 video after CDEF. It
takes the CDEF and boundary-row streams at its west edge, sends the filtered
samples to writeback at its east edge, and takes parameter words, APB and
its clocks at its north edge. It is hardened flat in ASAP7 at 680 ps
(1.47 GHz) with sixteen ``fakeram_256x128`` SRAMs. The SoC places three
instances. Each must carry 2.0 Gsample/s for 8K at 120 frames per second,
and an instance filters up to 5.3 Gsample/s (doc/plan.rst).

This note covers the layout of run route-7 (runs/route-7.rst) and its whole
sign-off run with ``--record``, signoff-7 (runs/signoff-7.rst). It is built
from the RTL in which every stream port is taken into a register at its
pins (commits efe4663 and 285693c, runs/ports-1.rst) and in which
``BANK_CUT`` and ``BANK_ABORT`` survive a reset of either domain alone
(commits 7edc73b, 5aa3f71, cd22271 and 96d5643), with the writeback ECO of
commit 2639f4d in the flow. Sign-off ended in SIGNOFF PASS (29 passed, with
frozen, antenna, levels, faults and record not applicable), all six
read-back checks of the views passed, and ``make signoff`` ended with
status 0. The release run under the release bars has not been
made, so release 1.1 (the layout of run route-5, runs/release-1.1.rst)
remains the last release. Release 1.1 and release 1.0 (route-4,
runs/release-1.0.rst) are described in their runs. Against route-5 the
ports changed as the next section says, every pin moved, the die is
0.108 um wider and 2.16 um taller, and the port timing differs.

What changed at the ports
-------------------------

* ``cdef_`` and ``bnd_`` each enter a two-entry register slice
  (rtl/lr_port_slice.sv) held within 21.6 um of the west edge in the band.
  Valid, data and last go into registers, and ``cdef_ready`` and
  ``bnd_ready`` come from registers. The slice takes a transfer in every
  cycle its ready is high, so a stream keeps its full rate.
* The writeback outputs come from the writeback slice's registers, held
  within 21.6 um of the east edge in the band, and ``wb_ready`` goes into
  that slice's registers alone. The ``wb_`` pins now stand in the band, not
  along the whole east edge.
* The parameter port keeps its input register and FIFO along the north
  edge; ``prm_ready`` is decided one cycle ahead in its register.
* Every ready and ``wb_valid`` still falls as soon as ``rst_n`` falls: each
  keeps one AND with the main reset synchronizer's output.
* A CDEF transfer reaches its output one cycle later than in release 1.1:
  L + 4 = 11 cycles with ``wb_ready`` high (doc/interface.rst). The filter
  latency and the cycles a superblock are unchanged.
* The budgets of constraints/common.sdc are unchanged. Each interface's
  worst port path at SS has at least 73.6 ps of setup slack in run
  signoff-7 (``wb_ready``), against 6.0 ps (``cdef_valid``) on route-5
  (table in Port timing).

Every figure names its run. The tables of the outline, the pins, the port
timing and the supply pins are generated from the committed views in
views/ (the LEF abstract, the Liberty models at SS and FF and the SDC of
each mode, all of route-7) by ``make integration-tables``. ``make
views-check`` builds the same tables again from the views just built and
fails if they differ from the committed ones (``views-check-note``, below).

Outline
-------

.. include:: integration/outline.rst

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2.160 to 332.316 um by 2.160 to 209.520 um (330.156 x 207.360 um,
       68,461.1 um2)
   * - standard cells
     - 141,667 (23,259.4 um2), 66.8% of the core with the SRAMs
   * - SRAMs
     - two rows of eight, x 2.16 to 170.08 um, south row y 2.16 to 86.16 um,
       north row y 125.52 to 209.52 um
   * - band between the SRAM rows
     - y 86.16 to 125.52 um
   * - port slice regions
     - west x 2.16 to 23.76 um and east x 310.72 to 332.32 um, both in the
       band; the parameter port's along the north edge, x 172.08 to
       332.32 um, y 187.92 to 209.52 um

Figures of the layout of route-7, from its 6_final.def. The DEF lists
894,258 components. We counted as standard cells every component except
the 16 SRAMs, the 743,202 fillers (``FILLER*``) and the 9,373 taps and end
caps (both ``TAPCELL_ASAP7_75t_R``). Areas are the LEF sizes of the
masters. The floorplan sizes the core from the synthesized cells and flops.
Synthesis leaves 229 more registers than for route-5 (27,930 against
27,701, the port slices and the bank-flag synchronizers), so the core is
0.108 um wider and 2.16 um taller than route-5's, and the north SRAM row
and the top of the band 2.16 um higher. The core is two sites (0.108 um)
narrower than route-6's, because the floorplan counted 7.4 um2 less cell
area (17,742.7 um2 in its log). Sign-off's limits
lock the die area to 70,000 to 71,600 um2, so a later run keeps the outline
within about 1%.

Pins
----

Every pin touches the die edge. M4 and M5 pins are 0.024 um wide and
0.084 um deep, M6 and M7 pins 0.032 um wide and 0.069 um deep. Positions are
pin centres along the edge from the die's south-west corner, with the block
at R0. Each table lists its groups in the order of their first pin, and a
bus whose bits lie more than 5 um apart is split into groups. The bits of a
bus are not in index order, and buses interleave within their spans, so each
bit's place must be taken from the LEF abstract (views/reedmace_lr.lef).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - region
   * - west
     - ``cdef_*``, ``bnd_*``
     - the band, y 86.16 to 125.52 um
   * - east
     - ``wb_*``
     - the band, y 86.16 to 125.52 um
   * - north
     - ``prm_*``, ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - x 172.08 to 330.32 um, east of the SRAM block
   * - south
     - ``scan_*``, ``test_mode``
     - x 172.08 to 330.32 um

The regions come from flow/floorplan.tcl and flow/port_regions.tcl, which
also keep every pin 5 um from the corners. The bounds are those of the
layout of route-7 (its floorplan log). The views check of route-7 matched
every pin of the LEF abstract to that layout's DEF by name, edge, layer and
shape (runs/views-route-7/check_lef.txt).

West edge
~~~~~~~~~

.. include:: integration/pins_west.rst

In route-7 the pin placer put the 86 pins in the north 19.1 um of the
band, from y 106.384 um up to 0.036 um below the north SRAM row.

East edge
~~~~~~~~~

.. include:: integration/pins_east.rst

In route-7 the 50 pins span 38.1 um of the band, from its south edge at
y 86.160 um to 124.236 um. The 47 data and sideband pins lie within
y 86.160 to 88.716 um, and ``wb_ready`` (104.208 um), ``wb_valid``
(121.068 um) and ``wb_last`` (124.236 um) stand apart to the north.

North edge
~~~~~~~~~~

.. include:: integration/pins_north.rst

In route-7, 206 of the 215 pins lie within the 41.2 um from
x 172.140 to 213.324 um, ``clk`` (x 193.808 um) and ``pclk`` (176.528 um)
among them, and 149 of those (89 on M5, 60 on M7) within the first
10.7 um, up to x 182.800 um where ``apb_pwdata`` ends. ``prm_data[127:121]``
and ``apb_paddr[1:0]`` are not read by the block, and the pin placer put
both at the east end.

South edge
~~~~~~~~~~

.. include:: integration/pins_south.rst

``scan_in[7:4]`` are read by the block, although the pin placer left them
at the east end of the region in route-7, about 156 um east of
``scan_in[3:0]``.

Clocks and port budgets
-----------------------

``clk`` runs at 680 ps and ``pclk`` at 10 ns, asynchronous to each other.
Both have 20 ps of setup and 8 ps of hold uncertainty. Cell and net delays
are derated by 5% (0.95 early, 1.05 late, and 1.05 on checks), and the
SRAMs by 10% (constraints/common.sdc). Every path between the two clocks
ends in a synchronizer or a qualified register inside the block, so the top
needs no relation between them for timing. ``clk`` must run at least five
times as fast as ``pclk`` (500 MHz with ``pclk`` at 100 MHz), so that no take
meets the clear of the held data after ``presetn``. ``pclk`` may stop between
APB accesses while no commit or bank load is pending.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. From the clock tree on, the constraints
take as reference the register clock pin nearest that mean
(``at_mean_arrival``), leaving out the SRAMs and clock gates. The tree holds
the port registers within 30 ps of the mean. A budget below is the delay
outside the block, and the block keeps the rest of the period. The top must
therefore balance its own port registers to the block's clock latency. The
latency is as follows:

* At the clock-tree stage of route-7, ``clk`` reached the block's
  registers in 339.5 to 362.1 ps with 22.6 ps of skew, and ``pclk`` in
  128.2 to 132.5 ps with 4.3 ps of skew (its 4_cts.log).
* Sign-off's checks of run signoff-7 on route-7 gave a ``clk`` latency of
  325.9 ps at SS with 38.7 ps of skew, and the 361 port registers on
  ``clk`` within 10.8 ps of the mean arrival (11.8 ps at FF).
* In the port timing of the views check of route-7 (``cdef_valid`` in
  ``func``, netlist with SPEF, build/views/work of the route-7 build), the
  reference register of the ``clk`` budgets is clocked 348.2 ps late and
  299.0 ps early after the edge at the ``clk`` pin at SS, and 209.6 and
  181.8 ps at FF, with the 5% derate.
* The Liberty models give the clock tree of each clock pin without derate
  (table below).

The top must time the block with propagated clocks. The Liberty models hand
the block's own tree to the top's timer through their clock tree path
tables, and the timer applies those only to a propagated clock.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func, idle (ps)
     - shift (ps)
   * - ``cdef_valid``, ``cdef_data``, ``cdef_last``, ``bnd_valid``,
       ``bnd_data``, ``bnd_last``
     - in
     - ``clk``
     - 272
     - 272
   * - ``cdef_ready``, ``bnd_ready``
     - out
     - ``clk``
     - 272
     - 272
   * - ``wb_valid``, ``wb_data``, ``wb_mask``, ``wb_plane``, ``wb_eol``,
       ``wb_last``
     - out
     - ``clk``
     - 306
     - 306
   * - ``wb_ready``
     - in
     - ``clk``
     - 306
     - 306
   * - ``prm_valid``, ``prm_data``
     - in
     - ``clk``
     - 340
     - 340
   * - ``prm_ready``
     - out
     - ``clk``
     - 340
     - 340
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``pclk``
     - 5,000
     - 2,500
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 5,000
     - 2,500
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - ``clk``
     - 170
     - 1,250
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - ``pclk``
     - 2,500
     - 1,250
   * - ``rst_n``
     - in
     - none
     - 680 inside the block
     - 5,000 inside the block
   * - ``presetn``
     - in
     - none
     - 10,000 inside the block
     - 5,000 inside the block
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - held at 0
     - held at 1

Maximum delay outside the block from constraints/common.sdc and the mode
files (constraints/func.sdc, constraints/idle.sdc, constraints/shift.sdc),
to which the layout of route-7 was closed. The minimum is 0 ps on every port
in every mode. Shift runs both clocks at 5 ns and keeps the absolute budgets
of the streams, while the APB and scan budgets stay at 50% and 25% of the
period. The raw resets have no outside budget and no hold check, and the
block holds each path from the pin to one period of its own clock.

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` with a sharp
input edge and every output with 5 fF of load, and a top that drives or
loads the pins harder than that is outside what the block was closed for.
constraints/clocks.sdc sets that driving cell on every input, ``clk`` and
``pclk`` included, so the block's own clock figures assume a BUFx2 at each
clock pin. The top must drive ``clk`` and ``pclk`` from its own clock tree
and leave the block's ``set_driving_cell`` lines out of its constraints,
for the clock pins above all, so that its timer uses the slew that its tree
gives at the pin. The Liberty tables are indexed by that slew.

Port timing
-----------

The Liberty models give the block's timing at each port as the top's timer
sees it, from the clock pin and with the block's own clock tree inside. A
setup or hold figure is counted from the edge at the clock pin, so a large
hold and a negative setup at the stream ports reflect the latency of the
tree. The delay arcs and clock tree paths carry no derate. Each setup and
hold table holds the block's derated check divided by the check derate of
the ``func`` SDC (1.05 on setup, 1.0 on hold), so that a top which applies
that SDC's derates reads the block's own figure. No table carries clock
uncertainty, and only ``func`` is modelled.

.. include:: integration/timing_clocks.rst

.. include:: integration/timing_inputs.rst

.. include:: integration/timing_outputs.rst

``rst_n`` and ``presetn`` are timed as setup checks to their own clocks,
and the ready outputs and ``wb_valid`` also have an arc from ``rst_n``,
because they fall as soon as ``rst_n`` falls. ``scan_en`` and ``test_mode``
are held at 0 by case analysis in ``func``, so they have no arcs.

The views check of route-7 compared the models' figures of ``cdef_valid``
and ``wb_valid`` with the timer on the netlist and SPEF of route-7 and
passed, with all eight within 1.5 ps of the timer against the bound of
5 ps (runs/views-route-7/check_timing.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - timer SS
     - model SS
     - timer FF
     - model FF
   * - ``cdef_valid`` setup
     - -51.2
     - -49.7
     - -57.1
     - -56.0
   * - ``cdef_valid`` hold
     - 200.2
     - 199.3
     - 155.0
     - 154.4
   * - ``wb_valid`` clock-to-output, max
     - 601.8
     - 603.3
     - 361.0
     - 362.4
   * - ``wb_valid`` clock-to-output, min
     - 475.4
     - 476.3
     - 279.1
     - 280.3

Figures in ps from the edge at the ``clk`` pin, for a falling edge at the
port. The model's figure is its table as a top times it, with the ``func``
SDC's cell derates and, for setup and hold, its clock uncertainty. The
model asks 1.5 ps (SS) and 1.1 ps (FF) more setup at ``cdef_valid`` than
the timer, and gives ``wb_valid`` 1.5 ps more maximum delay, so a top sees
slightly less setup slack than the block's own timer. Before the check
derates were divided out of the setup tables (commit 2c061cf), the models
of route-6 asked less setup than the timer and failed the bound at SS. The
hold at ``cdef_valid`` is 0.9 ps (SS) and 0.5 ps (FF) short of the
timer's, and the minimum delay of ``wb_valid`` 0.9 ps and 1.2 ps long, so a
top reads up to 1.2 ps more hold slack at these ports than the block's own
timer.

Worst slack of the port paths of each interface in run signoff-7, from
sign-off's timing tables (``make port-slack``, which passed), against
release 1.1 (route-5, run release-1.1), ``func``; ``idle`` gave the same
figures:

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.1 setup SS
     - release 1.1 hold FF
     - signoff-7 setup SS
     - signoff-7 hold FF
   * - ``cdef_`` inputs
     - +6.0
     - +15.9
     - +74.8
     - +14.1
   * - ``cdef_`` outputs
     - +103.7
     - +84.1
     - +77.2
     - +102.4
   * - ``bnd_`` inputs
     - +14.2
     - +16.9
     - +74.9
     - +20.4
   * - ``bnd_`` outputs
     - +111.3
     - +66.6
     - +77.3
     - +85.5
   * - ``prm_`` inputs
     - +33.1
     - +20.4
     - +74.8
     - +17.4
   * - ``prm_`` outputs
     - +80.5
     - +80.9
     - +115.5
     - +75.3
   * - ``wb_`` inputs
     - +29.8
     - +32.4
     - +73.6
     - +6.7
   * - ``wb_`` outputs
     - +107.7
     - +58.2
     - +82.7
     - +67.3
   * - ``apb_`` inputs
     - +4,107.6
     - +11.4
     - +4,074.1
     - +19.8
   * - ``apb_`` outputs
     - +4,795.9
     - +55.1
     - +4,752.4
     - +59.2

Worst slack in ps. In run signoff-7 the worst setup paths of
``cdef_ready``, ``bnd_ready`` and ``wb_valid`` start at the main reset
synchronizer, whose output each ready and ``wb_valid`` keeps in one AND
gate, and that of ``prm_ready`` at its own register. The hold figures of the inputs at FF are what the
flow's hold repair left after keeping the 68 ps aim on setup. The least is
+6.7 ps at ``wb_ready``, into ``u_output.u_slice.word[45]``. The writeback
ECO clocks the slice registers later (runs/route-7.rst), and before it the
flow's timer put that path at 14.4 ps or more.

Resets
------

Both resets are active low, assert asynchronously and are released inside
the block on their own clock. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - low for at least
   * - ``rst_n``
     - 64 ``clk`` periods and 4 ``pclk`` periods
   * - ``presetn``
     - 4 ``pclk`` periods

Requirements of the RTL with registered ports (commits efe4663 and 285693c), as given in
doc/interface.rst (Clocks and resets).

``rst_n`` alone clears the main domain. The tile in flight, the parameter
FIFO, the committed configuration and the main-domain error bits are lost,
while the coefficient banks, the APB registers and ``STATUS.BANK_CUT`` keep
their contents.
``cdef_ready``, ``bnd_ready``, ``prm_ready`` and ``wb_valid`` fall as soon
as ``rst_n`` falls, without waiting for a ``clk`` edge, and stay low until
the main domain leaves reset and a new commit has been applied. A commit or
bank load still pending when the APB side sees the main reset is dropped
and sets ``COMMIT_ABORT`` or ``BANK_ABORT``. After ``BANK_ABORT`` the entry
holds either its old or its new contents, whole.

``presetn`` alone clears the APB registers, so ``RUN`` falls to 0. The main
domain finishes the tile in flight and then stops its datapath clock, and
keeps the committed configuration. A commit or bank load that the main
domain had not yet taken is dropped, and a dropped bank load sets
``STATUS.BANK_CUT``. The main-domain error bits and ``ERROR.BANK_ABORT`` are
kept. The APB side leaves reset five ``pclk`` edges after
``presetn`` rises and holds ``apb_pready`` low until then, so an access in
the first cycle is answered after up to six wait states.

Both resets together, with both pins low at once for at least four ``pclk``
periods, return every register, flag and error bit of both domains to its
reset value. A reset is alone while the other reset's pin is high, also
right after the other reset rose, and no reset alone clears ``BANK_CUT`` or
``BANK_ABORT``. In the four-state simulation of the routed
netlist of route-7 no control output was unknown in any sample after the
resets (run signoff-7, ``reset-four-state``).

Driver sequences
----------------

The register map is in doc/interface.rst. An access takes two ``pclk``
cycles. A commit or bank load is applied by the main domain only while no
tile is in flight, and while either is pending no new tile starts. The
repository gives no figure for the length of either handshake, so the
driver polls for its end.

Every instance reads ``ID`` as 0x4C520001, so the driver tells the three
apart by their APB select alone.

Configuration commit, after reset or between tiles:

.. list-table::
   :header-rows: 1

   * - step
     - access
     - note
   * - 1
     - read ``STATUS`` (0x008) until ``MAIN_RESET`` (bit 4) is 0
     - a commit or bank load requested before this ends with
       ``apb_pslverr``
   * - 2
     - write ``WIDTH`` (0x010), ``HEIGHT`` (0x014), ``QSET`` (0x018)
     - ``W`` a multiple of 8 from 16 to 2048, ``H`` even from 16 to 8190
   * - 3
     - write ``CTRL`` (0x004) with ``COMMIT`` (bit 8) set and ``RUN``
       (bit 0) at the value wanted
     - 0x100 at start-up, 0x101 to keep a running block running
   * - 4
     - read ``CTRL`` until bit 8 is 0
     - writes to ``WIDTH``, ``HEIGHT``, ``QSET`` and ``CTRL`` end with
       ``apb_pslverr`` until then
   * - 5
     - read ``ACTIVE_CFG`` (0x01C) and ``ERROR`` (0x00C)
     - ``ACTIVE_CFG`` shows the committed values, ``COMMIT_ABORT`` (bit 9)
       a dropped commit
   * - 6
     - write ``CTRL`` = 0x001
     - opens the datapath clock for the next tile

Out-of-range values commit but keep every ready low. A commit clears the
main-domain error bits and ``SB_DONE``.

Bank load, once for each entry:

.. list-table::
   :header-rows: 1

   * - step
     - access
     - note
   * - 1
     - write ``BANK_DATA0`` to ``BANK_DATA3`` (0x030 to 0x03C)
     - entry bits 31:0, 63:32, 95:64 and 116:96, coefficient k in bits
       9k+8:9k
   * - 2
     - write ``BANK_ADDR`` (0x020)
     - entry 64 x ``QSET`` + class in bits 7:0, bank mask in bits 19:16
       (0xF writes all four banks in the same cycle)
   * - 3
     - write ``BANK_CTRL`` (0x024) = 1
     - requests the load
   * - 4
     - read ``BANK_CTRL`` until bit 0 is 0
     - writes to ``BANK_ADDR``, ``BANK_CTRL`` and ``BANK_DATA*`` end with
       ``apb_pslverr`` until then

Both sequences follow the register map of doc/interface.rst. The RTL
changes of commits 154b362, efe4663 and 285693c left the register map as it
was.

The banks are SRAMs with no reset, so every entry that a pixel-classified
unit can read must be loaded before the first tile that uses it. A bank
load opens the root clock gate by itself and needs no ``RUN``. After a
reset of either domain alone the driver checks ``ERROR.BANK_ABORT`` (bit 8,
write 1 to clear) and ``STATUS.BANK_CUT`` (bit 5) and loads the entry again
if either is set. Both bits stay set through any later reset of one domain
alone, until the entry is loaded (``BANK_CUT``) or the bit is written 1
(``BANK_ABORT``). After both resets together both bits read 0, and the
driver loads every entry as at start-up.

Latency and sideband
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - filter latency
     - 7 cycles, window register to lane output register, in
       every mode (limit 15)
     - RTL and routed netlist, run signoff-7 (``netlist-latency``)
   * - CDEF transfer to writeback transfer
     - 11 cycles with ``wb_ready`` high (10 in release 1.1), when the
       window unit takes the transfer from the port slice at the next edge
     - doc/interface.rst
   * - cycles a superblock, 4 x 2 tile
     - 1,621 mean, 1,763 at the corner superblock (budget
       1,689 mean)
     - bench, run signoff-7

The sideband (``wb_mask[3:0]``, ``wb_plane[1:0]``, ``wb_eol``, ``wb_last``)
travels with the samples through a delay line and is valid with
``wb_valid``. Data and sideband stay stable from ``wb_valid`` rising to the
transfer, and a sample whose mask bit is clear carries no defined value.
``wb_ready`` low stops the output and then the window unit, and nothing is
lost. No ready depends combinationally on the valid of its stream.

Power
-----

The supply pins of the LEF abstract are the M9 straps of ``VDD`` and
``VSS`` and their M8 shapes, which are the SRAM straps and the landing pads
of the via stacks. The core straps stop 2.12 to 2.15 um inside the north
and south edges, so a top strap that joins one must run over the outline.

.. include:: integration/power.rst

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - in the DEF
   * - M1, M2
     - rails along the rows
     - 0.018
     - rows of 0.27
     - along every row, 1,640 row pieces for ``VDD`` and 1,641 for ``VSS``
       on each layer
   * - M8
     - straps of each SRAM, down to its M4 pins and up to M9
     - 1.6
     - 12.288 for each net
     - 7 a net over each SRAM, 112 a net in all
   * - M9
     - core straps and supply pins
     - 1.0
     - 13.86 for each net
     - ``VDD`` 24, ``VSS`` 24 and 3 more ``VSS`` straps over the SRAM
       channels, each in two pieces

Widths and pitches from flow/settings.tcl, counts from the DEF of the layout
of route-7.
The three extra ``VSS`` straps stand over the pin channels of the second,
third and fourth SRAM pairs from the west (x 64.516, 107.156 and
147.556 um), and each is broken across the band. flow/floorplan.tcl asks
for no such straps. The power grid generator added them, because no
``VSS`` core strap lands on the rows of those channels. The core strap at
x 61.065 um only touches the west end of the rows in the channel at
x 61.56 to 68.58 um, and the floorplan log of route-7 shows its vias there
removed and those rails cut off from ``VSS`` before the grid was built
again, as in route-4, route-5, ports-flow-2c and route-6. Each extra strap
reaches the rails of its channel through its own stacks. The M9 straps
reach the rails through stacks of at most two cuts across at a 0.114 um
cut pitch.

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - used by the block
     - left for the levels above
   * - ``VDD``
     - 3% (21 mV at 0.70 V)
     - 1.21% (8.5 mV), estimate
     - 1.79% (12.5 mV)
   * - ``VSS``
     - 3% (21 mV at 0.70 V)
     - 1.18% (8.3 mV), estimate
     - 1.82% (12.7 mV)

Static drop from the M9 straps down at the workload's power, run signoff-7.
The last column is the limit less the block's figure. The top's grid down
to the block's M9 pins must stay within it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at TT, workload
     - 93.77 mW, 59.5 mW of it in the SRAMs' typical-only model (estimate)
       and 6.9 mW in the clock
     - signoff-7
   * - idle against full load, standard cells with the clock tree
     - 1.370 mW against 76.682 mW (1.79%), TT, extracted wires
     - signoff-7, ``idle-power``

Layers and halo
---------------

The block owns every layer over its outline. Signals route on M2 to M7 and
clocks on M5 to M7, with M1 left to the cells' own pins. The supply takes
M1 and M2 for the rails, M8 for the SRAM straps and for the landing pads of
every M2 to M9 stack over the core, and M9 for the core straps. Sign-off's
limits set M7 as the top signal layer and M9 as the top supply layer.

No top-level signal may cross the block, so the nets of the three instances
and their neighbours route around the outlines. The top's supply may run
over the block on M9 only along the block's own straps of the same net.
The LEF abstract obstructs M1 to M7 over the whole outline, the pin shapes
included, so each pin is reached from outside the edge on its own layer. M8
and M9 carry no obstruction in the abstract, only the supply pin shapes, so
the abstract leaves the gaps between them open. The top must keep its
signals off M8 and M9 over the outline by a rule of its own, and must check
its supply there against the block's pin shapes.

Nothing sets a halo outside the outline. The floorplan keeps its 2.16 um
core margin inside the die, free of rows and cells, and sign-off's routing
check only requires every wire and pin to lie inside the die.

**Recommendation.** Keep the top's cells 5 um from the outline on every
side, with the top's rows cut and tapped at the halo as the block does at
its SRAMs. The densest north pins of route-7, 149 in the 10.7 um from
x 172.140 um, need about 4.3 um beyond the edge to turn and spread sideways
(89 M5 wires at the M4 pitch of 0.048 um, 60 M7 wires at the M6 pitch of
0.064 um), and 5 um matches the pin placer's corner keep-out. The top's
global route around that group shows whether this is enough.

Test
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - flops a chain
     - inverting
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 4,182 to 4,186
     - chains 0 and 3
   * - 7
     - ``pclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 310
     - no

Layout of route-7, traced through the routed netlist from each ``scan_in``
to its ``scan_out`` by the project's scripts of run signoff-7
(``scan-shift``). All 29,600 scan flops are on a chain. An inverting chain
delivers at ``scan_out`` the complement of what entered at ``scan_in``,
counting the flops' ``QN`` outputs and the inverters between them. The same
run shifted all eight chains through 8,372 cycles at 5 ns with no bit lost.
The chains are stitched by location, so their lengths and inverting chains
change with every layout.

Shift holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
5 ns. ``test_mode`` bypasses the reset synchronizers and opens the test
enable of every clock gate, so the tester drives ``rst_n`` and ``presetn``
as data. Under ``test_mode`` the APB side answers from the fourth ``pclk``
edge after ``presetn`` rises. The first stages of the synchronizers and the
flops of the reset synchronizers are in no chain. ``scan_en`` reaches the
flops through a buffer tree. In functional use ``scan_en`` and
``test_mode`` are held at 0, and the Liberty models have no arcs on them.

No mode times capture (``test_mode`` at 1, ``scan_en`` at 0) or
``scan_en`` as a switching signal, so the SoC's test constraints must
cover both.

Estimates
---------

The SRAM has a typical view alone, and these figures rest on it:

* every timing figure with an SRAM on its path, at SS, FF and TT, uses the
  typical SRAM numbers with a derate of 0.90 early and 1.10 late on cell
  delay and 1.10 on checks (constraints/common.sdc), and so does the
  Liberty of the block at SS and FF;
* the worst setup path at SS of run signoff-7 is a stripe-store read into
  an entry of the luma row store
  (``u_window.u_luma_rows.g_slot[6].g_group[7].entry[1]``), and those at TT
  and FF are reads of the same SRAM into the same store, so the setup WNS is
  an estimate;
* the SRAMs' power is taken as 1.5 mW each, so the block's power and the
  static drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - TT
   * - setup WNS, func and idle (ps)
     - +6.6, estimate
     - +137.2, estimate
     - +95.1, estimate
   * - hold WNS, func and idle (ps)
     - +27.3
     - +6.7
     - +15.4
   * - setup WNS, shift at 5 ns (ps)
     - +1,574.1
     - +2,051.3
     - +1,882.0

Run signoff-7, sign-off's slack check on extracted parasitics of the layout
of route-7. Hold in shift equals hold in func. The worst hold
path at FF and TT runs from ``wb_ready`` into the writeback slice register
``u_output.u_slice.word[45]``. Every interface's worst port path has at
least 73.6 ps of setup at SS (Port timing), where route-5's worst path of
all, +6.0 ps, started at ``cdef_valid``.

Hand-off views
--------------

``make views`` builds the hand-off views of the routed layout into
build/views. The LEF abstract, the Liberty models and the SDC of the layout
of route-7 are also committed in views/, and the generated tables of this
note are made from them.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - size
     - corners, modes
     - note
   * - GDS
     - ``reedmace_lr.gds``
     - 268.1 MB
     -
     - the merged layout, copied unchanged, with the SRAMs as cells of
       their outline and no layout
   * - netlist
     - ``reedmace_lr.v``
     - 60.3 MB
     -
     - the router's final netlist, with the filler and tap cells
   * - LEF abstract
     - ``reedmace_lr.lef``, committed
     - 0.9 MB
     -
     - 369 signal pins, obstructions on M1 to M7 over the whole outline,
       supply pins on M8 and M9
   * - SPEF
     - ``reedmace_lr.SS.spef``, ``reedmace_lr.FF.spef``
     - 207.2 MB each
     - SS and FF
     - for flat timing of the instances, both with the same wires
   * - Liberty
     - ``reedmace_lr.SS.lib``, ``reedmace_lr.FF.lib``, committed
     - 1.0 MB each
     - SS and FF, ``func``
     - SRAM paths from the typical view with their 10% derate, setup and
       hold tables divided by the check derates, and no clock uncertainty
   * - SDC
     - ``reedmace_lr.func.sdc``, ``reedmace_lr.idle.sdc``,
       ``reedmace_lr.shift.sdc``, committed
     - 0.2 MB each
     - ``func``, ``idle``, ``shift``
     - the block's own constraints, written flat

Layout of route-7. Sizes as listed in the views' header excerpt
(runs/views-route-7/views.txt).

``make views`` copies the GDS and the netlist from the run, extracts the
SPEF of each corner in a session with only that corner loaded, and writes
the LEF abstract with the supply straps as pins. It reads each mode's SDC
from constraints/ on the routed layout, as the flow reads it, and writes it
back flat. It writes the Liberty model of each corner from the routed design
with that corner's SPEF and the ``func`` SDC less its driving cells, and
lists the header and size of every view. ``make views-check`` reads each
view back:

* the GDS holds one top cell within the die;
* the LEF pins match the DEF by name, edge, layer and shape;
* every netlist port has arcs or checks in both models, or is named as
  unconnected or held by case analysis;
* each written SDC, read by the timer with the netlist at SS (and at FF for
  ``func``) and by the layout tool with both corners, gives the worst
  slacks and every port's slack of its source within 0.01 ps;
* the models' setup, hold and clock-to-output figures of ``cdef_valid`` and
  ``wb_valid`` agree with the timer on the netlist, SPEF and ``func`` SDC
  within 5 ps;
* the tables of this note, generated again from the views just built, equal
  the committed ones in doc/integration/ (``views-check-note``). Numbers in
  the port timing tables may differ by 1% or 0.5 ps, since the Liberty
  figures vary by that much between builds, and everything else must match
  exactly.

``make views-check`` passed all six on the build of the layout of route-7
(runs/views-route-7/), the timing check with every figure within 1.5 ps
(Port timing). The models are written with every gate input timed by
itself, as the cell tables give it (runs/views-2.rst).

``make integration-tables`` writes the note's tables from views/, and each
generated file says so in its first lines. After new views are committed,
the tables are generated again and committed with them. ``make
views-recheck-note`` runs the same comparison on whatever build/views
holds, without rebuilding any view, and fails if a view is missing.

The top must note the following when it uses the views:

* The Liberty models' delay arcs carry no OCV derate, and no table carries
  clock uncertainty. The top must apply its own, which for the block were a
  5% derate (0.95 early, 1.05 late, 1.05 on checks) and 20 ps of setup and
  8 ps of hold uncertainty.
* The setup and hold tables hold the block's derated checks, divided by the
  block's check derates (1.05 on setup, 1.0 on hold). A top with another
  check derate reads them scaled by the ratio of its derate to the
  block's. The pulse widths and minimum periods carry the block's derates,
  which no top applies again.
* The models' clock tree paths count only with propagated clocks, so the
  top must time with propagated clocks.
* In the SDC views every ``set_driving_cell`` names the cell without its
  library (``-lib_cell BUFx2_ASAP7_75t_R``), because the writer named the SS
  library, which an FF session does not have. With several corners loaded
  the timer may take the cell from another corner's library, so the top
  must load one corner a session or name the library itself.
* The SS and FF SPEF hold the same wires, because the kit has one set of
  extraction rules, for one process corner. Only the cell libraries differ
  between the corners.
* The netlist view includes the 743,202 filler and 9,373 tap and end-cap
  cells, which have no signal pins. The top's tools must find those
  masters in the standard-cell libraries.

Shift is timed from the shift SDC on the netlist and SPEF, not from the
Liberty, which covers ``func`` alone. ``idle`` times the root gate as open,
so its paths are those of ``func``.

Checks left to integration
--------------------------

* the routed clock latency and the pin places against the views of the
  layout that is integrated, if they are not the committed views of
  route-7;
* drivers and loads at the pins against ``BUFx2_ASAP7_75t_R`` and 5 fF,
  with the block's ``set_driving_cell`` lines left out of the top's
  constraints;
* the top's own derates, clock uncertainty and propagated clocks on the
  Liberty models;
* no top signal on M8 or M9 over the outline, which the abstract does not
  obstruct;
* the top's drop down to the M9 pins, within the share left above;
* capture and ``scan_en`` timing in the SoC's test constraints;
* DRC over each instance, because run signoff-7 ran the deck on 150 of 748
  windows and left 18 rules that stock blocks also break unjudged (77,735
  markers);
* LVS and DRC of the SRAMs, which are black boxes here;
* the SRAM figures above, once a view at SS and FF exists.
