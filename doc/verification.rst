Reedmace-LR verification
========================

The testbench ``reedmace_lr_tb`` (``tb/reedmace_lr_tb.sv``) drives ``reedmace_lr``
through its ports alone and checks every output against the reference model's
test cases in ``tests/cases/``. The block stands once, as ``dut``, with its
default parameters. We never look inside it, and the bench writes no files and
uses no DPI. Each run is chosen by plusargs and ends with ``BENCH PASS`` or
``BENCH FAIL: N errors`` as its last line.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (0.68 ns in sign-off) and
``pclk`` at 10 ns. The ``pclk`` phase starts at 3.141 ns plus 20 ps times
``(7 * seed) % 17``, so its edges drift against ``clk`` through 17 phases and
never fall on a ``clk`` edge. Both resets are low from time zero, for about
110 ns, with both clocks running.

Three drivers feed the ``cdef``, ``bnd`` and ``prm`` streams from the case
files. Each drives on the falling edge of ``clk``, holds valid and data until
the transfer and, unless a run asks for gaps, keeps valid high whenever data
remain. A run posts whole tiles. Each stream then walks its own file, wrapping
at the end of a tile, so tiles can follow each other without gaps. The
``wb_ready`` driver is high, held low, or random with long stalls.

The output checker looks at every writeback transfer, in order, against
``wb.hex``. It compares ``wb_plane``, ``wb_mask``, ``wb_eol`` and ``wb_last``
and every sample whose mask bit is set. The first mismatches are printed with
the transfer index, plane, row and column, the expected value and the value
seen. ``+shown=N`` prints more of them.

APB accesses go through one process that drives setup on a falling edge of
``pclk`` and takes the access phase at the next rising edge. Back-to-back
accesses take two cycles. The process waits for ``apb_pready`` when it is low,
so that a fault there does not spoil the rest of the run, and the fault is
reported by its own check. Every access states whether ``apb_pslverr`` is
expected, and the first access after a reset can start in the first ``pclk``
cycle. ``+trace`` prints every access and every parameter transfer.

Case files
~~~~~~~~~~

Before a case is used we rebuild its geometry from ``W`` and ``H`` following
interface.rst: superblock count, CDEF and boundary transfer counts and the
position of every ``cdef_last`` and ``bnd_last``, and for every output transfer
its plane, row, first column, mask, ``wb_eol`` and ``wb_last``. A case whose
counts disagree stops the run. A case whose ``wb.hex`` sideband or mode field
disagrees is an error. The same geometry checks every output transfer of the
design, so masks are checked against interface.rst as well as against the case.
Flags and parameter fields that the case itself sets wrong give the ERROR bits
we expect after its tile (the ``units`` case sends a reserved mode 3, for
example).

Bench model
~~~~~~~~~~~

The reset sweeps need tiles that are shorter than any case, so the bench has its
own model of the arithmetic in plan.rst for superblock (0, 0) of a tile one
superblock wide. Every window there lies in stripe 0, and the fetch rule reduces
to clamping at the picture edges. The model covers the classifier, the bank
entry ``64 x QSET + class`` of each lane, the twelve pair differences in luma,
the six chroma pairs and the six luma taps of chroma with ``w[m+1]``, rounding
and clipping.

We check the model before it is trusted. The resets run compares it with
``small`` and the bankload run with ``bank_a`` over the rows whose windows stay
in stripe 0 (luma rows up to 57, chroma rows up to 27), 1490 transfers each.
Both agree on every sample. The model also agreed with the reference model's
library on all 128 transfers of the short tile below.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - checks
   * - workload
     - ``+test=workload +case=workload``
     - The 4 x 2 tile with mixed modes, input never starved and output never
       stalled. Every output and the latency of every output completed by a
       CDEF transfer. The cycles of every superblock (see Schedule) and the
       throughput figures.
   * - edges
     - ``+test=edges +case=edge32``, ``edge60 +then=edge8``, ``edge62``
     - Partial superblocks at the right and bottom edges, and three
       superblock rows with aprons in ``edge62``. The edge60 run then commits
       the geometry of ``edge8`` and runs its tile, whose last column is 8
       wide in two superblock rows 64 high. The schedule as in workload.
   * - units
     - ``+test=units +case=units``
     - Neighbouring units in different modes over two superblock rows. The
       schedule as in workload.
   * - taps
     - ``+test=taps +case=taps``
     - Nonseparable units with one non-zero coefficient each, every tap and
       every luma tap of chroma. The schedule as in workload.
   * - rows3
     - ``+test=rows3 +case=rows3``
     - Texture in local rows 59 to 63 and luma taps of chroma across the
       stripe edge, where pre-CDEF and CDEF rows differ. The schedule as in
       workload.
   * - stalls
     - ``+test=stalls +case=edge60 +seed=3``
     - Random gaps on all three input streams (30 to 40% of cycles, and
       bursts of 20 to 320 cycles) and random ``wb_ready`` back-pressure with
       stalls of 50 to 650 cycles. The output must not change. Then 32
       ``small`` and 4 ``rows3`` tiles with late boundary rows (see below).
   * - bankload
     - ``+test=bankload``
     - ``bank_a``, then a reload from ``bank_b`` and its tile. A bank load
       requested while the ``bank_a`` tile is in flight must stay pending
       (``BANK_CTRL.START`` and ``STATUS.BANK_PENDING`` read 1, writes to the
       bank registers end with PSLVERR and change nothing) until the tile
       ends, and the tile must still match ``bank_a``. We pick the ``bank_b``
       line whose entry the first superblock of ``bank_a`` uses most. Last, a
       load of that entry left waiting by a tile and dropped by presetn
       (see below).
   * - resets
     - ``+test=resets +case=small``
     - Each reset alone in mid-traffic, rst_n with ``wb_ready`` held low and
       while idle (review finding R8), both together, the bank flags through
       the other reset, also soon after its release, the flag's own reset
       again soon after the other's release, the sweeps below, and the tile
       start sweeps.
   * - errors
     - ``+test=errors +case=small``
     - Register map, out-of-range geometry, a commit while a tile is in
       flight, a next tile offered behind a request, and the four stream
       errors.
   * - idle
     - ``+test=idle +case=small``
     - A tile, a 10 us idle stretch with RUN = 0, then a tile again.

Every run also reads STATUS, ERROR and SB_DONE after each tile, and STATUS
during the tile (ACTIVE and TILE_BUSY).

Late boundary rows
~~~~~~~~~~~~~~~~~~

The stripe-boundary stores serve three kinds of access: the issue stage reads
the rows below the edge, the boundary stream writes, and the primers read in
the background. The picker in front of the stores must not grant a background
read on a macro that a higher client takes in that cycle. With the sources
never starved, the boundary writes come long before the background reads that
could meet them, so the case runs never show such a cycle. After its
random-gap tile the stalls run therefore holds back chosen boundary transfers
until a chosen CDEF transfer of the same tile has been taken. ``bnd_valid``
stays low while a transfer is held, and the other streams run without gaps.

* ``small``, 32 tiles: the luma apron primer reads rows 59 and 60 once all
  boundary rows of the superblock are written, while the chroma steps 30 and
  31 read the rows below the edge from the same six macros. The last boundary
  transfer is released at CDEF transfers 3 apart over Cb rows 26 to 31, then
  over Cr rows 26 to 31.
* ``rows3``, 4 tiles: the tap-reference primer of superblock (k, x), k of 1
  or more, reads rows 59 and 60 of (k-1, x) as the luma pass of (k, x)
  starts. The boundary rows of (k, x) may arrive at any time after the Cr
  pass of (k-1, x), and their writes go to the same macros. In each tile the
  first boundary transfer of each of the four superblocks in rows 1 and 2 is
  released at an offset from the superblock's first CDEF transfer. The 16
  offsets run from -40 to +20 in steps of 4.

