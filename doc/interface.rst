Reedmace-LR interface
=====================

This note gives everything that is seen at the ports and registers of
``reedmace_lr``. A testbench written from it, together with the arithmetic in
plan.rst, must be able to predict every output bit that is marked valid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - main clock, 1.47 GHz (680 ps)
   * - ``rst_n``
     - in
     - main-domain reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB-domain reset, active low, asynchronous assertion

Both resets are synchronized inside the block and released on their own clock.
The minimum pulse widths are:

* ``rst_n`` low for at least 64 ``clk`` periods and at least 4 ``pclk``
  periods, with both clocks running.
* ``presetn`` low for at least 4 ``pclk`` periods, with both clocks running.

These cover the two-stage synchronizers, the three register levels of each
reset tree, one enabled edge behind every clock gate and, for ``rst_n``, the
APB side seeing the main domain in reset.

``clk`` must run at least five times as fast as ``pclk`` (500 MHz with
``pclk`` at 100 MHz), so that no take meets the clear of the held data after
``presetn``. ``pclk`` may stop between APB accesses while no commit or bank
load is pending.

Streams
-------

Every stream uses a valid/ready handshake. A transfer happens on a rising edge
of ``clk`` at which both valid and ready are high. A source must hold valid,
data and the flags stable until the transfer. The block may raise or lower a
ready at any time, and never makes a ready depend combinationally on the valid
of the same stream.

Every stream is registered at the pins. ``cdef_ready``, ``bnd_ready``,
``prm_ready`` and ``wb_valid`` come from registers, gated only by the main
reset (Resets alone and together), and ``wb_data`` and the sideband come
straight from the writeback register. A source therefore sees a ready change
only just after a rising edge of ``clk``, except that it falls with
``rst_n``. The CDEF and boundary streams enter through a port slice that
holds up to two transfers which the window unit has not taken yet. A
transfer that happened is never dropped except by ``rst_n``, and the rules
below on when a ready is low hold at the pins, counting the transfers that a
slice holds.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cdef_valid``, ``cdef_ready``
     - in, out
     - 1, 1
     - CDEF sample stream handshake (west edge)
   * - ``cdef_data``
     - in
     - 40
     - four samples, sample 0 in bits 9:0 is the leftmost
   * - ``cdef_last``
     - in
     - 1
     - last transfer of a superblock
   * - ``bnd_valid``, ``bnd_ready``
     - in, out
     - 1, 1
     - pre-CDEF boundary-row stream handshake (west edge)
   * - ``bnd_data``
     - in
     - 40
     - four samples, as ``cdef_data``
   * - ``bnd_last``
     - in
     - 1
     - last transfer of the boundary rows of a superblock
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - writeback stream handshake (east edge)
   * - ``wb_data``
     - out
     - 40
     - four filtered samples, sample 0 in bits 9:0
   * - ``wb_mask``
     - out
     - 4
     - bit i is set when sample i lies inside the tile
   * - ``wb_plane``
     - out
     - 2
     - 0 luma, 1 Cb, 2 Cr
   * - ``wb_eol``
     - out
     - 1
     - last transfer of an output row
   * - ``wb_last``
     - out
     - 1
     - last transfer of a superblock's output
   * - ``prm_valid``, ``prm_ready``
     - in, out
     - 1, 1
     - unit parameter handshake (north edge)
   * - ``prm_data``
     - in
     - 128
     - one parameter word

``wb_mask``, ``wb_plane``, ``wb_eol`` and ``wb_last`` form the sideband. They
travel with the samples through the filter pipeline and are valid with
``wb_valid``. Samples whose mask bit is clear carry an unspecified value, but
like every other bit of ``wb_data`` and the sideband they stay stable from
``wb_valid`` rising to the transfer.

Geometry
~~~~~~~~

The block filters one tile column at a time. Its width ``W`` (luma samples)
and the picture height ``H`` come from the committed configuration. ``W`` is a
multiple of 8 from 16 to 2048, and ``H`` is even, from 16 to 8190. Chroma is
``W/2`` by ``H/2``. Columns are counted from the tile's left edge.

Superblock (k, x), with k the superblock row and x the column, covers luma
rows ``64k`` to ``min(64k+63, H-1)`` and columns ``64x`` to
``min(64x+63, W-1)``, and the matching chroma at half the size. Its local
height ``h = min(64, H-64k)`` and width ``w = min(64, W-64x)`` are used below.

