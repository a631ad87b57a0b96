Window unit stores and schedules
================================

The window unit (``lr_window``) turns the CDEF and boundary streams into one
window a cycle on the window bus. It keeps the rows that the windows still
need in register row buffers, reads the rows of the superblock row above from
the line buffers and the stripe-boundary stores, and reads the superblock's
own luma back from the superblock luma stores for the luma taps of chroma. It
owns 12 of the 16 SRAMs: six stripe-boundary stores, four line buffers and
two superblock luma stores.

These notes give the pass and step structure, the row buffers, the word
layout of every store with its read and write schedule over one superblock,
where the kept columns live, and the cycle count. Rows and columns are local
to the superblock (k, x) unless said otherwise, and C is the number of
superblock columns of the tile.

Passes and steps
----------------

A superblock is issued as a sequence of passes, each a sequence of row steps.
A step pushes at most one new row into a row buffer, one sample group (four
samples) an item, and, where it is an output step, issues the windows of one
output row, one item a cycle. The row that a step pushes comes from the CDEF
input register, from a synchronous store read, or the step pushes nothing
because the fetch rule repeats a row it already holds.

.. list-table::
   :header-rows: 1

   * - pass
     - output rows
     - rows pushed by its steps
     - rows primed before it
   * - Y
     - -3 (0 when k = 0) to ``min(60, h-1)``
     - CDEF 0 to ``min(60, h-1)``, pre-CDEF 61 and 62 (stripe store)
     - pre-CDEF -5, -4, line rows -3 to -1
   * - Cb, Cr
     - -2 (0 when k = 0) to ``min(29, h/2-1)``
     - CDEF 0 to ``min(29, h/2-1)``, pre-CDEF 30 and 31
     - pre-CDEF -4, -3, line rows -2, -1
   * - Y apron
     - 61 to ``h-1``
     - none
     - pre-CDEF 59, 60, CDEF 61 to 63
   * - Cb, Cr apron
     - 30 to ``h/2-1``
     - none
     - pre-CDEF 28, 29, CDEF 30, 31

The apron passes exist only in the last superblock row with h of 62 or 64.
With k = 0 the first three luma and two chroma steps push CDEF rows 0 to 2
(0, 1) without output. The CDEF rows 61 to 63 and 30, 31 go only to the
stores: they arrive while the last three luma or two chroma output rows are
issued, so that an interior superblock takes exactly its 1,536 input
transfers.

A step carries a row map: for each window row the row-buffer slot that
holds the row which the fetch rule gives for it. The map handles the stripe
edge, the picture edges and the first row of the tile without extra steps.
The step generator (``lr_window_steps``) clamps one virtual row a cycle into
the map and keeps two steps ahead of the issue stage in a queue. Luma steps
have 16 items, chroma steps 8; the tile's last column has ``w/4 + 1`` and
``w/8 + 1``, the last item repeating the edge column.

The luma taps of chroma follow the chroma steps: chroma row r needs luma
rows ``2r-2`` to ``2r+2``. Rows ``2r+1`` and ``2r+2`` are read in the same
cycle as the window, one word from each superblock luma store (or from the
two luma line-buffer macros for rows -3 to -1); the three older rows come
from the tap row buffer.

Row buffers
-----------

.. list-table::
   :header-rows: 1

   * - row buffer
     - slots
     - a slot
     - bits
     - slot of a row
   * - luma rows
     - 8
     - 16 groups and a 6-sample margin
     - 5,600
     - ``(row + 5) mod 8``; apron rows by table
   * - chroma rows, one a plane
     - 2 x 4
     - 8 groups and a 4-sample margin
     - 2,880
     - ``(row + 4) mod 4``
   * - tap references
     - 2
     - 16 groups and a 6-sample margin
     - 1,400
     - pre-CDEF rows -5, -4 (apron: 59, 60)
   * - tap rows
     - 3
     - 8 words of 8 samples and a margin
     - 2,100
     - written rows in turn, mod 3

The margin holds columns -6 to -1 (chroma -4 to -1) of the row, that is the
kept columns of the superblock to the left or, in the first column, column 0
repeated. Every group and margin register has its own clock gate, so a slot
is written a group at a time and read through a one-hot group select.

A chroma step writes its new row over the oldest one in the same cycle as
the window reads that row, so four chroma slots suffice; the tap rows work
the same way. The luma buffer has eight slots so that the next superblock's
priming can overlap the apron passes. The group select is one register copy
per row buffer (two for the luma one), and the selected groups are
registered for the item in flight before they reach the window register, so
that the wide read muxes have a cycle of their own.

Superblock luma stores
----------------------

Two macros, E for even and O for odd luma rows, hold the superblock's CDEF
luma, 8 samples a word (bits 79:0, sample 0 in bits 9:0):

