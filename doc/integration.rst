Reedmace-LR integration
=======================

``reedmace_lr`` filters one tile column of 10-bit 4:2:0 video after CDEF. It
takes the CDEF and boundary-row streams at its west edge, sends the filtered
samples to writeback at its east edge, and takes parameter words, APB and
its clocks at its north edge. It is hardened flat in ASAP7 at 680 ps
(1.47 GHz) with sixteen ``fakeram_256x128`` SRAMs. The SoC places three
instances. Each must carry 2.0 Gsample/s for 8K at 120 frames per second,
and an instance filters up to 5.3 Gsample/s (doc/plan.rst).

The figures below come from the routed layout of run route-4
(runs/route-4.rst), Release 1.0, from the hand-off views built from it and
from the whole sign-off run signoff-2 on it (runs/signoff-2.rst), and each
table names its run. Run signoff-2 ended in SIGNOFF OPEN, with sign-off's
RTL comparison open. The RTL change of commit 154b362 gave a new layout,
route-5, which run signoff-4 signed off (SIGNOFF PASS). Its pins moved
within their edge regions, its die is 2.16 um lower (334.368 x 209.520 um)
and its port timing differs (runs/views-route-5/check_timing.txt). This
note has not been redone for route-5 yet.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 334.476 x 211.680 um (70,801.9 um2), origin at (0, 0)
   * - core
     - 2.160 to 332.316 um by 2.160 to 209.520 um (330.156 x 207.360 um,
       68,461.1 um2)
   * - standard cells
     - 143,513 (23,492.4 um2), 67.1% of the core with the SRAMs
   * - SRAMs
     - two rows of eight, x 2.16 to 170.08 um, south row y 2.16 to 86.16 um,
       north row y 125.52 to 209.52 um
   * - band between the SRAM rows
     - y 86.16 to 125.52 um

Figures of run route-4 (6_final.def). The DEF lists 888,018 components. We
counted as standard cells every component except the 16 SRAMs, the 735,116
fillers (``FILLER*``) and the 9,373 taps and end caps (both
``TAPCELL_ASAP7_75t_R``). Areas are the LEF sizes of the masters. Sign-off's
limits lock the die area to 70,000 to 71,600 um2, so a later run keeps the
outline within about 1%. The pin placer sets the pins inside fixed regions
of each edge (below), and a later run may move them within those regions.

Pins
----

Every pin touches the die edge. M4 and M5 pins are 0.024 um wide and
0.084 um deep, M6 and M7 pins 0.032 um wide and 0.069 um deep. Positions are
pin centres along the edge from the die's south-west corner, with the block
at R0. Each table lists its groups in the order of their first pin, and a
bus whose bits lie more than 5 um apart is split into groups. The bits of a
bus are not in index order, and buses interleave within their spans, so each
bit's place must be taken from the LEF abstract.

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
     - the whole edge
   * - north
     - ``prm_*``, ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - x 172.08 to 330.316 um, east of the SRAM block
   * - south
     - ``scan_*``, ``test_mode``
     - x 172.08 to 330.316 um

The regions come from flow/floorplan.tcl, which also keeps every pin 5 um
from the corners. The bounds are those of run route-4.

The tables below were written by a short script from the PINS section of
run route-4's DEF, and the views' LEF check matched all 371 pins of that
DEF by name, edge, layer and shape.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - layers
     - y (um)
   * - ``bnd_data[39:0]``
     - in
     - M4 21, M6 19
     - 90.444 to 110.224
   * - ``cdef_data[39:0]``
     - in
     - M4 25, M6 15
     - 103.788 to 114.540
   * - ``cdef_last``
     - in
     - M4
     - 104.460
   * - ``bnd_last``
     - in
     - M6
     - 104.848
   * - ``bnd_valid``
     - in
     - M4
     - 105.708
   * - ``bnd_ready``
     - out
     - M6
     - 109.968
   * - ``cdef_ready``
     - out
     - M4
     - 112.044
   * - ``cdef_valid``
     - in
     - M4
     - 112.524

