Reedmace-LR specification
=========================

Reedmace-LR is the loop-restoration filter that follows CDEF in our AV2
decoder. It takes 10-bit 4:2:0 video one 64x64 luma superblock and its two
32x32 chroma blocks at a time, filters every sample with a 25-tap
point-symmetric array, and hands the result to writeback. It is hardened as
one flat block, ``reedmace_lr``, in ASAP7 at 1.47 GHz (680 ps) with sixteen
``fakeram_256x128`` SRAMs. The ports, registers and transfer order are in
interface.rst. This note gives the arithmetic, the processing order, the
units, the pipeline, the memories, the clocks and the floorplan.

The reference model (``model/``) implements the arithmetic and ordering of
this note and generates the test cases in ``tests/cases/``. Where this note
and the model disagree, the model is wrong.

Data flow
---------

CDEF samples arrive on ``cdef_*`` and the saved pre-CDEF rows on ``bnd_*``,
both at the west edge, each through a register slice at its pins. The window
unit keeps the rows of the current superblock that a window still needs, reads
the rows of the superblock row above from the line buffers and stripe-boundary
stores, and forms one window a cycle for LANES = 4 horizontally adjacent
output samples. Each lane classifies its sample, takes its coefficients from
its own bank or from the unit's parameter word, and computes the filtered
value. The output unit buffers the results and sends them east on ``wb_*``
from its writeback slice.

Stripes
-------

Stripes follow each plane's superblock rows. Luma stripe s covers luma rows
``64s-3`` to ``64s+60``. Chroma stripe s covers chroma rows ``32s-2`` to
``32s+29``. The chroma offset is two rows, not three, so that the luma taps of
every chroma sample have their co-located centre row inside the picture and
among the rows that luma stripe s can read (see Luma taps of chroma).

A sample is filtered within the stripe that holds its row: luma row y in
stripe ``floor((y+3)/64)``, chroma row y in stripe ``floor((y+2)/32)``.

Sample fetch rule
~~~~~~~~~~~~~~~~~

Every tap, in every plane, reads the sample ``fetch(P, s, y, x)`` of plane P,
for stripe s, at row y and column x. With ``Hp`` and ``Wp`` the plane's
height and width, ``T`` and ``B`` the first and last row of stripe s, and
``cdef`` and ``pre`` the CDEF and pre-CDEF pictures:

* The column is clamped to the tile: ``x' = min(max(x, 0), Wp-1)``. Tile-column
  edges therefore repeat the edge sample outward, and tile columns are
  filtered independently.