Every tile must match ``wb.hex``, and the latency is checked as in the other
runs. The picker mutant of the Mutants section fails all four ``rows3``
tiles, and the same mutant applied to the apron primer instead fails 6 of the
32 ``small`` tiles.

Bank load dropped by presetn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the presetn sweeps no tile is in flight, so the main domain takes the
request within a few ``clk`` cycles and every load stands. A load is dropped
only while it waits for a tile. At the end of the bankload run we therefore
stage the chosen entry with every coefficient inverted, post a ``bank_b``
tile, write ``BANK_CTRL.START`` a quarter of the way in, wait for
``STATUS.BANK_PENDING``, and pulse presetn while the tile is still in flight.
We require:

* ``STATUS.BANK_CUT`` reads 1 and ``BANK_PENDING`` 0, ``BANK_CTRL`` reads 0
  and ERROR shows only the case's own bits.
* The tile in flight finishes and matches ``bank_b``. ACTIVE then falls and
  STATUS reads ``BANK_CUT`` alone.
* RUN = 1, without a commit, runs another ``bank_b`` tile that matches, so
  the entry was not written. BANK_CUT is still set after it.
* A completed load of the original line clears BANK_CUT.

Resets run
~~~~~~~~~~

The first part uses ``small``.

* rst_n in mid-traffic: the tile in flight is dropped. We commit as early as
  the block allows. The first write of ``CTRL.COMMIT`` starts in the first
  ``pclk`` cycle after rst_n rises and is repeated while it ends with PSLVERR.
  PSLVERR is accepted only within 50 ns of the release (the main domain's reset
  release plus three ``pclk`` cycles of STATUS lag). The stream drivers restart
  at the release, so the first CDEF transfer comes as soon as the block takes
  it. The whole tile is then checked, and WIDTH, HEIGHT and QSET must have
  kept their values.
* presetn in mid-traffic: the tile in flight must finish and match. The APB
  registers read their reset values, ACTIVE_CFG keeps the committed
  configuration, and ACTIVE falls once the tile is done. Setting RUN again
  without a commit must run the next tile. The first access after the release
  is a read of ID in the first ``pclk`` cycle.
* A longer rst_n, during which STATUS.MAIN_RESET must read 1, writes of
  ``CTRL.COMMIT`` and ``BANK_CTRL.START`` must end with PSLVERR and have no
  effect, and ACTIVE_CFG must read 0.
* R8: rst_n after ``wb_ready`` has been low for 400 cycles, with the output
  FIFO full and the inputs stopped. ``wb_ready`` stays low for 300 cycles
  after the next commit, and then the whole superblock is checked.
* R8: rst_n while idle (RUN = 0, ACTIVE read as 0), then a commit and a full
  superblock.
* Both resets in mid-traffic, with the first access after presetn a write of
  WIDTH.
* The bank flags through the other reset (below).
* Test-mode release: with ``test_mode`` high, presetn bypasses its
  synchronizer, so ``apb_pready`` must rise two ``pclk`` edges earlier than
  in functional use. Both releases are timed to the edge.

In every run, ``cdef_ready``, ``bnd_ready``, ``prm_ready`` and ``wb_valid``
must be low half a ``clk`` period after rst_n falls, not only once the reset
trees have settled.

Before the rst_n and idle resets the parameter driver offers words for a tile
that is never sent (nonseparable, random coefficients). Words that the block
takes ahead and then keeps through the reset would change the next tile.

The sweeps use a short tile, W 16 and H 16, classified in every plane, with a
flat picture plus noise of up to 4. We load every bank entry it uses for two
quantizer sets that ``small`` does not use. For the bank-load sweeps we pick
the class that all four lanes use most (every lane uses it at least 12 times
with the present picture). Its entry is loaded, in all lanes at once, with
one of two values in turn, and the bench model predicts the tile for each
value. For the commit sweeps the two outcomes are the two quantizer sets. We
check beforehand that each lane tells the two outcomes apart.

We first measure how long the request reads pending with no tile in flight
(4 ``pclk`` cycles on the present design). Then each sweep starts the resets
at 1.37 ns and 6.21 ns after every ``pclk`` edge from the one that completes the
request until 3 cycles after the measured time. The pulses have exactly the
minimum length, ``max(64 clk, 4 pclk)`` = 43.52 ns for rst_n and 40 ns for
presetn. The short tile then tells which value or configuration stands, and we
require:

.. list-table::
   :header-rows: 1

   * - sweep
     - outcome
   * - rst_n, bank load
     - The entry is wholly old or wholly new in every lane. An untouched entry
       has BANK_ABORT set, and so does every pulse in the first ``pclk``
       cycle, while the request is pending for certain. BANK_CUT stays 0.
   * - presetn, bank load
     - The entry is wholly old or new, and BANK_CUT is set exactly when it
       is untouched. ERROR reads 0. A later completed load clears BANK_CUT.
       With no tile in flight every load stands, so the drop itself is
       tested in the bankload run.
   * - both, bank load
     - The entry is wholly old or new, and the block works afterwards.
   * - rst_n, commit
     - COMMIT_ABORT is set for a pulse in the first ``pclk`` cycle. The
       recommit runs the tile with the new configuration.
   * - presetn, commit
     - ACTIVE_CFG shows the old or the new configuration, the tile runs as
       ACTIVE_CFG says, and ERROR reads 0.
   * - both, commit
     - The block works after a fresh configuration and commit.

In every sweep, once a request has stood at some offset it must stand at
every offset 10 ns or more later. Once an abort flag has been clear it must
stay clear from 10 ns later on. The 10 ns allows for one ``pclk`` cycle of
jitter in the crossings. Two cycles or more after the measured pending time
the request must have been applied and not aborted. After each experiment
STATUS must show no tile in flight and nothing pending, and the abort bits are
cleared by writing 1.

Bank flags through the other reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank load dropped by one reset stays reported through a later reset of the
other domain alone. A reset is alone while the other's pin is high, however
soon after the other's release it falls, and the two are together when both
pins are low at once for at least four ``pclk`` periods, each also for its own
minimum. ``BANK_CUT`` is kept by rst_n alone and ``BANK_ABORT`` by presetn
alone, and both resets together clear them. Each part below starts a
``small`` tile with ``wb_ready`` high one cycle in five and writes a load of
entry 0 or 5, in all four banks, about 200 ``clk`` cycles after the tile's
first CDEF transfer, so the load waits for the tile. ``small`` uses quantizer
set 1 and never reads these entries, so the checks rest on the registers.

* Cut load, then rst_n alone. After presetn alone, STATUS reads BANK_CUT with
  the tile still busy, and BANK_CTRL reads 0. The tile finishes. Ten
  ``pclk`` cycles after an rst_n alone, once MAIN_RESET reads 0, STATUS must
  read 0x20 and ERROR 0x000. A completed load then clears BANK_CUT.
* Aborted load, then presetn alone. BANK_CTRL reads 1 four ``pclk`` cycles
  after the write, and ERROR reads 0x100 eight cycles after an rst_n alone.
  About 20 cycles after that release comes a presetn alone, and eight cycles
  after it STATUS must read 0x00 and ERROR 0x100. A write of 1 to bit 8 then
  clears BANK_ABORT.
* Both flags. A cut load and then, in the same tile, an aborted load leave
  STATUS at 0x20 and ERROR at 0x100. Both resets then fall together and are
  held for 43.52 ns, the longer minimum, so that each meets its own minimum
  while the other is low. STATUS and ERROR must then read 0, and the run
  commits and checks a ``small`` tile.