CDEF stream order
~~~~~~~~~~~~~~~~~

Superblocks arrive in raster order along the tile column: x runs fastest.
Each superblock sends its luma rows top to bottom, then its Cb rows, then its
Cr rows. Each row is sent left to right as ``w/4`` (luma) or ``w/8`` (chroma)
transfers, and holds only samples inside the tile and picture. ``cdef_last``
must be set on the superblock's last Cr transfer and on no other transfer.

Boundary stream order
~~~~~~~~~~~~~~~~~~~~~

A superblock sends boundary rows only when ``h`` is at least 62, because only
then does the stripe edge between its rows 60 and 61 lie inside the picture.
Such a superblock sends the following pre-CDEF rows, each left to right at the
same transfer count as on the CDEF stream, in this order:

1. the rows below the edge: luma rows 61 and 62, Cb rows 30 and 31, Cr rows
   30 and 31;
2. the rows above the edge: luma rows 59 and 60, Cb rows 28 and 29, Cr rows
   28 and 29.

Row numbers are local to the superblock. A row outside the picture is left
out (with ``h = 62``, luma row 62 and chroma row 31). ``bnd_last`` is set on
the last transfer of the superblock's boundary rows. ``bnd_ready`` is high
only while a tile is in flight, and never for a transfer beyond the tile's
last boundary row. The rows below the edge come first because the block
stores the rows above the edge only after the superblock's own chroma has
read the saved rows of the superblock above, and holds ``bnd_ready`` low
until then. A source must offer a superblock's rows below the edge without
waiting for any of its Cb or Cr transfers on ``cdef_`` to be taken.

Parameter words
~~~~~~~~~~~~~~~

Each superblock needs three parameter words, for luma, Cb and Cr in that
order, for the restoration unit filtered while it arrives.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 116:0
     - ``coeff``
     - coefficient k in bits 9k+8:9k, 9-bit two's complement, 7 fractional
       bits; only used in nonseparable mode
   * - 118:117
     - ``mode``
     - 0 off, 1 pixel-classified, 2 nonseparable, 3 reserved
   * - 120:119
     - ``plane``
     - 0 luma, 1 Cb, 2 Cr
   * - 127:121
     - reserved
     - ignored

A word whose ``plane`` field differs from the expected plane sets the
``PRM_PLANE`` error bit and is still used for the expected plane. Mode 3 sets
the ``PRM_MODE`` error bit and filters the unit as off. The bit is set when
the port takes the word, so a commit made after that clears it.

Before any CDEF transfer of superblock n the block takes the words of
superblocks n and n+1. A source must not hold back superblock n's CDEF
transfers until a word of a later superblock is taken.

Output order
~~~~~~~~~~~~

While superblock (k, x) arrives the block outputs the region three luma rows
and three luma columns up and to the left of it, and two chroma rows and two
chroma columns up and to the left. Region rows and columns, local to the
superblock:

.. list-table::
   :header-rows: 1

   * - plane
     - first row
     - last main row
     - apron rows
     - first column
     - last column
   * - luma
     - -3, or 0 when k = 0
     - ``min(60, h-1)``
     - 61 to ``h-1`` when ``h`` >= 62
     - -3
     - 60, or ``w-1`` in the tile's last column
   * - chroma
     - -2, or 0 when k = 0
     - ``min(29, h/2-1)``
     - 30 to ``h/2-1`` when ``h`` >= 62
     - -2
     - 29, or ``w/2-1`` in the tile's last column

Apron rows exist only in the last superblock row, since otherwise ``h`` is 64
and those rows belong to the next superblock row's region. The output of one
superblock is, in order: the luma main rows, the Cb main rows, the Cr main
rows, then, where they exist, the luma, Cb and Cr apron rows. Every row starts
at the first column, so that sample i of transfer j of a row is region column
``4j+i``, counted from local column -3 in luma and -2 in chroma. A row has
``ceil((last - first + 1) / 4)`` transfers. Samples left of column 0 or right
of the tile are masked off. Over a tile, every sample of every plane is
output exactly once with its mask bit set.

``wb_eol`` marks the last transfer of every output row and ``wb_last`` the
last transfer of the superblock's output.

Stream errors
~~~~~~~~~~~~~