* ``T <= y <= B``: ``cdef[min(max(y, 0), Hp-1)][x']``.
* ``y < T`` and s = 0: ``cdef[0][x']``, the picture's top edge.
* ``y < T`` and s > 0: ``pre[max(y, T-2)][x']``. The two pre-CDEF rows above
  the edge are read, and the farther one repeats beyond them.
* ``y > B`` and ``B >= Hp-1``: ``cdef[min(y, Hp-1)][x']``, the picture's
  bottom edge.
* ``y > B`` and ``B < Hp-1``: ``pre[min(y, B+2, Hp-1)][x']``.

The pre-CDEF rows read this way are exactly those that the boundary stream
carries: luma rows ``64s-5``, ``64s-4``, ``64s+61`` and ``64s+62`` and chroma
rows ``32s-4``, ``32s-3``, ``32s+30`` and ``32s+31``, where they lie inside the
picture and their stripe edge is inside it.

Filter
------

Each lane computes, for the centre sample c at (y, x) of stripe s,

    out = clip(c + ((sum(w[k] * d[k]) + 64) >> 7), 0, 1023)

with ``w[k]`` the 9-bit two's-complement coefficients (7 fractional bits), the
shift arithmetic, and the sum over the twelve multipliers below. The shift
rounds half up.

Every tap is a point-symmetric pair about its reference sample r:
``d = (fetch(+o) - r) + (fetch(-o) - r)``, a 12-bit signed value from -2046 to
2046. The pairs, each given by its offset o = (dy, dx):

.. list-table::
   :header-rows: 1

   * - pair
     - luma offset
     - chroma offset
   * - 0
     - (-3, 0)
     - (-2, 0)
   * - 1
     - (-2, -1)
     - (-1, -1)
   * - 2
     - (-2, 0)
     - (-1, 0)
   * - 3
     - (-2, 1)
     - (-1, 1)
   * - 4
     - (-1, -2)
     - (0, -2)
   * - 5
     - (-1, -1)
     - (0, -1)
   * - 6
     - (-1, 0)
     -
   * - 7
     - (-1, 1)
     -
   * - 8
     - (-1, 2)
     -
   * - 9
     - (0, -3)
     -
   * - 10
     - (0, -2)
     -
   * - 11
     - (0, -1)
     -

The twelve multipliers m = 0 to 11 of a lane take:

.. list-table::
   :header-rows: 1

   * - plane
     - multiplier m
     - coefficient
     - difference
   * - luma
     - 0 to 11
     - ``w[m]``
     - luma pair m about c
   * - chroma
     - 0 to 5
     - ``w[m]``
     - chroma pair m about c
   * - chroma
     - 6 to 11
     - ``w[m+1]``
     - chroma pair m-6 of the radius-2 list, in luma samples about L

``w[12]`` in luma and ``w[6]`` in chroma are the centre coefficients. The
centre's difference from itself is zero, so they are carried in the bank and
the parameter word but have no effect.

The largest sum is 12 x 256 x 2046, so products fit in 20 bits and the sum in
24 bits with the rounding constant.

Luma taps of chroma
~~~~~~~~~~~~~~~~~~~

For a chroma sample at chroma (y, x) in chroma stripe s, the luma reference is
``L = fetch(Y, s, 2y, 2x)`` and the luma taps are ``fetch(Y, s, 2y+dy, 2x+dx)``,
read with luma stripe s's rows. Chroma rows ``32s-2`` to ``32s+29`` place L on
luma rows ``64s-4`` to ``64s+58`` and the taps on rows ``64s-6`` to ``64s+60``.
The taps therefore never reach below luma stripe s, and whenever chroma
stripe s has a row in the picture, luma row ``64s-4`` lies in the picture
too, so the pre-CDEF luma rows above the edge exist.

Modes
~~~~~

The mode is set per restoration unit and plane by the parameter word.

* Off (0, or the reserved 3): ``out = c``, through the same latency.
* Pixel-classified (1): the classifier gives a class from 0 to 63, and the
  coefficients are the entry ``{QSET, class}`` of the lane's bank, in every
  plane.
* Nonseparable (2): the coefficients are the parameter word's.

Restoration units lie on the output-region grid. Unit (k, x) is the region
output while superblock (k, x) arrives, with its aprons, so one parameter
word a plane serves a whole region and the lanes never mix units.

Classifier
~~~~~~~~~~

For the centre (y, x) of plane P in stripe s, write
``v(a, b) = fetch(P, s, y+a, x+b)``. Over the nine positions (i, j) with i and
j in -1, 0, 1, with ``q = v(i, j)``:

* ``V`` sums ``|2q - v(i-1, j) - v(i+1, j)|``;
* ``H`` sums ``|2q - v(i, j-1) - v(i, j+1)|``;
* ``D0`` sums ``|2q - v(i-1, j-1) - v(i+1, j+1)|``;
* ``D1`` sums ``|2q - v(i-1, j+1) - v(i+1, j-1)|``.

Each sum fits in 15 bits. The activity is ``A = V + H``, and:

* ``ghv = max(V, H) - min(V, H)``, ``gd = max(D0, D1) - min(D0, D1)``,
  ``t = A >> 3``;
* direction 0 when ``ghv <= t`` and ``gd <= t``; else 1 when ``ghv >= gd``
  and ``V > H``; else 2 when ``ghv >= gd``; else 3;
* activity class: the number of the thresholds 16, 32, 64, 96, 128, 192,
  256, 384, 512, 768, 1024, 1536, 2048, 3072 and 4096 that are at most A,
  from 0 to 15;
* class = 16 x direction + activity class.

The bank entry is ``64 x QSET + class``. Bits 116:0 hold the 13
coefficients, coefficient k in bits 9k+8:9k.

Processing order
----------------

We filter the tile column's superblocks in arrival order. While superblock
(k, x) arrives, the block outputs its region (interface.rst, Output order):
luma rows -3 to 60 and columns -3 to 60, chroma rows -2 to 29 and columns -2
to 29, local to the superblock. The first superblock row starts at row 0,
columns left of the tile are output with their mask bits clear, and the
aprons are added at the tile's right edge and in its last superblock row. A luma region is one luma stripe, and a chroma region one
chroma stripe.

The region of superblock (k, x) needs:

* luma rows -6 to 63 and chroma rows -4 to 31 of the stripe mapping, which
  are the superblock's own CDEF rows, the last three luma and last two chroma
  CDEF rows of superblock (k-1, x) (line buffers), its pre-CDEF rows 59, 60
  and 28, 29 (stripe-boundary stores), and the superblock's own pre-CDEF rows
  61, 62 and 30, 31 (boundary stream, through the stripe-boundary stores);
* columns -6 to -1 of luma and -4 to -1 of chroma for every one of those rows,
  which belong to superblock (k, x-1). The window unit keeps them.
* for the luma taps of chroma, luma rows -6 to 60 and columns -6 to 4 of the
  next superblock's left edge, read from the superblock luma stores and the
  kept columns.

Apron rows lie in the next stripe. They are filtered after the superblock's
main rows of all three planes, with the superblock's own pre-CDEF rows 59, 60
and 28, 29 above their edge.

Throughput
~~~~~~~~~~

A full superblock has 4,096 luma and 2,048 chroma output samples, so at four
lanes it needs at least 1,536 cycles of lane work. The budget is 1,689 cycles
(1,536 plus 10%), as the mean over a tile at least four superblocks wide.
Narrower tiles take more, up to 1,754 cycles a superblock for a 64 x 64 tile
(run tile-cycles-1). The tile's corner superblock outputs 67 x 67 luma and two
34 x 34 chroma blocks, 1,139 + 2 x 306 = 1,751 transfers, and in the last
superblock row the apron passes add their own window set-up. Its figure is
measured by the sustained run (runs/).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - contents
   * - window and line-buffer control
     - ``lr_window*``
     - input stream registers, row buffers, window registers, kept columns,
       line buffers, stripe-boundary stores, superblock luma stores,
       admission credit
   * - classifier
     - ``lr_classify`` (one a lane)
     - Laplacians, sums, class
   * - coefficient select
     - ``lr_coeff_select``
     - banks, bank address, unit coefficient registers, mode mux, the
       coefficient register of each lane
   * - lanes
     - ``lr_lane`` (LANES copies), ``lr_filter``
     - tap differences, Booth multipliers with a carry-save tree, sum, round
       and clip, centre and sideband delay line
   * - output
     - ``lr_output``
     - output FIFO with credit return, writeback slice
   * - APB registers
     - ``lr_apb_regs``
     - register file, shadow configuration, commit and bank-load
       handshakes, status crossings, the datapath root clock enable
   * - parameter port
     - ``lr_param``
     - input register, FIFO of six words, plane check
   * - port slices
     - ``lr_port_slice`` (CDEF, boundary, writeback)
     - two-entry register slice with its ready in a register
   * - wrappers
     - ``lr_sram_256x128``, ``lr_clock_gate``, ``lr_sync``,
       ``lr_reset_sync``
     - SRAM, clock gate and synchronizer wrappers

LANES is the top-level sizing parameter. The RTL builds LANES = 4 only: the
streams carry four samples a transfer, so more lanes cannot raise
throughput, and fewer lanes would need the window unit to split transfers,
which it does not do. Elaboration stops for any other value.

Pipeline
--------

A window enters the filter pipeline only when the output FIFO has a free
entry reserved for it (a credit). The pipeline never stalls, and its latency
is L = 7 cycles from the window register to the lane output register in
every mode, so the sideband is a plain delay line.

.. list-table::
   :header-rows: 1

   * - stage
     - classified path
     - difference path
   * - 1
     - tap selection, Laplacians
     - tap selection, pair differences
   * - 2
     - Laplacian sums
     - delay
   * - 3
     - direction, activity, class, bank address at the SRAM pins
     - delay
   * - 4
     - bank read, mode mux, coefficient register (excepted from the 70% rule)
     - delay
   * - 5 to 7
     - Booth recoding, partial products and carry-save tree of the twelve
       products with the rounding constant, carry-propagate add, round and
       clip into the output register
     -

The coefficient register of stage 4 holds the twelve coefficients that
multiply, 108 bits in multiplier order. The centre coefficient has no effect,
so it is not kept. The classifier's stages are gated whenever the window in
them is not from a classified unit, and the multiplier stages whenever it is
from an off unit or no window is there.

Pipeline registers are named by stage (``s<N>_*``). The bank's own input
latch takes the address at the end of stage 3, so stage 3 ends at the SRAM
pins.

Ports
-----

Every stream signal goes into a register at its pins, and every output of a
stream comes from one, so that no port path reaches past its first register.
The port budgets (Budgets) then cover only the way between the pin and that
register, and the cross-block paths, such as the window unit's transfer
decision from the CDEF stream, start at registers and have the whole period.

.. list-table::
   :header-rows: 1

   * - ports
     - register at the pins
   * - ``cdef_valid``, ``cdef_data``, ``cdef_last``, ``cdef_ready``
     - CDEF slice ``u_cdef_slice``
   * - ``bnd_valid``, ``bnd_data``, ``bnd_last``, ``bnd_ready``
     - boundary slice ``u_bnd_slice``
   * - ``prm_valid``, ``prm_data``
     - input register of ``lr_param``
   * - ``prm_ready``
     - the parameter FIFO's ready register
   * - ``wb_*`` outputs, ``wb_ready``
     - writeback slice ``u_output.u_slice``
   * - ``apb_*`` inputs
     - response and configuration registers, through the address decode
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - response registers

A port slice (``lr_port_slice``) holds two entries: the output register, which
its unit reads, and a skid register for a transfer that arrives while the
unit does not take one. Its ready is a register, decided a cycle ahead on
the assumption that a transfer arrives whenever the ready is high, so a
source with no gaps keeps the full rate. The window unit tells each input
slice whether one more transfer may follow the ones it holds: the tile must
still have that transfer, the boundary unit must be going to let its row in,
and a tile's first CDEF transfer needs ``RUN`` and no pending commit or bank
load at the next edge. A ready therefore stays low wherever interface.rst
says so. The parameter port needs no slice, because its input register
already takes ``prm_data`` and ``prm_valid`` from the pins and its FIFO
reserves room for a word before the ready rises.

Each ready and ``wb_valid`` is ANDed at the pin with the main reset
synchronizer output, because interface.rst has them fall with ``rst_n``
before any clock edge. That gate is the only logic between a port register
and a pin. Every
ready register takes the port enable (``RUN`` or a tile in flight, with a
valid configuration) into its next state, so no ready is high while the root
gate is closed.

The input slices add one cycle between the pins and the window unit, and the
writeback slice's output register is the writeback register, so the output
side adds none. The filter latency L is unchanged. A slice goes on taking
transfers while the window unit pauses and has them ready when it resumes,
so the superblock cycle count does not change.

The APB ports keep their structure. Their inputs pass through the address
decode into the response and configuration registers within one ``pclk``
cycle, against a budget of half the 10 ns period, and the outputs come
straight from the response registers. Registering the inputs first would
cost a wait state on every access.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 0.68 ns
     - main; setup uncertainty 20 ps, hold 8 ps
   * - ``pclk``
     - 10 ns
     - APB, asynchronous to ``clk``

The datapath runs on ``clk`` behind a root clock gate whose enable is
``RUN`` (synchronized), or a tile in flight, or a pending commit or bank load,
or the main domain in reset, or ``cdef_ready`` high in the cycle before, so
that a tile's first transfer reaches the window unit from its slice. The reset synchronizers, the crossings' first
stages and the logic that makes this enable run on the ungated clock. Each
pipeline stage group of a lane has its own gate, closed while the unit in
that stage is off or the stage holds no window.

Modes: ``func``; ``idle``, in which both clocks run and the root gate is
closed; ``shift``, in which ``clk`` and ``pclk`` run at 5 ns with ``scan_en``
and ``test_mode`` at 1.

``rst_n`` and ``presetn`` assert asynchronously into ``lr_reset_sync`` and
release synchronously. Every other flop is reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. Each synchronized reset is
distributed through three register levels, and every register of a wide
control net (resets, plane and mode selects, off-unit enables, clock-gate
enables, the window advance enable) is copied at placement so that none
drives more than 32 sinks. Every clock-gate enable is forced open while its
domain is in reset, so that a synchronous reset reaches the flops behind it.

Crossings:

* configuration: shadow registers on ``pclk``, held stable while a four-phase
  commit handshake is pending, taken by the main domain only while no tile is
  in flight;
* bank loads: the staged entry, held stable while a four-phase handshake is
  pending, whose reset state on both sides is "no request";
* status back to APB: level signals through two-stage synchronizers, and the
  superblock count in Gray code;
* each domain's reset, seen by the other through a synchronizer.

Memories
--------

Every SRAM is a ``fakeram_256x128`` (16.72 x 84.0 um, pins on one long edge
on M4, 218 ps clock to output, 50 ps setup and hold, typical view only)
behind ``lr_sram_256x128``. The macro has no write mask, so every write is a
whole word gathered in registers, and no word holds samples of two
superblocks. The kit's simulation model ORs a write into the old word, so
every simulation of RTL and netlists uses our own model,
``sim/fakeram_256x128.sv``, in which a write replaces the word and read data
is X while ``ce_in`` is low. No read data is used except in the cycle after
the read.

.. list-table::
   :header-rows: 1

   * - store
     - count
     - contents
   * - coefficient bank
     - 4 (one a lane)
     - 256 entries x 117 bits, loaded over APB
   * - stripe-boundary store
     - 6
     - pre-CDEF rows 59 to 62 of luma and 28 to 31 of each chroma plane, for
       every superblock of a row, up to 2,048 luma samples wide
   * - line buffer
     - 4
     - the last three luma and last two chroma CDEF rows of every
       superblock of the row above, and the kept columns
   * - superblock luma store
     - 2
     - the current superblock's CDEF luma, for the luma taps of chroma

A bank is read every cycle of a classified unit, so an APB bank load is
applied only while no tile is in flight.

No store word is overwritten before the last read of its old contents. The
rows of superblock (k-1, x) above the stripe edge are still read by the
chroma of superblock (k, x) after its luma has passed, so the superblock's
own rows 59 to 63 and 28 to 31 go into the stores only after its Cr region
has read its luma taps and its chroma rows above. The word layouts and the
schedule of every store over one superblock are in stores.rst.

Floorplan and clocking
----------------------

The core is sized from the synthesized cells at 62% starting utilization and
about 1.6:1. At the first synthesis the cells take about 17,800 um2, their
scan swap about 2,000 um2 more and the sixteen SRAMs 22,472 um2, so the core
is 330 x 207 um (doc/flow.rst derives each figure). The SRAMs dominate, and
at 84 um they fill most of the core height, so they stand in eight columns
of two, one SRAM at the north edge and one at the south edge, in the west
half of the core:

* from the west, the stripe-boundary stores (three columns), the line
  buffers (two), the superblock luma stores (one) and the coefficient banks
  (two);
* columns pair face to face (MY and R0), so every pin edge faces an 8 um
  channel that holds that pair's wrapper registers;
* the band between the north and south SRAMs carries the west-edge input
  buses east over the SRAMs' M1 to M4 obstruction.

The window unit sits east of the SRAM block, the lanes fill the east part,
and the output FIFO stands at the east edge. Every port register stands at
its pins: the CDEF and boundary slices on the west edge, the parameter and
APB registers on the north edge, the writeback slice on the east edge. Signals route on M1 to M7, and M8 and M9 carry the power straps
above the M1 and M2 rails, with via stacks down to the rails and the SRAMs'
M4 pins.

``clk`` reaches the datapath through the root clock gate and then through
the unit gates, which sit beside the registers they gate. The SRAMs' clock
pins are balanced with the register tree, and port registers stay within
30 ps of the mean clock arrival, from which the port budgets count.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - cycles a superblock
     - at most 1,689 at 4 lanes, mean over a tile at least four
       superblocks wide
     - 6,144 / 4 x 1.10
   * - throughput
     - 5.3 Gsample/s at 4 lanes
     - 1.47 GHz x 4 / 1.1, against 2.0 Gsample/s an instance for 8K at 120
       frames per second (7,680 x 4,320 x 1.5 x 120 / 3)
   * - filter latency
     - 7 cycles in every mode, limit 15
     - stage map above
   * - stage fill
     - at least 476 ps a stage after routing, stage 4 aside
     - 70% of 680 ps
   * - port paths
     - 408 ps from ``cdef_*`` and ``bnd_*``, 374 ps to ``wb_*``, 340 ps on
       ``prm_*``, from the mean clock arrival
     - 680 ps less the outside budget
   * - SLVT
     - at most 32% of cells
     - requirement
   * - idle power
     - at most 15% of full-load standard-cell power, clock tree included
     - requirement
   * - IR drop
     - at most 3% a rail (21 mV at 0.70 V)
     - requirement