Run route-4, 86 pins (50 on M4, 36 on M6). They take 24.1 um in the middle
of the band. 26 of the ``bnd_data`` bits lie alone from 90.444 to
103.404 um, and the other 60 pins interleave from 103.788 to 114.540 um.

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - layers
     - y (um)
   * - ``wb_data[39:0]``
     - out
     - M4 19, M6 21
     - 35.600 to 51.984
   * - ``wb_eol``
     - out
     - M4
     - 54.060
   * - ``wb_mask[3:0]``
     - out
     - M4 4
     - 55.116 to 56.556
   * - ``wb_plane[1:0]``
     - out
     - M4 1, M6 1
     - 56.080 to 57.228
   * - ``wb_last``
     - out
     - M4
     - 74.796
   * - ``wb_ready``
     - in
     - M6
     - 108.944
   * - ``wb_valid``
     - out
     - M4
     - 108.972

Run route-4, 50 pins (27 on M4, 23 on M6). ``wb_valid`` and ``wb_ready``
stand about 52 um north of the data and sideband pins, and ``wb_last``
18 um north of them. The receiving logic at the top must reach all of them
within the writeback budget.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - layers
     - x (um)
   * - ``apb_prdata[31:0]``
     - out
     - M5 23, M7 9
     - 172.140 to 182.124
   * - ``apb_pwdata[31:0]``
     - in
     - M5 18, M7 14
     - 172.332 to 174.608
   * - ``apb_paddr[11:2]``
     - in
     - M5 6, M7 4
     - 174.096 to 175.308
   * - ``prm_data``, 75 bits of [120:0]
     - in
     - M5 41, M7 34
     - 174.252 to 187.212
   * - ``prm_valid``
     - in
     - M5
     - 175.692
   * - ``prm_ready``
     - out
     - M7
     - 176.016
   * - ``apb_pwrite``
     - in
     - M7
     - 176.912
   * - ``pclk``
     - in
     - M7
     - 178.448
   * - ``apb_pslverr``
     - out
     - M7
     - 178.576
   * - ``presetn``
     - in
     - M5
     - 178.860
   * - ``rst_n``
     - in
     - M7
     - 178.960
   * - ``apb_psel``
     - in
     - M5
     - 179.724
   * - ``apb_penable``
     - in
     - M5
     - 179.916
   * - ``apb_pready``
     - out
     - M7
     - 180.880
   * - ``prm_data[22]``
     - in
     - M7
     - 196.496
   * - ``prm_data``, 19 bits of [52:2]
     - in
     - M5 15, M7 4
     - 204.048 to 232.812
   * - ``clk``
     - in
     - M5
     - 244.716
   * - ``prm_data``, 26 bits of [114:38]
     - in
     - M5 16, M7 10
     - 276.012 to 287.504
   * - ``prm_data[127:121]``
     - in
     - M5 4, M7 3
     - 327.372 to 329.196
   * - ``apb_paddr[1:0]``
     - in
     - M5 1, M7 1
     - 329.232 to 329.292

Run route-4, 215 pins (129 on M5, 86 on M7). 159 of them (92 on M5, 67 on
M7) lie within the 15.1 um from x 172.140 to 187.212 um, ``pclk`` among
them. ``clk`` stands alone at x 244.716 um, 57 um east of that group, and
the top's clock route must reach it there. ``prm_data[127:121]`` and
``apb_paddr[1:0]`` are not read by the block, which is why the pin placer
left them at the east end.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - layers
     - x (um)
   * - ``scan_out[7:0]``
     - out
     - M5 5, M7 3
     - 172.140 to 172.524
   * - ``scan_in[3:0]``
     - in
     - M5 2, M7 2
     - 172.560 to 172.716
   * - ``scan_en``
     - in
     - M5
     - 178.668
   * - ``test_mode``
     - in
     - M7
     - 178.704
   * - ``scan_in[7:4]``
     - in
     - M5 2, M7 2
     - 329.104 to 329.292

Run route-4, 18 pins (10 on M5, 8 on M7). ``scan_in[7:4]`` are read by the
block, although the pin placer left them at the east end of the region.

Clocks and port budgets
-----------------------