The presetn pulses are 40 ns long and the rst_n pulses 43.52 ns. The three
reads, on the present RTL and on that of commit 4759cfc, where rst_n alone
cleared BANK_CUT and presetn alone cleared BANK_ABORT:

.. list-table::
   :header-rows: 1

   * - read
     - expected
     - present RTL
     - RTL of 4759cfc
   * - cut load, then rst_n alone
     - STATUS 20, ERROR 000
     - STATUS 20, ERROR 000
     - STATUS 00, ERROR 000
   * - aborted load, then presetn alone
     - STATUS 00, ERROR 100
     - STATUS 00, ERROR 100
     - STATUS 00, ERROR 000
   * - cut load and aborted load
     - STATUS 20, ERROR 100
     - STATUS 20, ERROR 100
     - STATUS 00, ERROR 100

These three parts keep the resets at least 20 ``pclk`` cycles apart. Twelve
more put the second reset close behind the release of the first, six in each
order. Each starts its own slow tile and load as above, and the first reset of
the pair drops the load.

* Order A. presetn alone cuts a load of entry 0, and rst_n falls alone a set
  gap after presetn rose. Once MAIN_RESET reads 0, at least ten ``pclk``
  cycles later, STATUS must read 0x20 and ERROR 0x000. A completed load then
  clears BANK_CUT.
* Order B. rst_n alone aborts a load of entry 5, and presetn falls alone a set
  gap after rst_n rose. Eight ``pclk`` cycles after presetn rises, STATUS must
  read 0x00 and ERROR 0x100. A write of 1 then clears BANK_ABORT.

The gap is taken at the pins, from the rise of the first reset to the fall of
the second. The six gaps run from less than one ``clk`` period to 45 ns, and
each part releases the first reset at its own phase after a rising ``pclk``
edge. At 45 ns the rst_n of order A still falls before the fifth ``pclk`` edge
after presetn rose (47.8 ns), where the APB side leaves reset. The rst_n of every part drops the tile in flight, so the twelve parts
add about 10 us of simulated time. The resets run then took 3.7 s of CPU time
(2.8 s before).

Each outcome below gives STATUS and ERROR in hex, with the phase of the first
release in ns after a rising ``pclk`` edge.

.. list-table::
   :header-rows: 1

   * - gap (ns)
     - A, phase
     - A, present RTL
     - A, RTL of 7edc73b
     - B, phase
     - B, present RTL
     - B, RTL of 7edc73b
   * - 0.5
     - 1.37
     - 20, 000
     - 00, 000
     - 4.40
     - 00, 100
     - 00, 100
   * - 2
     - 6.21
     - 20, 000
     - 00, 000
     - 7.30
     - 00, 100
     - 00, 100
   * - 5
     - 8.90
     - 20, 000
     - 00, 000
     - 2.20
     - 00, 100
     - 00, 100
   * - 10
     - 4.40
     - 20, 000
     - 00, 000
     - 1.37
     - 00, 100
     - 00, 100
   * - 20
     - 7.30
     - 20, 000
     - 00, 000
     - 6.21
     - 00, 100
     - 00, 100
   * - 45
     - 2.20
     - 20, 000
     - 00, 000
     - 8.90
     - 00, 100
     - 00, 100

On the RTL of 7edc73b the main side saw presetn through the last level of the
APB reset tree, which stays low until the fifth ``pclk`` edge after the pin
rises. An rst_n alone in that window was taken for both resets and cleared
BANK_CUT, so order A fails there at every gap (``BENCH FAIL: 6 errors``):

.. code-block:: text

   ERROR at 60203.281 ns: cut load, rst_n alone 0.5 ns after presetn (measured 0.50 ns, release 1.37 ns after a pclk edge): STATUS reads 00 and ERROR 000, expected 20 and 000
   ERROR at 68463.281 ns: cut load, rst_n alone 45.0 ns after presetn (measured 45.00 ns, release 2.20 ns after a pclk edge): STATUS reads 00 and ERROR 000, expected 20 and 000

Order B passes on 7edc73b as well, so its six parts do not tell the two
versions apart.

A probe copy of the bench, which is not committed, ran both orders at 13 gaps
from 0 to 45 ns, each at eight phases from 0.3 to 9.7 ns, and order A also at
every whole gap from 40 to 59 ns. The present RTL kept the flag in all 368
parts. On 7edc73b order A lost BANK_CUT at every gap up to 1 to 2 ns before
the fifth ``pclk`` edge after presetn rose (48 ns for a release 0.3 ns after
an edge, 40 ns for one 8.9 ns after), and order B kept BANK_ABORT in all 104
parts. We found no gap at which presetn alone cleared BANK_ABORT on either
RTL.

Orders C and D bring back the reset that dropped the load, alone, soon after
a reset of the other domain alone. Each of their parts first holds both
resets low together for 43.52 ns, loads every bank line of ``small`` and
entries 0 and 5, and commits with ``RUN`` (CTRL 0x101). It then starts the
slow tile and writes the load as above, and BANK_CTRL must read 1 four
``pclk`` cycles later.

* Order C. presetn alone cuts a load of entry 0, and STATUS must read
  BANK_CUT with the tile still busy. rst_n alone then drops the tile, and
  presetn falls alone again a set gap after rst_n rose. Ten ``pclk`` cycles
  after that presetn rises, STATUS must read 0x20 and ERROR 0x000. A
  completed load then clears BANK_CUT.
* Order D. rst_n alone aborts a load of entry 5, and ERROR must read 0x100
  eight ``pclk`` cycles after its release. presetn alone follows, and rst_n
  falls alone again a set gap after presetn rose. Ten ``pclk`` cycles after
  that rst_n rises, ERROR must read 0x100 and then STATUS 0x00. A write of 1
  then clears BANK_ABORT.

The first presetn of order C and the middle pulse of both orders last up to
2 ns longer than their minimum. The extra length is drawn from a generator
state of its own, seeded by ``+seed``, and moves the middle release against
the clock of the domain that keeps the flag (``clk`` for BANK_CUT, ``pclk``
for BANK_ABORT). The other pulses have exactly the minimum length. We chose
the gaps to cross the window after the middle release in which the RTL of
84d7746 took the returning reset for both resets, with points on both sides
of its end. The outcomes give STATUS and ERROR in hex, on the present RTL
(96d5643) and on that of 84d7746, with the phases of the Verilator runs.

Order C:

.. list-table::
   :header-rows: 1

   * - gap (ns)
     - release after a ``clk`` edge (ns)
     - RTL of 96d5643
     - RTL of 84d7746
   * - 0.3
     - 0.31
     - 20, 000
     - 00, 000
   * - 0.7
     - 0.54
     - 20, 000
     - 00, 000
   * - 1.0
     - 0.32
     - 20, 000
     - 00, 000
   * - 1.2
     - 0.54
     - 20, 000
     - 00, 000
   * - 1.8
     - 0.42
     - 20, 000
     - 20, 000
   * - 2.5
     - 0.37
     - 20, 000
     - 20, 000
   * - 30
     - 0.36
     - 20, 000
     - 20, 000
   * - 45
     - 0.18
     - 20, 000
     - 20, 000

Order D:

.. list-table::
   :header-rows: 1

   * - gap (ns)
     - release after a ``pclk`` edge (ns)
     - RTL of 96d5643
     - RTL of 84d7746
   * - 0.3
     - 5.99
     - 00, 100
     - 00, 000
   * - 2
     - 6.18
     - 00, 100
     - 00, 000
   * - 5
     - 6.73
     - 00, 100
     - 00, 000
   * - 10
     - 5.26
     - 00, 100
     - 00, 000
   * - 18
     - 6.81
     - 00, 100
     - 00, 000
   * - 22
     - 6.51
     - 00, 100
     - 00, 000
   * - 25
     - 5.71
     - 00, 100
     - 00, 100
   * - 30
     - 5.52
     - 00, 100
     - 00, 100
   * - 45
     - 5.53
     - 00, 100
     - 00, 100