.. list-table::
   :header-rows: 1

   * - macro
     - address
     - contents
   * - E
     - ``8 (row / 2) + m``
     - even row, columns ``8m`` to ``8m+7``
   * - O
     - ``8 (row / 2) + m``
     - odd row, columns ``8m`` to ``8m+7``

.. list-table::
   :header-rows: 1

   * - access
     - when
   * - write, one word every second luma transfer
     - during the superblock's luma input
   * - read rows ``2r+1`` and ``2r+2``, one word each a cycle
     - chroma steps from row -1 on, in Cb and Cr (and the apron chroma passes)
   * - read rows 61 to 63 for the luma apron rows
     - from the luma pass's steps 61 and 62 and in the free cycles of the chroma passes
   * - read rows 61 to 63 for the line-buffer copy
     - from the Cr pass's step 1 on, in the free cycles of the next luma input
   * - last read of the old words
     - the copy; the next superblock's rows 61 to 63 are refused (the issue
       stage's ready low) until it is done

The next superblock's rows 0 to 60 complete windows of its luma pass, which
starts only after this superblock's last window, so the tap reads are always
done when the first word is overwritten.

Line buffers
------------

The four macros hold the last three luma and two chroma CDEF rows of every
superblock of the row above, and the kept columns. A luma word holds one
group of the three rows, so that the two macros A and B give eight columns
of rows -3, -2 and -1 in one cycle:

.. list-table::
   :header-rows: 1

   * - macro
     - addresses
     - word
   * - A
     - ``8x + g/2``, 0 to 255
     - group g (even) of rows 61, 62, 63 in bits 39:0, 79:40, 119:80
   * - B
     - ``8x + g/2``, 0 to 255
     - group g (odd), as A
   * - C
     - ``6x + 3r + w``, 0 to 191
     - Cb row ``30 + r``, groups ``3w`` to ``3w+2``
   * - C
     - 192 to 228
     - luma kept columns
   * - D
     - ``6x + 3r + w``, 0 to 191
     - Cr row ``30 + r``
   * - D
     - 192 to 219
     - chroma kept columns

The rows take 28 words a superblock column, 896 in all, and leave 128 words
in C and D, of which the kept columns use 65.

.. list-table::
   :header-rows: 1

   * - access
     - when, for column x
   * - luma words, read three times a word for the luma priming of (k, x)
     - during the chroma passes of (k, x-1)
   * - luma words, read two a cycle for rows -3 to -1 of the taps
     - steps 0 and 1 of the Cb and Cr passes of (k, x)
   * - luma words, write (copy of rows 61 to 63 of (k, x))
     - after step 1 of the Cr pass of (k, x), before row 61 of the next input
   * - chroma rows, read for the priming of (k, x)
     - during the luma pass of (k, x)
   * - chroma rows, write from the input rows 30, 31
     - at the end of the plane's input, after that plane's priming
   * - chroma rows, read for the apron passes of (k, x)
     - after its plane's main pass

The last read of the old luma words of column x is step 1 of the Cr pass of
(k, x); the copy waits for it. With one superblock column the copy is the
only source of the next superblock's line rows, so its luma priming waits
for the copy, which costs about 80 cycles a superblock in such tiles.

Stripe-boundary stores
----------------------

The six macros S0 to S5 hold pre-CDEF rows 59 to 62 of luma and 28 to 31 of
each chroma plane for every superblock column, 12 samples a word (bits 119:0).
A column takes 8 words in each macro, so the 32 columns of a 2,048-sample
tile fill the macros exactly:

.. list-table::
   :header-rows: 1

   * - rows
     - row code
     - word w
     - macro
     - address
   * - luma 59, 60, 61, 62
     - 0, 1, 2, 3
     - groups ``3w`` to ``3w+2``, w = 0 to 5
     - w
     - ``8x + code``
   * - Cb 28 to 31, Cr 28 to 31
     - 0 to 3, 4 to 7
     - groups ``3w`` to ``3w+2``, w = 0 to 2
     - ``3 (code mod 2) + w``
     - ``8x + 4 + code/2``

Rows 59, 60, 28 and 29 form the above area, the others the below area.

.. list-table::
   :header-rows: 1

   * - access
     - when, for column x
   * - write the below rows of (k, x)
     - once the Cr pass of (k-1, x) is done (the last reader of the old ones)
   * - write the above rows of (k, x)
     - once the luma, tap, Cb and Cr primings of (k, x) have read the old ones
   * - read the above rows of (k-1, x): luma priming
     - during the chroma passes of (k, x-1)
   * - read the above rows of (k-1, x): tap references, Cb and Cr priming
     - during the luma pass of (k, x)
   * - read the below rows, one group an item
     - luma steps 61, 62 and chroma steps 30, 31 of (k, x)
   * - read the above rows of (k, x) for the aprons
     - during its chroma passes