Framing always follows the configured geometry, never the flags. A
``cdef_last`` or ``bnd_last`` that is set on the wrong transfer, or missing on
the right one, sets the ``CDEF_LAST`` or ``BND_LAST`` error bit, and the data
is processed as if the flag had been right.

Back-pressure and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The filter pipeline has a fixed latency of L = 7 cycles, from the window
register to the lane output register, in every mode. With ``wb_ready`` high,
an output transfer whose window was completed by a CDEF transfer leaves
L + 4 = 11 cycles after that CDEF transfer when the window unit takes the
transfer from the CDEF port slice at the next edge: one cycle each for the
port slice, the input register, the window register and the writeback
register. A transfer that the slice takes while the window unit is not ready
for it waits there, and its output leaves later by as many cycles, so no
output leaves earlier than L + 4 cycles after its CDEF transfer. The slice
holds at most two transfers, so only the one or two taken just before the
window unit pauses wait.

``wb_ready`` low stops the writeback register and, once the output FIFO's
credits are used up, the window unit. Nothing is lost, and the output order
does not change.

APB
---

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - data
   * - ``apb_pready``
     - out
     - 1
     - low while the APB side is in reset, else 1: an access takes two
       ``pclk`` cycles
   * - ``apb_pslverr``
     - out
     - 1
     - error response, valid in the access phase

An access that ends with ``apb_pslverr`` has no effect. Unmapped addresses read
0 and end with ``apb_pslverr``. Writes to read-only registers and fields are
ignored and end normally.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4C520001
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``RUN``; [8] ``COMMIT`` (write 1 to request, reads 1 while
       pending)
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``ACTIVE``, [1] ``TILE_BUSY``, [2] ``COMMIT_PENDING``,
       [3] ``BANK_PENDING``, [4] ``MAIN_RESET``, [5] ``BANK_CUT``
   * - 0x00C
     - ``ERROR``
     - see below
     - [0] ``CDEF_LAST``, [1] ``BND_LAST``, [2] ``PRM_PLANE``,
       [3] ``PRM_MODE`` (RO, main domain); [8] ``BANK_ABORT``,
       [9] ``COMMIT_ABORT`` (W1C, APB domain)
   * - 0x010
     - ``WIDTH``
     - RW
     - [11:0] tile width ``W``
   * - 0x014
     - ``HEIGHT``
     - RW
     - [12:0] picture height ``H``
   * - 0x018
     - ``QSET``
     - RW
     - [1:0] frame quantizer set
   * - 0x01C
     - ``ACTIVE_CFG``
     - RO
     - [11:0] committed ``W``, [28:16] committed ``H``, [31:30] committed
       quantizer set
   * - 0x020
     - ``BANK_ADDR``
     - RW
     - [7:0] entry, [19:16] bank mask (bit l selects the bank of lane l,
       which filters sample l of every transfer)
   * - 0x024
     - ``BANK_CTRL``
     - RW
     - [0] ``START`` (write 1 to request, reads 1 while pending)
   * - 0x030 to 0x03C
     - ``BANK_DATA0`` to ``BANK_DATA3``
     - RW
     - staged entry bits 31:0, 63:32, 95:64 and 116:96
   * - 0x040
     - ``SB_DONE``
     - RO
     - [15:0] superblocks completed since the last commit, wrapping

All RW fields reset to 0 on ``presetn``. Reserved bits read 0. ``WIDTH``, ``HEIGHT`` and ``QSET``
are shadow registers: the main domain uses the values captured at the last
commit, which ``ACTIVE_CFG`` shows. ``STATUS``, ``ERROR`` bits 3:0,
``ACTIVE_CFG`` and ``SB_DONE`` are read through synchronizers and may lag the
main domain by up to three ``pclk`` cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

* ``RUN`` = 1 opens the datapath clock. With ``RUN`` = 0 a tile in flight
  is finished, no new tile starts, the datapath clock stops once no tile is
  in flight, and every ready is low, except that ``prm_ready`` may still take
  a word at the three ``clk`` edges after the tile's last writeback transfer.
  ``ACTIVE`` shows the datapath clock running. The main domain sees a change
  of ``RUN`` within three ``clk`` cycles of the write, after synchronization.
* A tile is in flight from the first CDEF transfer of its first superblock to
  the last writeback transfer of its last superblock. ``TILE_BUSY`` shows it.