On 84d7746 order C lost BANK_CUT at gaps up to 1.2 ns and order D lost
BANK_ABORT up to 22 ns, and the run ended with ``BENCH FAIL: 10 errors``, all
of them in these two orders:

.. code-block:: text

   ERROR at 83463.281 ns: cut load, presetn alone again 0.3 ns after rst_n alone (release 0.31 ns after a clk edge): STATUS reads 00 and ERROR 000, expected 20 and 000
   ERROR at 267783.281 ns: aborted load, rst_n alone again 22.0 ns after presetn alone (release 6.51 ns after a pclk edge): STATUS reads 00 and ERROR 000, expected 00 and 100

On 96d5643 every part keeps its flag and the resets run passes. The end of
each window moves with the phase of the middle release, so at another seed
the gaps next to it (1.8 ns in order C, 25 ns in order D) may fall on either
side. The 17 parts add 241 us of simulated time, and the resets run now
takes 7 to 9 s of CPU time in Verilator, depending on the machine's load
(4.0 s before them). The four-state simulator passes the resets run with
them as well.

Tile start sweeps
~~~~~~~~~~~~~~~~~

A tile's first CDEF transfer may be taken only if the main domain still sees
``RUN`` set and no commit or bank load pending at that edge. The main domain
sees a write through two synchronizer stages within three ``clk`` cycles, and
takes a commit or bank load no sooner than three cycles after that
(crossings.rst). With the block idle and ``cdef_ready`` high, the last part of
the resets run writes ``RUN`` = 0, a commit of the other quantizer set, or a
load of the other value of the swept entry, and offers the short tile's first
transfer at one ``clk`` edge in each experiment, from 3 periods before to 6
after the ``pclk`` edge that completes the write. We require:

* The short tile matches the old or the new outcome. With ``RUN`` = 0 it either
  runs whole or has no transfer until ``RUN`` is set again.
* A tile that ran with the old outcome started at most three ``clk`` periods
  after the write.
* After a commit or bank load, no tile started from three to four periods after
  the write, where the request is pending for certain.

On the present design the last tile with the old outcome starts 1.18 to
1.74 ns after the write, and the first with the new one about 40 ns after it.
These times move with the phase of ``clk`` against ``pclk`` when the sweeps
begin, which changes whenever an earlier part of the run changes length.

Errors run
~~~~~~~~~~

* Reset values of every register, unmapped addresses (0x028, 0x02C, 0x044,
  0x048, 0x100, 0x800, 0xFFC) reading 0 with PSLVERR, address bits 1:0
  ignored, and read-back of every RW field.
* Six out-of-range geometries (W 8, 20 and 2056, H 15, 0 and 8192, which
  HEIGHT takes as 0) are committed with the tile's data offered. ACTIVE_CFG
  must show them and every ready must stay low. Then a valid commit runs the
  tile.
* A commit with another QSET requested while a tile is in flight. CTRL.COMMIT
  and STATUS.COMMIT_PENDING read 1, and writes to WIDTH, HEIGHT, QSET and CTRL
  end with PSLVERR and change nothing. The tile must still match the old
  QSET. After it ends the commit is applied and SB_DONE reads 0.
* A next tile offered without a gap behind a tile in flight, during which
  ``RUN`` = 0, a commit of the same configuration or a load of a bank line
  with its own contents is written. The next tile must not start before the
  tile in flight has ended, and with ``RUN`` = 0 not until ``RUN`` is set
  again. Its output must match.
* One tile each with ``cdef_last`` moved from the last transfer to one a third
  of the way in, ``bnd_last`` missing, the Cb word's plane field set to 2, and
  mode 3 on the Cr unit, which is off in ``small``. A fifth tile has all four.
  The output must equal ``wb.hex``, ERROR must show exactly the expected bits,
  and the commit after it must clear them and SB_DONE.

Idle run
~~~~~~~~