``clk`` runs at 680 ps and ``pclk`` at 10 ns, asynchronous to each other.
Both have 20 ps of setup and 8 ps of hold uncertainty. Cell and net delays
are derated by 5% (0.95 early, 1.05 late, and 1.05 on checks), and the
SRAMs by 10% (constraints/common.sdc). Every path between the two clocks
ends in a synchronizer or a qualified register inside the block, so the top
needs no relation between them.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. From the clock tree on, the constraints
take as reference the register clock pin nearest that mean
(``at_mean_arrival``), leaving out the SRAMs and clock gates. The tree holds
the port registers within 30 ps of the mean. A budget below is the delay
outside the block, and the block keeps the rest of the period. The top must
therefore balance its own port registers to the block's clock latency. At
the clock-tree stage of run route-4, ``clk`` reached the block's registers
in 385.5 to 409.3 ps with 23.8 ps of skew, and ``pclk`` in 99.4 to 100.7 ps
with 1.3 ps of skew. The routed latency of route-4 comes from its hand-off
views:

* The SS Liberty model gives the clock tree path from the ``clk`` pin as
  304.4 ps (``min_clock_tree_path``) to 459.9 ps (``max_clock_tree_path``)
  for a rising edge at zero input slew, and the FF model 186.1 to 273.5 ps.
  For ``pclk`` the same tables give 75.8 to 83.4 ps at SS and 49.1 to
  55.4 ps at FF. These figures carry no derate.