* A commit (``CTRL.COMMIT`` written 1) is applied by the main domain only
  while no tile is in flight. While one is pending, the next tile does not
  start (``cdef_ready`` stays low). A commit clears the main-domain error bits
  and ``SB_DONE``.
* ``cdef_ready`` rises for a tile's first transfer only if ``RUN`` is still
  set and no commit or bank load is pending at the next ``clk`` edge, as the
  main domain sees them. The tile is then in flight before either could be
  applied. After a tile's last CDEF transfer, ``cdef_ready`` stays low until
  the block is ready for the next tile.
* A bank load (``BANK_CTRL.START`` written 1) writes the staged 117 bits to
  entry ``BANK_ADDR.entry`` of every bank selected by the mask, all in one
  cycle, only while no tile is in flight. While one is pending, the next tile
  does not start. A commit and a bank load that are both pending are applied
  in either order; the order is free because they touch different state.
* While a commit is pending, writes to ``WIDTH``, ``HEIGHT``, ``QSET`` and
  ``CTRL`` end with ``apb_pslverr``. While a bank load is pending, writes to
  ``BANK_ADDR``, ``BANK_CTRL`` and ``BANK_DATA*`` end with ``apb_pslverr``.
* Until a commit with ``W`` and ``H`` in range has been applied after
  ``rst_n``, no tile starts. Out-of-range values commit but keep every ready
  low.

Resets alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~

* While ``rst_n`` is low and until the main domain leaves reset, ``cdef_ready``,
  ``bnd_ready``, ``prm_ready`` and ``wb_valid`` are low. They fall as soon as
  ``rst_n`` falls, through the synchronizer's asynchronous assertion, without
  waiting for a ``clk`` edge. A write of 1 to
  ``CTRL.COMMIT`` or ``BANK_CTRL.START`` while ``STATUS.MAIN_RESET`` is 1 ends
  with ``apb_pslverr``.
* ``rst_n`` alone clears the main domain: the tile in flight, the transfers
  held in the port slices, the parameter FIFO, the committed configuration
  and the main-domain error bits are lost.
  The coefficient banks, the APB registers and ``STATUS.BANK_CUT`` keep their
  contents. A commit
  or bank load that is still pending when the APB side sees the main domain
  in reset is dropped and sets ``COMMIT_ABORT`` or ``BANK_ABORT``. The main
  domain may have taken it just before, so after ``BANK_ABORT`` the entry
  holds either its old or its new contents, whole, never a mix. Software must
  commit again before the next tile. ``ACTIVE_CFG`` and ``SB_DONE`` keep
  their last value in the first ``pclk`` cycle in which ``MAIN_RESET`` reads
  1, and read 0 from the next cycle until one cycle after ``MAIN_RESET``
  reads 0 again.
* ``presetn`` alone clears the APB registers, so ``RUN`` becomes 0, and the
  main domain finishes its tile in flight and then stops its datapath clock.
  A commit or bank load whose request the main domain had not yet applied is
  dropped; if it had been applied, it stands. A bank load dropped this way
  sets ``STATUS.BANK_CUT``, which a later completed bank load clears. The
  committed configuration, the main-domain error bits and
  ``ERROR.BANK_ABORT`` are kept.
* Both resets together return every register, flag and error bit of both
  domains to its reset value. They are together when both pins are low at
  once for at least four ``pclk`` periods. A reset is alone while the other
  reset's pin is high, also right after the other reset rose, and no reset
  alone clears ``BANK_CUT`` or ``BANK_ABORT``.
* The first access after a reset ends may come in the first cycle of its
  clock. The APB side leaves reset five ``pclk`` edges after ``presetn``
  rises (two synchronizer stages and three tree levels) and answers from the
  sixth, holding ``apb_pready`` low until then, so an access started in the
  first ``pclk`` cycle after ``presetn`` rises is answered normally after up
  to six wait states. Read data and ``apb_pslverr`` are taken from the
  registers in the setup phase (or the last wait state) of the access. The main domain's ports stay not ready until a commit.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - held at 1 in test: bypasses the reset synchronizers (the APB side
       then answers from the fourth ``pclk`` edge after ``presetn`` rises) and
       opens every clock gate's test enable
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs; 0 in the RTL, wired by scan stitching

In functional use ``scan_en`` and ``test_mode`` are held at 0.