RUN is written 0 while the first tile is in flight, and the next tile's
parameter words are offered already. The tile must finish, and then ACTIVE and
TILE_BUSY must fall. The second tile's data are then offered on all streams for
10 us with both clocks running and no APB access. No transfer may happen, every
ready and ``wb_valid`` must stay low, and STATUS must still show the block
inactive at the end. RUN = 1 then runs the second tile. The stretch is printed
as ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` for an idle power window.

Interface rules
---------------

Concurrent assertions hold in every run.

.. list-table::
   :header-rows: 1

   * - rule
     - window
   * - ``cdef_ready``, ``bnd_ready``, ``prm_ready`` and ``wb_valid`` are 0
     - from 16 ``clk`` cycles after rst_n falls until the edge that completes
       a commit write with W and H in range, and from 200 cycles after an
       out-of-range commit
   * - no transfer on any stream and ``wb_valid`` low
     - RUN = 0 for more than 60 ns and no tile in flight
   * - every ready low
     - as above, from 16 cycles after the last tile ended
   * - ``wb_valid``, ``wb_data`` (all 40 bits) and the sideband held until
       the transfer
     - rst_n high
   * - readies, ``wb_valid`` and, with ``wb_valid``, the sideband known
     - after the first reset has acted
   * - ``apb_pready`` is 1
     - every ``pclk`` edge with presetn high
   * - the readies and ``wb_valid`` change only within a quarter period after
       a rising ``clk`` edge, except that they fall while rst_n is low
     - after the first reset has acted
   * - ``wb_data`` and the sideband change only within a quarter period after
       a rising ``clk`` edge
     - after the first reset has acted
   * - ``bnd_ready`` is 1 only while a tile is in flight and the tiles
       started still have boundary transfers to come
     - rst_n high
   * - an output completed by a CDEF transfer leaves at the latest L + 3
       cycles after the last edge at which the CDEF slice can hand that
       transfer on (see Latency and throughput), so no transfer is dropped
     - runs that keep ``wb_ready`` high through the tile

A tile is in flight, for these checks, from its first CDEF transfer to its
last writeback transfer. PSLVERR is checked on every access against the
expectation that the run states. The bench drives every input on a falling
edge of ``clk``, so a ready that followed its own valid through logic would
change half a period after the rising edge. The quarter period allows for the
clock-to-output delay of the cell models in the netlist simulations.

Each new port rule was seen to fail on a bad input, applied to a copy of the
RTL and not committed:

.. list-table::
   :header-rows: 1

   * - rule
     - bad input
     - result
   * - change only after a rising edge
     - ``cdef_ready`` also ANDed with ``cdef_valid | !cdef_last`` at the pin
     - resets run fails 45 times, ``cdef_ready`` changed 0.340 ns after the
       edge (the workload passes, because the ready is already low whenever
       ``cdef_last`` stays high without valid)
   * - ``bnd_ready`` within a tile
     - the boundary slice admits whenever the port is open
     - workload and idle fail, first with ``bnd_ready`` high before the
       first tile starts, then after the tile's last boundary transfer
   * - no transfer dropped
     - the port slice never fills its skid entry
     - idle fails first on output transfer 18, which had not left 13 cycles
       after its CDEF transfer, and workload on mismatching outputs
   * - tile start sweeps
     - the window unit admits a tile's first transfer without
       ``start_next`` (``lr_window.sv``, ``cdef_first_ok``)
     - resets fails 4 times: after a commit and after a bank load, tiles
       started 2.18 to 2.62 ns after the write and ran with the new outcome
   * - next tile behind a request
     - the window unit admits transfers beyond the tile's last
       (``cdef_admit`` without the remaining-transfer terms)
     - errors fails: the next tile started 100 cycles before the tile in
       flight ended, behind ``RUN`` = 0 and behind a commit (idle and
       workload pass)

Latency and throughput
----------------------

A counter of ``clk`` rising edges stamps every CDEF transfer. An output
whose ``cdef_index`` is not FFFFFF leaves L + 3 cycles after the window unit
takes that CDEF transfer from the CDEF port slice, and the pins do not show
that edge. The bench therefore models the slice as plan.rst describes it:

* It holds at most two transfers and decides its ready a cycle ahead, so
  transfer n is taken after the edge at which it arrived, after the
  transfers before it, and at the latest at the edge before transfer n + 2
  arrived.
* Within a tile its ready is low only while it is full. Where transfer n + 2
  was held off by ``cdef_ready``, transfer n was therefore taken exactly at
  the edge before n + 2 arrived.

Where the two bounds meet (n + 2 arrived two edges after n) or n + 2 was held
off, the take edge is known, and the output must leave exactly L + 3 cycles
after it with L = 7 in every mode. ``FIGURE latency`` is the L of these
outputs. Elsewhere, after a gap in the source or for the last two transfers
of a tile, the take edge that L = 7 implies must lie within the bounds. We
check this in every run that keeps ``wb_ready`` high through the tile, and
the workload run prints L with the count and range per mode.

On the present design the take edge is known for every one of the 11,328
timed outputs of the workload, and each gives L = 7. Over the twelve runs it
is known for all but 6 of 226,682 timed outputs, which lie within the bounds
(2 each in edge32, edge60 and units). Every run prints these counts. 470 of them waited in
the slice while the window unit paused, by up to 111 cycles, so they left
later than L + 4 cycles after the pins, as interface.rst allows. Note that
the check holds the slice to plan.rst. A slice whose ready stayed low for a
cycle after it stopped being full would still meet interface.rst, but fails
here, because the take edge that the model infers is then a cycle late.

``sb_cycles`` is the number of cycles from the first CDEF transfer to the last
writeback transfer, divided by the superblock count and rounded. ``sb_cycles_max``
is the longest span between consecutive ``wb_last`` transfers, the first taken
from the first CDEF transfer. Both come from the workload run, whose inputs are
never starved and whose output is never stalled. They count from the first
CDEF transfer at the pins, a cycle before the window unit takes it, and kept
their values (1621 and 1763) through the port slices. The budget of 1,689
cycles is a goal for sign-off, which the bench prints but does not enforce.

Schedule
~~~~~~~~

stores.rst derives the cycles of each superblock 64 rows high when the input
is never starved and the output never stalled. A superblock takes the larger
of its CDEF transfers and its steps. The steps take its windows (one a
writeback transfer), the rows pushed without output in the first superblock
row (80 cycles in a column 64 wide) and, in a last column narrower than 32,
the waits of the steps that stage a new kept word. The last row adds a set-up
of 18 cycles of luma apron priming and about 11 of luma priming. In the
workload, edges, units, taps and rows3 runs, and in the ``edge8`` tile of the
edge60 run, the span of every superblock 64 rows high between its
``wb_last`` and the one before (the first from the first CDEF transfer) may
exceed that figure by at most 36 cycles. Superblocks of a shorter last row are
not checked, since the derivation does not cover them (units spends up to 67
cycles on its 8-row superblocks). On the present design the largest excess is
31 cycles, in superblock (1, 2) of workload and (3, 2) of taps, and 13 in a
narrow column, in superblock (1, 1) of ``edge8``. The bench prints the
largest excess of every tile as ``schedule:``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value in the bench check of runs/ports-bench.rst
   * - ``sb_cycles``
     - workload
     - 1621
   * - ``sb_cycles_max``
     - workload
     - 1763
   * - ``lanes``
     - workload
     - 4
   * - ``latency``
     - workload
     - 7
   * - ``tile_start_ns``, ``tile_end_ns``
     - workload
     - 13118, 21935 (a power window without the bank loads)
   * - ``idle_start_ns``, ``idle_end_ns``
     - idle
     - 14553, 24553

Building and running
--------------------

``tb/bench.mk`` is included by the top-level Makefile. ``make bench`` builds
the bench with Verilator (two build jobs) into ``build/bench/obj`` and runs all
twelve runs with ``+period_ns=0.68``, with one log per run in ``build/bench/``.
``make bench-four-state`` runs the same runs in the four-state simulator that the
tools include names (see ``tools/README.rst``), on two threads. Each run passes
the seed of its plusargs to the simulator, else 1. The build lists are the RTL,
our own simulation models of the SRAM and clock gate from ``sim/``, and the
bench.

With the port checks and the tile start sweeps the twelve runs took 9.7 s of
CPU together in Verilator, against 8.7 s for the bench before them on the
same RTL, and the harness reported 13.0 s of simulation
(``runs/ports-bench.rst``). Earlier, the twelve runs took 13.6 s of CPU
together in Verilator, against 10.0 s for
the bench before the late boundary rows and the schedule check, both measured
back to back on a machine loaded by layout runs (``runs/mutants-3.rst``). The
longest are the stalls and resets runs at about 3 s each. The harness
reported 15.3 s of simulation for the twelve runs in the same conditions,
against its limit of 40 s. Building takes about 50 s. Both simulators give
the same error counts on every run. With the ``edge8`` tile in the edge60
run the twelve runs took 10.4 s of CPU together in Verilator, 0.6 to 1.0 s of
it in that run, and 17 to 23 s of wall time in the four-state simulator.

Most loops in the bench carry Verilator's ``unroll_disable`` comment, and the
APB bus is driven by one process. Verilator inlines every task and function
at each call and unrolls short loops, and without these measures the bench
alone grew to 50 MB of C++.

Netlist simulations
-------------------

Four more benches run on the final netlist from ``make signoff``. The cells
come from the platform's Verilog, renamed for the L and SL flavours, or
from the SEQ Liberty for the flops, and the SRAMs and clock gates from our
own models.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - result on the layout of run route-2
   * - ``scan-shift``
     - Each chain is traced from its ``scan_in`` through buffers and
       inverters, and a random pattern is shifted through all eight at 5 ns
       with ``scan_en`` and ``test_mode`` high. Every bit must leave
       ``scan_out`` after the traced length, with the traced inversion.
     - pass, 8,328 cycles, no bit lost
   * - ``reset-four-state``
     - The four-state simulator starts the netlist from X, holds both resets
       for 300 ns and releases them. From 43.5 ns on, ``cdef_ready``,
       ``bnd_ready``, ``prm_ready``, ``wb_valid``, ``wb_last``, ``wb_eol``,
       ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` must never be
       unknown. ``wb_data``, ``wb_mask``, ``wb_plane`` and ``scan_out`` are
       only counted, since they carry unreset data.
     - pass (the first run found ``wb_last`` and ``wb_eol`` unknown, which
       the RTL now resets)
   * - ``netlist-latency``
     - The workload run on the routed netlist must print the same
       ``FIGURE latency`` as on the RTL.
     - pass, 7 and 7
   * - ``idle-power``
     - The switching activity of the idle window of run idle and of the
       tile window of run workload, both on the routed netlist, gives the
       standard-cell power of each at TT with extracted wires and the clock
       tree. Idle must stay at most 15% of full load.
     - pass, 1.589 mW against 78.408 mW (2.03%)

Each of these, and each of the project's layout and view checks, has a
planted bad input that sign-off's release run applies (next section).

Faults in the project's checks
------------------------------