The boundary stream is held off (bnd_ready low) where a write would come too
early, and its port slice takes no transfer of a row that is held off. The
rows below the edge come first in the stream, so holding the rows above never
delays them.

Kept columns
------------

The columns -6 to -1 (chroma -4 to -1) of a superblock are columns 58 to 63
(28 to 31) of the one to its left, for every row that its windows use. We
keep them in the spare words of line buffers C and D and write each word back
in place once the superblock to its right has read it:

.. list-table::
   :header-rows: 1

   * - words
     - address
     - contents
     - read by (k, x)
     - written with (k, x)'s columns by
   * - luma rows -5 to 62, two a word
     - C 192 + (row + 1) / 2 + 2
     - row ``2p-1`` in bits 59:0, ``2p`` in 119:60
     - luma pass, luma priming, Cb and Cr taps
     - the Cr pass, from its tap window (rows 61, 62: the luma pass)
   * - luma apron rows 59 to 63
     - C 226 to 228
     - pre-CDEF 59, 60, CDEF 61, 62, 63
     - apron passes
     - the Cr apron pass
   * - chroma rows -4 to 31, three a word
     - D 192 + q (Cb), 206 + q (Cr)
     - row ``3q-4+t`` in bits ``40t+39:40t``
     - the plane's priming and pass
     - the plane's priming and pass, as it pushes the row
   * - chroma apron rows
     - D 204, 205 (Cb), 218, 219 (Cr)
     - pre-CDEF 28, 29, CDEF 30, 31
     - apron passes
     - the same apron pass

A word is read into a staging register a step ahead of its use, and a
written-back word waits in a write register until its macro is free; a read
of C or D waits while a write-back to that macro is pending. The traffic is
about 140 accesses a superblock on C and 56 on D, against some 1,600 cycles.
In registers the kept columns would take about 7,800 flops with their read
muxes, some 4,500 um2 or nearly half again the unit's logic, so we did not
keep them there.

Priming and store ports
-----------------------

Five primers push stored rows into the row buffers in the background, one
group a cycle: the luma priming of the next superblock, the luma apron rows,
the tap references, and the Cb and Cr rows. Each works through a list of
rows for each superblock (``lr_window_jobs``) and waits, row by row, for the
slot to be free, the store words to be written and the kept word to be
there. The luma apron rows 61 and 62 go into the two slots that the luma
pass frees after its steps 61 and 62. Row 62 is primed during the luma
pass's last step, row 61 in the first two Cb steps, the pre-CDEF rows during
the Cb pass and row 63 in the first two Cr steps, which are the cycles in
which the taps leave the odd luma macro free.

Every macro has a fixed-priority port (``lr_window_port``): reads that feed
the window in the same cycle first, then writes, then one background read a
cycle per store group, picked among the primers and staging registers by
deadline (``lr_window_pick``). A background client only asks for a macro
that no higher client takes in that cycle.

CDEF readiness
--------------

The issue stage takes CDEF transfers from the output register of the CDEF
port slice, one cycle after the pins. Its ready (``cdef_ready`` of
``lr_window``) is a register, so it is decided two edges before the transfer
that it admits. The issue stage raises it only when the item that would take
that transfer (the current one or the next, whichever follows this cycle's
decision) is the one that the transfer completes, its step is ready, and a
credit will be left. A transfer taken from the slice at edge e is therefore
always at edge e+1 in the window register, and the writeback transfer
follows 10 cycles later. Transfers that complete no window are accepted on
their own terms. The advance enable is a register and reaches the window
registers through clock gates.

The slice holds up to two transfers that the issue stage has not taken, and
its own ready at the pins looks only at the tile's remaining transfers (and,
for the tile's first, at ``RUN`` and the pending requests), not at the issue
stage's ready. Where the issue stage pauses, the one or two transfers taken
just before wait in the slice. The boundary slice likewise holds at most two
transfers, and only of rows that the boundary unit will let in.

Cycle count
-----------

An interior superblock is input bound: its 1,536 CDEF transfers each take one
cycle and every window rides along, so it takes 1,536 cycles. The tile's
last column adds one edge item to every output row, the first row spends 80
cycles on input rows without output, and the last row adds the apron
windows (80, or 87 in the last column) and a short set-up. For the 4 x 2
workload tile:

.. list-table::
   :header-rows: 1

   * - superblock
     - windows
     - derived
     - measured
   * - (0, 0), (0, 1), (0, 2)
     - 1,456 each
     - 1,536
     - 1,537, 1,536, 1,536
   * - (0, 3)
     - 1,577
     - 1,657
     - 1,657
   * - (1, 0), (1, 1), (1, 2)
     - 1,616 each
     - 1,616 and set-up
     - 1,634, 1,645, 1,646
   * - (1, 3), the corner
     - 1,751
     - 1,751 and set-up
     - 1,763

The set-up in the last row is 18 cycles of luma apron priming and about 11
cycles of the next superblock's luma priming that the apron passes do not
hide. Over the tile we measured 12,957 cycles from the first CDEF transfer
to the last window, 1,619.6 a superblock, against the 1,689 budget and 1,568
windows a superblock. The figures come from our window testbench with the
``workload`` case, no stream gaps and credits back after 10 cycles; the
block-level testbench on the same case reports ``sb_cycles`` 1621 and
``sb_cycles_max`` 1763, with and without the port slices (runs/ports-1.rst).

Narrow last columns
~~~~~~~~~~~~~~~~~~~

In a last column narrower than 64 samples the steps are short, with
``w/4 + 1`` luma and ``w/8 + 1`` chroma items, and the staging of the kept
words sets the pace rather than the windows.

Outside the tile's first column a step needs its staged kept words at its
first item. Each staging register holds one word, so the next step's word is
read only once the current step has left its first item. The read is granted
in the step's second cycle and the word settles two cycles later. The next
step's first item is admitted one cycle after that, because the issue stage's
ready and the step check that paces the other items are registers. A step that
needs a new word therefore starts at least 4 cycles after the step before it.
The staging reads of C and D share one line-buffer picker, which grants one
read a cycle, so a step that needs two new words starts at least 5 cycles
after the step before it. These steps need new words:

* luma steps 1, 3, ..., 61, which push the first row of a kept word (two rows
  a word), at least 4 cycles
* every Cb and Cr step, main and apron, for its tap word (luma rows ``2r+1``
  and ``2r+2`` share a word), at least 4 cycles
* Cb and Cr steps 2, 5, ..., 29, which also push the first row of a chroma
  kept word (three rows a word), at least 5 cycles

A step then lasts the larger of its items and this floor. A superblock of full
height takes the larger of its CDEF transfers and the sum over its steps, plus
the set-up in the last row. The sum is the windows, the rows pushed without
output in the first superblock row (``3 (w/4) + 4 (w/8)`` cycles, 80 for
w = 64) and the waits by which the floors exceed the items.

The waits are zero in columns 64 wide and in last columns of 32 or more, and
the first column has none because it reads no kept words. With w = 8 they come
to 187 cycles in superblock (1, 1) of a 72 x 128 tile: 31 in the luma pass, 74
in each chroma pass and 8 in the chroma aprons. The table gives the sum (or
the CDEF transfers where they are larger) and the measured span of the last
column of tiles ``64 + w`` wide and 64 or 128 high:

.. list-table::
   :header-rows: 1

   * - w
     - (0, 1), 64 high
     - (0, 1), 128 high
     - (1, 1), 128 high
   * - 8
     - 522 / 530
     - 497 / 499
     - 524 / 537
   * - 16
     - 624 / 630
     - 593 / 594
     - 627 / 636
   * - 24
     - 758 / 766
     - 721 / 723
     - 761 / 771
   * - 32
     - 936 / 942
     - 889 / 893
     - 943 / 947
   * - 40
     - 1,138 / 1,138
     - 1,081 / 1,081
     - 1,145 / 1,145
   * - 48
     - 1,340 / 1,340
     - 1,273 / 1,273
     - 1,347 / 1,350
   * - 56
     - 1,542 / 1,542
     - 1,465 / 1,465
     - 1,549 / 1,556

Each cell gives the derived and the measured cycles. A narrow column takes at
most 13 cycles more than derived in the last row, against 31 in wide columns,
and at most 4 more elsewhere. Each superblock of a one-column tile, 16, 24, 40
or 56 wide, takes at most 20 cycles more than its windows and first-row
pushes. Bounded by its windows alone, superblock (0, 1) of the 72 x 64 tile
would get 400 cycles against the 530 it takes. The measured figures come from
simulation runs of a probe copy of the block-level testbench, which is not
committed, with the generator's mixed content, no stream gaps and credits back
after 10 cycles.

Cost
----

The unit synthesizes to 60,900 cells with 19,013 registers and 10,000 um2 of
logic beside the 12 macros (``tools/synth.tcl``, 680 ps at SS, met by the
layout estimate with 3 ps to spare). The latest paths are the background
reads, from a primer or staging request through the picker and the port to
the macro pins. The row buffers take 12,000 of the
registers, the registered row-buffer reads and window registers 3,200, and
the staging, gather and write-back words of the stores about 2,000.