* In the port timing of ``make views-check`` (``cdef_valid`` in ``func``,
  netlist with SPEF), the reference register of the ``clk`` budgets is
  clocked 388.4 ps late and 332.8 ps early after the edge at the ``clk``
  pin at SS, and 234.4 and 203.2 ps at FF, with the 5% derate.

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
to which run route-4 was closed. The minimum is 0 ps on every port in every
mode. Shift runs both clocks at 5 ns and keeps the absolute budgets of the
streams, while the APB and scan budgets stay at 50% and 25% of the period.
The raw resets have no outside budget and no hold check, and the block
holds each path from the pin to one period of its own clock.

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` with a sharp
input edge and every output with 5 fF of load, and a top that drives or
loads the pins harder than that is outside what the block was closed for.
constraints/clocks.sdc sets that driving cell on every input, ``clk`` and
``pclk`` included, so the block's own clock figures assume a BUFx2 at each
clock pin. The top must drive ``clk`` and ``pclk`` from its own clock tree
and leave the block's ``set_driving_cell`` lines out of its constraints,
for the clock pins above all, so that its timer uses the slew that its tree
gives at the pin. The Liberty tables are indexed by that slew.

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

Requirements of the RTL of run route-4, as given in doc/interface.rst
(Clocks and resets).

``rst_n`` alone clears the main domain. The tile in flight, the parameter
FIFO, the committed configuration and the main-domain error bits are lost,
while the coefficient banks and the APB registers keep their contents.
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
``STATUS.BANK_CUT``. The APB side leaves reset five ``pclk`` edges after
``presetn`` rises and holds ``apb_pready`` low until then, so an access in
the first cycle is answered after up to six wait states.

Both resets together return every register, flag and error bit of both
domains to its reset value. In the four-state simulation of the routed
netlist no control output was unknown in any sample after the resets
(run signoff-2, ``reset-four-state``).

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

Both sequences follow the register map of doc/interface.rst for the RTL of
run route-4.

The banks are SRAMs with no reset, so every entry that a pixel-classified
unit can read must be loaded before the first tile that uses it. A bank
load opens the root clock gate by itself and needs no ``RUN``. After a
reset the driver checks ``ERROR.BANK_ABORT`` (bit 8, write 1 to clear) and
``STATUS.BANK_CUT`` (bit 5) and loads the entry again if either is set.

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
     - RTL and routed netlist, run signoff-2 (``netlist-latency``)
   * - CDEF transfer to writeback transfer
     - 10 cycles with ``wb_ready`` high
     - doc/interface.rst
   * - cycles a superblock, 4 x 2 tile
     - 1,621 mean, 1,763 at the corner superblock (budget
       1,689 mean)
     - bench, run signoff-2

The sideband (``wb_mask[3:0]``, ``wb_plane[1:0]``, ``wb_eol``, ``wb_last``)
travels with the samples through a delay line and is valid with
``wb_valid``. Data and sideband stay stable from ``wb_valid`` rising to the
transfer, and a sample whose mask bit is clear carries no defined value.
``wb_ready`` low stops the output and then the window unit, and nothing is
lost. No ready depends combinationally on the valid of its stream.

Power
-----

In the DEF the supply pins are the M9 straps of ``VDD`` and ``VSS``. The
LEF abstract adds to them the M8 shapes of each net (the SRAM straps and the
pads of the via stacks), 6,816 shapes for ``VDD`` and 6,846 for ``VSS``. The
core straps stop 2.12 to 2.15 um inside the north and south edges, so a top
strap that joins one must run over the outline.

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
     - ``VDD`` 24 at x 12.555 to 331.335, ``VSS`` 24 at x 5.625 to 324.405,
       and 3 more ``VSS`` over the SRAM channels

Widths and pitches from flow/settings.tcl, counts and places from run
route-4's DEF. The three extra ``VSS`` straps stand at x 64.516, 107.156
and 147.556 um, over the pin channels of the second, third and fourth SRAM
pairs from the west, and each is broken across the band (y 2.12 to
86.44 or 86.98 um, and 124.70 or 125.24 to 209.56 um). flow/floorplan.tcl
asks for no such straps. The power grid generator added them, because no
``VSS`` core strap lands on the rows of those channels. The core strap at
x 61.065 um only touches the west end of the rows in the channel at
x 61.5 to 68.6 um, and the floorplan log of run route-4 shows its vias there
removed and those rails cut off from ``VSS`` before the grid was built
again. Each extra strap reaches the rails of its channel through its own
stacks. The M9 straps reach the rails through stacks of at most two cuts
across at a 0.114 um cut pitch.

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - used by the block
     - left for the levels above
   * - ``VDD``
     - 3% (21 mV at 0.70 V)
     - 1.22% (8.57 mV), estimate
     - 1.78% (12.43 mV)
   * - ``VSS``
     - 3% (21 mV at 0.70 V)
     - 1.35% (9.45 mV), estimate
     - 1.65% (11.55 mV)

Static drop from the M9 straps down at the workload's power, run signoff-2.
The last column is the limit less the block's figure. The top's grid down
to the block's M9 pins must stay within it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at TT, workload
     - 94.09 mW, with the SRAMs at 1.5 mW each (estimate)
     - signoff-2
   * - idle against full load, standard cells with the clock tree
     - 1.460 mW against 77.277 mW (1.89%), TT,
       extracted wires
     - signoff-2, ``idle-power``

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
its SRAMs. The 159 north pins in 15.1 um (run route-4) need about 4.4 um
beyond the edge to turn and spread sideways (92 M5 wires at the M4 pitch of
0.048 um, 67 M7 wires at the M6 pitch of 0.064 um), and 5 um matches the
pin placer's corner keep-out. The top's global route around that group
shows whether this is enough.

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
     - 4,155 to 4,168
     - chains 1, 2, 4, 5 and 6
   * - 7
     - ``pclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 308
     - no

Run route-4, traced through the routed netlist from each ``scan_in`` to its
``scan_out``. All 29,439 scan flops are on a chain. An inverting chain
delivers at ``scan_out`` the complement of what entered at ``scan_in``,
counting the flops' ``QN`` outputs and the inverters between them. Run
signoff-2 (``scan-shift``) shifted all eight chains through 8,336 cycles
at 5 ns with no bit lost.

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
* the worst setup path at SS of run route-4 is a stripe-store SRAM read
  into a margin register of the window unit, so its WNS is an estimate;
* the SRAMs' power is taken as 1.5 mW each, so the block's power and the
  static drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - TT
   * - setup WNS, func and idle (ps)
     - +3.1, estimate
     - +146.0
     - +98.6
   * - hold WNS, func and idle (ps)
     - +1.8
     - +8.6
     - +8.4
   * - setup WNS, shift at 5 ns (ps)
     - +1,582.7
     - +2,052.0
     - +1,886.4

Run route-4, sign-off's slack check on extracted parasitics. Hold in shift
equals hold in func. At FF and TT the worst setup path runs from
``cdef_valid`` into the step queue of the window unit. The worst hold at SS
and TT is the port path from ``prm_data[85]`` into the parameter input
register. The minimum outside delay of 0 ps applies to every port, and
``prm_data`` has the least hold to spare against it.

Hand-off views
--------------

``make views`` builds the hand-off views of run route-4 into build/views:

.. list-table::
   :header-rows: 1

   * - view
     - files
     - size
     - corners, modes
     - note
   * - GDS
     - ``reedmace_lr.gds``
     - 275.8 MB
     -
     - the merged layout, copied unchanged, with the SRAMs as cells of
       their outline and no layout
   * - netlist
     - ``reedmace_lr.v``
     - 60.1 MB
     -
     - the router's final netlist, with the filler and tap cells
   * - LEF abstract
     - ``reedmace_lr.lef``
     - 0.9 MB
     -
     - 369 signal pins, obstructions on M1 to M7 over the whole outline,
       supply pins on M8 and M9
   * - SPEF
     - ``reedmace_lr.SS.spef``, ``reedmace_lr.FF.spef``
     - 220.0 MB each
     - SS and FF
     - for flat timing of the instances, both with the same wires
   * - Liberty
     - ``reedmace_lr.SS.lib``, ``reedmace_lr.FF.lib``
     - 1.0 MB each
     - SS and FF, ``func``
     - SRAM paths from the typical view with their 10% derate, and no
       other derate or clock uncertainty
   * - SDC
     - ``reedmace_lr.func.sdc``, ``reedmace_lr.idle.sdc``,
       ``reedmace_lr.shift.sdc``
     - 0.2 MB each
     - ``func``, ``idle``, ``shift``
     - the block's own constraints, written flat

Run route-4. Sizes as listed in the views' header excerpt.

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
  within 5 ps.

On route-4 all five checks passed (run views-2). The eight port figures of
the models agree with the timer within 2.1 ps. The models are written with
every gate input timed by itself, as the cell tables give it. Before that
change, the SS model gave the hold of ``cdef_valid`` 14.1 ps above the
timer's figure, because the layout tool had timed a gate with two inputs on
one net as a single joint switch (runs/views-2.rst).

The top must note the following when it uses the views:

* The Liberty models carry no OCV derate and no clock uncertainty. The top
  must apply its own, which for the block were a 5% derate (0.95 early,
  1.05 late, 1.05 on checks) and 20 ps of setup and 8 ps of hold
  uncertainty.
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
* The netlist view includes the 735,116 filler and 9,373 tap and end-cap
  cells, which have no signal pins. The top's tools must find those
  masters in the standard-cell libraries.

Shift is timed from the shift SDC on the netlist and SPEF, not from the
Liberty, which covers ``func`` alone. ``idle`` times the root gate as open,
so its paths are those of ``func``. The pin tables above come from the DEF
of run route-4 and agree with its LEF abstract.

Checks left to integration
--------------------------

* pin places and the routed clock latency against the views of the run
  that is integrated, if it is not route-4;
* drivers and loads at the pins against ``BUFx2_ASAP7_75t_R`` and 5 fF,
  with the block's ``set_driving_cell`` lines left out of the top's
  constraints;
* the top's own derates, clock uncertainty and propagated clocks on the
  Liberty models;
* no top signal on M8 or M9 over the outline, which the abstract does not
  obstruct;
* the top's drop down to the M9 pins, within the share left above;
* capture and ``scan_en`` timing in the SoC's test constraints;
* DRC over each instance, because run signoff-2 ran the deck on 150 of 748
  windows and left 19 rules that stock blocks also break unjudged (76,299
  markers);
* LVS and DRC of the SRAMs, which are black boxes here;
* the SRAM figures above, once a view at SS and FF exists.