Every check the project writes is run once on a bad input by sign-off
itself. The faults are listed as ``[[fault]]`` in signoff/reedmace_lr.toml,
and ``signoff run ... --release`` plants each in a copy of the project and
its routed build, runs the command on a clean copy (it must pass) and on
the faulted one (it must fail and print the given text). All need the
routed build, so they run only under ``--release``. The damage scripts and
patches are in tests/faults/. They name route-5's instances and stop with an
error if a name is gone, so a new layout may need them renamed.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - bad input
   * - ``stage-fill``
     - ``stage7_multicycle``
     - a two-cycle setup path on stage 7's sample registers in
       constraints/func.sdc, so stage 7 uses 275 ps of the period
   * - ``register-fanout``
     - ``copy_loads_merged``
     - the loads of the first layout copy of lane 0's ``s4_coeff[25]``, a
       register at the 32-sink limit, moved onto its source register's net
       in the DEF (44 sinks on the layout of ports-flow-2c)
   * - ``slvt-share``
     - ``filter_slvt``
     - every RVT and LVT cell of ``u_filter`` swapped to SLVT in the DEF
       (42.8%)
   * - ``utilization``
     - ``core_rows_cut``
     - the top 60 row levels removed from the DEF (73.2%)
   * - ``check-floorplan``
     - ``sram_moved``
     - a bank SRAM of lane 3 moved 10.8 um east, out of its column, in the
       placed DEF
   * - ``check-flow``
     - ``router_short``
     - one short between two nets added to the router's final violation
       report
   * - ``scan-shift``
     - ``scan_enable_low``
     - one chained flop's scan enable tied low in the netlist. The chain
       tracer still passes and the shift simulation fails chain 3.
   * - ``reset-four-state``
     - ``reset_pin_open``
     - the main-reset input of the gate nearest the writeback slice's
       ``wb_last`` flag register left open in the netlist; on the layout of
       ports-flow-2c that gate also feeds the ``wb_eol`` flag, so both stay
       unknown
   * - ``netlist-latency``
     - ``latency_figure``
     - the netlist run's ``FIGURE latency`` changed from 7 to 8 in its log.
       This exercises the comparison step alone, not the netlist build or
       run.
   * - ``idle-power``
     - ``idle_from_full``
     - the full-load activity given as the idle one, and the idle power run
       again (100% of full load)
   * - ``views-check-gds``
     - ``views_gds_pin_outside``
     - ``cdef_valid``'s pin shapes in the merged GDS stretched 1 um past
       the die
   * - ``views-check-lef``
     - ``views_lef_pin_moved``
     - ``bnd_valid`` moved one M4 track along the edge in the LEF abstract
   * - ``views-check-ports``
     - ``views_liberty_arcs_dropped``
     - the setup and hold groups of ``prm_valid`` removed from the SS model
   * - ``views-check-sdc``
     - ``views_sdc_sram_derate_lost``
     - the SRAM derates removed from the written func SDC
   * - ``views-check-timing``
     - ``views_liberty_delay_short``
     - ``wb_valid``'s late clock-to-output made 10 ps short in the SS model
   * - ``views-check-note``
     - ``integration_route4``
     - route-4's pin tables in doc/integration/ beside the views of the
       layout of ports-flow-2c

The view and note faults run the comparison on the files present (``make
views-recheck-*``), and the netlist latency and idle power faults the
comparison step alone (``make netlist-latency-check``, ``make
idle-power-check``), because in a copy of the build make would otherwise
rebuild the netlist bench or the views. A fault's command that fails
through make exits with status 2, which sign-off counts as a failure like
any other.

Port registers
--------------

``make port-registers`` (``scripts/port_registers.mk``) checks in a
gate-level netlist that ``cdef_ready``, ``bnd_ready``, ``prm_ready`` and
``wb_valid`` come from registers. ``scripts/port_registers.py`` traces the
fan-in of each port back through combinational cells, whose pin directions
and functions it reads from the kit's SS Liberty files, and stops at the
output of a register or macro. Every path must end at a register output or a
constant. An input port, an undriven net, a latch, a clock gate, a cell
missing from the libraries or a combinational loop fails the port. The
script prints the registers of each cone and its depth in gates, and exits 1
on a failure. ``NETLIST`` names another netlist than the default,
``build/flow/synth/synth.v``. ``make signoff`` and ``.ci/run`` run it on the
synthesized netlist.

``test_mode`` and ``scan_en`` are held at 0, as in functional use. An input
of a cell that cannot change the cell's output under these constants is not
followed, and pins on one net are toggled together. This drops the
test-mode bypass of the main reset synchronizer, so the synchronizer's
output is its second stage, a register. Without the holds the check reaches
``rst_n`` and ``test_mode`` through that bypass, which interface.rst allows
in test only.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - synthesized netlist of branch ``bench`` (``make synth``)
     - pass in 11 s. Each port has two registers and is 3 gates deep: its
       own register (``u_cdef_slice.in_ready``, ``u_bnd_slice.in_ready``,
       ``u_param.prm_ready``, ``u_output.u_slice.out_valid``) and
       ``u_main_reset_sync.stage_second``
   * - the same, damaged by ``tests/faults/cdef_ready_from_valid.py``, which
       puts the AND gate that drives ``cdef_ready`` on ``cdef_valid`` in
       place of the slice's ready register
     - fail: ``input port cdef_valid via _3757_.A``; the other three ports
       pass

Reset pin proofs
----------------

The bench cannot show what a synchronizer does when its first stage
samples a pin that is changing, and two lone resets only stay apart at the
flags' clears through that. ``make proof-reset-pins`` proves both clears by
k-induction in SymbiYosys with Yices (``formal/reset_pins/``), with the RTL of
``lr_apb_main`` and of ``lr_apb_regs`` copied from ``rtl/``. In the harness
each first stage of a pin synchronizer may take the old or the new value
when the pin changes, a pin holds for at least three edges after a change,
and the domain's own reset tree is free (lone resets) or low while its pin
was low at any of the last five edges (both resets). The APB harness drives
``pclk`` and ``clk`` from one clock. The clear of ``BANK_ABORT`` reads only
registers on ``pclk``, so this does not change it.

.. list-table::
   :header-rows: 1

   * - task
     - what it shows
     - result
   * - ``main_alone``, ``apb_alone``
     - with the pins never low at once, ``BANK_CUT`` (main side) and
       ``BANK_ABORT`` (APB side) never clear under their own tree's reset
     - PASS, k-induction at depth 8, under 1 s each
   * - ``main_together``, ``apb_together``
     - both pins low on four edges in a row clear the flag by the next edge
     - PASS, k-induction at depth 8, under 1 s each

The target then runs two variants that must fail, each on a copy of the RTL
written with sed. Without ``resets_low_held`` in ``resets_together`` both
lone-reset tasks fail at step 5 (a late first stage lets two lone resets
overlap on one edge), and with a clear that never fires both joint-reset
tasks fail. Any other outcome, a time-out included, fails the target. The
whole target takes about 6 s. Four edges of ``pclk`` are what four ``pclk``
periods of both pins low give at least, and ``clk`` has more than five times
as many.

What is not checked
-------------------

* The values of masked-off samples.
* The test ports, beyond the test-mode release of the resets run.
  ``scan_en`` is held at 0 and ``scan_out`` is not looked at.
* Reserved register bits, and writes to read-only registers, whose response
  interface.rst does not give.
* The flags after the both-resets sweeps. Their pulses hold both pins low at
  once for 40 ns (four ``pclk`` periods), rst_n for 43.52 ns and presetn for
  40 ns, so they count as both resets together, with presetn rising 3.52 ns
  before rst_n. The sweeps check that a bank entry is wholly old or new, that
  STATUS shows no tile and nothing pending, and that the block works after a
  fresh commit. They print ERROR and STATUS after every pulse (ERROR 0
  and STATUS 0x01 in all 40 on the present RTL) but fail on neither. No flag
  is set before these pulses, so a check there would show only that a pulse
  of both resets sets none.
* Flags cleared by both resets, beyond the both-flags part, which holds both
  pins low for 43.52 ns and releases them at once. No part sets COMMIT_ABORT
  before both resets, so its clearing by them is not checked.
* One reset alone at gaps or phases other than those of orders A to D, and
  the phase of the second reset of orders A and B against ``clk``, which the
  bench does not set.
  The probe above is not part of the bench.
* Resets that overlap for less than four ``pclk`` periods, which are neither
  alone nor together.
* Reset pulses shorter than the minimum, and clock periods other than the one
  given.
* The throughput budget, which is a sign-off goal, and the cycles of
  superblocks less than 64 rows high.
* The rates of the parameter and boundary ports (mutants 93 and 29).
* Geometries other than those of the cases and the short tile. The bench
  model covers only one-superblock tiles of a single stripe.

Mutants and coverage
--------------------

The sign-off harness draws 30 mutants over all modules and 20 more in
control logic. Its first run on this bench caught 23 of the 30. The
survivors showed four gaps, each closed by a check above: no tile wider than
sixteen superblock columns, no width whose single-column decode shows only
in its high bits, readies checked only once the reset trees had settled, and
no run with ``test_mode`` high. The second run caught 27 of 30 and 16 of 20
(bars 26 and 14), and coverage passed its line and branch bars.

The seven survivors of the second run are answered below. Each was applied
by hand to a copy of the RTL, and the bench was run against the copy
(``runs/mutants-3.rst``). With the bench as it stood before these changes,
a copy that prints every change of the handshake signals (not committed) also
compared the port activity of every run, cycle by cycle, with that of the
real RTL. The
harness names the picker mutant by its line only, and its netlist shows the
change on client 5 alone. Applied to every client, the same change fails
every case run.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports
     - answer
   * - window issue, ``pass_mark`` increment constant 1 to 0
       (``lr_window_issue.sv``, ``cur_mark[9:7] + 3'd1``)
     - ``pass_mark`` lags one pass, so the apron primers and the parameter
       pops wait a pass longer. Superblocks of the last row take 17 to 34
       cycles more (workload: 1,662, 1,681, 1,680 and 1,794).
     - caught by the schedule check in workload, taps and rows3
   * - stripe-store picker, busy macro not excluded for client 5, the
       tap-reference primer in its main phase (``lr_window_pick.sv`` in
       ``u_stripe_pick``)
     - A tap-reference read granted on a macro that a boundary write takes
       in that cycle does not happen, and the primer takes the port's read
       data of that cycle, so the tap rows of chroma go wrong.
     - caught by the late boundary rows of ``rows3`` in stalls
   * - line copy, ``inflight`` inverted in the ``pending`` condition
       (``lr_window_copy.sv``)
     - The copy starts its line-buffer write in the cycle the third read
       returns instead of the cycle after. The rows are taken at the same
       edge, so the written data are the same. A superblock of a
       single-column tile ends one cycle earlier (bankload: 1,791 cycles
       against 1,792).
     - not caught; the faster copy is a valid design (see below)
   * - parameter FIFO, ``prm_ready`` after an accepted word stuck at 0
       (``lr_param.sv``)
     - ``prm_ready`` falls for one cycle after every transfer, so a word is
       taken every second cycle. The FIFO still fills to six words.
     - not caught; interface.rst gives the port no rate (see below)
   * - window issue, ``advance`` with ``head_valid`` stuck at 1
       (``lr_window_issue.sv``)
     - none
     - equivalent (see below)
   * - window issue, ``next_holds[0]`` with ``staged_valid[0]`` stuck at 1
       (``lr_window_issue.sv``)
     - none
     - equivalent, proved by ``make proof-mutant102`` (see below)
   * - CDEF input, ``done`` never set (``lr_window_input.sv``)
     - none
     - equivalent (see below)

The copy and parameter mutants change only when things happen, and in the
direction that interface.rst allows. A ready may fall at any time, and
nothing fixes the cycles of a single-column superblock or the rate of the
parameter port. A check that caught them would pin the present design's
cycles rather than the specification, so we leave them.

``advance`` with ``head_valid`` stuck at 1 changes nothing. While the step
queue is empty the item pointer is 0, since every way out of a valid head
(a pop or a restart) clears it. ``head_ok_late`` is then 0 as well, because it
is registered from ``head_valid`` and a pop with no next step loads 0. The
other term needs a CDEF transfer that completes a window, and ``cdef_ready``
for it was decided in the cycle before from a match that needs a valid step.
So ``advance`` is 0 whenever ``head_valid`` is 0.

``done`` never set changes nothing either. After the tile's last CDEF
transfer the position registers step on to row 0 of the next superblock, as
they do in the real RTL, and ``done`` only clears ``here_valid`` and
``after_valid``. These reach nothing but the ``cdef_ready`` decision, which
also needs a queued step at that position. The queue holds only steps of the
tile's last superblock, whose superblock parity differs, and row 0 is not
one of the rows (luma 61 to 63, chroma 30 and 31) that are taken without a
window. ``cdef_ready`` therefore stays low until the restart at the end of
the tile clears the position.

``next_holds[0]`` with the staged valid stuck at 1 changes no port. The term
is read only in a cycle that pops the head step, where it sets
``head_ok_late`` and the ``cdef_ready`` of the next step's first item, and
only when the next step needs its luma word. The mutant can therefore differ
only in such a pop cycle, with the tag naming the next step's word while that
word is not settled. There are two ways for the word to be unsettled, and
neither meets a pop.

Once a word has been staged, the flag is low only in the cycle after a read
is granted, and the tag then still names the previous word. No read is issued
for the word that the tag names, so a read for the next step leaves the tag
on another word. A read for the head step at item 0 holds the head there
until the word arrives, and a luma step that pushes a row has at least two
items, so that step cannot pop.

rst_n clears the valid flag but not the tag. The first word staged after it
is that of luma step 0 of superblock (k, 1), address 194, and its read is
issued as the step enters the queue behind the last step F of (k, 0). F is a
chroma step of 8 items, and the generator keeps enough items queued ahead of
its set-up and leading rows that F still has at least 6 items to go when
step 0 enters. F therefore pops 5 cycles after that at the earliest. The
staging read is the picker's first client. Macro C can only be busy with
write-backs (three at most) in those cycles, because the CDEF line writes to
it end with the Cb rows, so the word is staged within 5 cycles as well.

We also checked the reset case in simulation with a probe copy of the bench,
which is not committed. rst_n was applied at every cycle in which the tag
holds 194 after the row-0 read of the workload tile (8 cycles, every second
one in the runs with gaps). Each reset was followed by one of five tiles of 2
or 3 superblock columns, among them 64 and 62 rows high with aprons and 72
wide with an 8-sample last column, and for two of them also with random input
gaps and writeback stalls. The port activity of the mutant matched the real
RTL cycle by cycle in all 93 runs and in the twelve bench runs.

The mutation run still counts the mutant as a survivor, since no run of the
bench can catch it. The same probe runs showed a weakness of the bench's own
schedule check: on a 72 x 64 tile the real RTL took 530 cycles for superblock
(0, 1), 130 over that check's bound, with every output sample right. The bound
counted windows only, while the short steps of a narrow last column wait for
their staged kept words. stores.rst now derives these waits, and the check
adds them for every superblock 64 rows high, also in tiles with a shorter last
row (see Schedule). The edge60 run checks its own 8-wide column in the first
row, which takes 499 cycles against a derived 497, and then runs ``edge8``
(72 x 128), whose 8-wide column takes 499 and 537 cycles against 497 and 524,
the second in the last row with its aprons.

The third run (``runs/mutants-3.rst``) caught 29 of 30 and 16 of 20. Coverage
reached every line (1,539 of 1,539) and 749 of 751 branches, now including the
``BANK_CUT`` branch of ``lr_apb_main.sv``.

The RTL change of runs/rtl-constants.rst moved the harness's numbering by
one. The same five mutants survived and were numbered 11, 93, 102, 103
and 110; the mutant that ``make proof-mutant102`` proves equivalent is 103,
and the head-valid mutant, equivalent as argued below, is 102. The proof
target keeps its former number.

The port registers of commits efe4663 and 285693c changed the draw. The
fourth run, on the bench with the port checks above (``runs/ports-bench.rst``),
caught 28 of 30 and 16 of 20 (bars 26 and 14). Coverage reached every line
(1,568 of 1,568) and 764 of 766 branches. Six mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 13 (was 11)
     - line copy, ``inflight`` inverted in ``pending``
     - not caught, the faster copy is a valid design (above)
   * - 29
     - boundary slice, ``port_open`` inverted in bit 2 of its admission
       (``rtl/reedmace_lr.sv``)
     - not caught, changes only the boundary port's rate (see below)
   * - 93
     - parameter FIFO, ``prm_ready`` after an accepted word
     - not caught, the port has no rate (above)
   * - 102
     - window issue, ``advance`` with ``head_valid`` stuck at 1
     - equivalent (below)
   * - 103
     - window issue, ``next_holds[0]`` with ``staged_valid[0]`` stuck at 1
     - equivalent, proved by ``make proof-mutant102``, whose number is
       unchanged
   * - 105
     - lane 0, stage 2 clock gate enable with ``!rst_n`` stuck at 1
       (``rtl/lr_lane.sv``)
     - equivalent (see below)

The CDEF input mutant with ``done`` never set is no longer drawn. Since
efe4663 ``done`` also decides the CDEF slice's admission, so the argument
below no longer holds. Applied by hand it fails the errors run, where the
next tile behind a request starts 98 cycles before the tile in flight ends,
and passes every other run.

Mutant 29 sets bit 2 of the boundary slice's admission to 0 whenever the
port is open, and to the boundary unit's own bit when it is closed. The
slice only consults bit 2 while it holds a transfer, which happens only in a
tile, where the port is open. So within a tile the slice takes no transfer
while two are held or on their way, and a source with no gaps gets two
transfers in three cycles where the unit would take one a cycle. Nothing
else changes, and all twelve runs pass with it applied by hand. At the pins
the mutant looks like the real slice in front of a boundary unit that takes
two transfers in three cycles. No document gives the boundary unit's rate,
and interface.rst gives the boundary port none, so a check would pin the
present unit's intake. We leave it, as the parameter FIFO mutant.

Mutant 105 keeps the stage 2 clock gate of lane 0 open. The only register
behind it, ``s2_difference``, is read only by the stage 3 register. The stage
enables come from a shift register in the delay line (``s1_active`` to
``s6_active``) that never stalls, so stage 3 loads exactly one cycle after
stage 2 loaded a window, and in that cycle ``s2_difference`` holds the same
value with or without the mutant. Only the power changes. All twelve runs
pass with it applied by hand. The harness's proof of such an enable did not
finish within its minute, so it counts the mutant as a survivor.

Mutant 102 proof
~~~~~~~~~~~~~~~~

Both cases are proved by k-induction in SymbiYosys with Yices. The harness
is committed in ``formal/mutant102/`` and runs with ``make proof-mutant102``
(``formal/formal.mk``). The target writes the mutant copy of
``lr_window_issue.sv`` from ``rtl/`` with sed into the run folder
(``build/formal/mutant102/`` unless ``MUTANT102_DIR`` names another), and
stops if the edit does not change exactly the ``next_holds[0]`` line. Every
check compares the mutated term with ``staged_valid[0]`` and the tag match
at each pop that reads it, so the mutant can differ from the RTL nowhere.

.. list-table::
   :header-rows: 1

   * - task
     - what it shows
     - harness
     - mode, depth
     - result
   * - ``proof``
     - the term is right at every pop after a word has been staged since the
       last reset, with any legal step in the queue
     - ``issue_harness.sv``
     - prove, 12
     - PASS, 1 s
   * - ``cover``
     - such a pop with the term true is reached
     - ``issue_harness.sv``
     - cover, 16
     - reached at step 6, 1 s
   * - ``steps``
     - the generator facts below, for any consumer that takes one item a
       cycle at most
     - ``steps_harness.sv``
     - prove, 12
     - PASS, 2 s
   * - ``reset``
     - the term is right at every pop, with ``rst_n`` free at every cycle,
       the step generator, the kept stager and the CDEF input
     - ``issue_harness.sv`` with ``STEPS``
     - prove, 12
     - PASS, 7 s
   * - ``untagged``
     - the ``proof`` check without the tag condition, which must fail
     - ``issue_harness.sv`` with ``UNTAGGED``
     - bmc, 16
     - FAIL at step 7, 1 s

The whole target takes about 15 s. Each sby run stops after 20 minutes, and
an outer time-out one minute longer ends a stuck solver. The target fails
unless ``proof``, ``cover``, ``steps`` and ``reset`` report PASS and
``untagged`` reports a counterexample on its own assertion, so a time-out or
an undecided proof is a failure. ``make proof-mutant102-untagged`` runs the
failing variant alone.

The ``reset`` harness checks these invariants along with the property:

* The queue and the generator. Queued steps keep their order, superblock,
  column and item counts (8 for chroma and 16 for luma in a full column). In
  the gaps before the apron chroma passes and before the luma pass of the next
  superblock, the items left in the queue exceed the cycles the generator
  needs to emit, by 8 and by 7. The step ahead of the first luma step of a
  superblock is therefore the final chroma step of a full column with at
  least 6 items to go. These facts are also the ``steps`` task.
* The CDEF input. Its position, compared as superblock, plane, row and
  transfer, lies between the superblock before the head step's and the start
  of the one after it. Once Cr step 0 has popped, the input has taken at
  least the first two transfers of Cr row 0 in a full column. A Cb line
  write is pending only within two transfers of the Cb row that caused it,
  so none is pending while the first luma step of a superblock waits.
* The stager. A head that needs its luma word has it staged once it leaves
  item 0. While the first luma step of a superblock waits in the queue, the
  cycles since it entered plus the items left in the step ahead are at least
  6, and the word is staged from the fifth cycle on.

The harnesses stand in for the rest of the window unit. The progress
counters, credits, parameters, copy pointer and stream valids are free
inputs, and the chroma and tap staging grants are free. The line buffer C
priorities (the CDEF line write, then the write-backs in order, then the
staging read) are written out from ``lr_window.sv`` rather than instantiated,
and the configuration inputs only take legal values. The window clock gates
are held open, since the registers behind them feed no control path. These
abstractions were checked by reading the RTL and are not proved.

Two changes to the ``reset`` task show that it is not vacuous. With an
extra free delay on the staging grant, or with the tag condition dropped
from the mutant as well, it fails in induction. A simulation of the
generator alone, with a consumer that never stalls, gave exactly 6 items to
go when step 0 of superblock (0, 1) entered on a 128 x 62 tile, so the bound
of 6 is tight. Neither the changes nor the simulation are committed.

abc pdr did not decide the reset case. Earlier runs were stopped after 25 to
47 minutes, and runs on the generator's head start and on the CDEF line writes
were stopped after 9 and 7 minutes. k-induction with the invariants above proves
it in seconds.
