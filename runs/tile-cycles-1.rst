tile-cycles-1: cycles a superblock against the tile's size
=========================================================

The throughput budget of 1,689 cycles a superblock is a mean over a tile,
and the plan did not say over which tiles. The corner and last-row
superblocks carry apron work, so a narrow or short tile, with more of them
for each superblock, takes more.

Method
------

We ran the bench's ``workload`` test (full rate, ``wb_ready`` always high, no
stream gaps) on the RTL of commit 7edc73b, one tile at a time, at 680 ps.
The tiles other than the 4 x 2 workload tile came from a probe copy of the
case generator, which is not committed, with seven more rows in its case
table that build the workload's content at other sizes. The workload tile it
wrote is byte for byte the committed ``tests/cases/workload``. The counts are
the bench's ``FIGURE sb_cycles`` (first CDEF transfer to last writeback
transfer, over the superblocks) and ``FIGURE sb_cycles_max``.

Results
-------

.. list-table::
   :header-rows: 1

   * - tile (W x H)
     - superblocks
     - cycles a superblock, mean
     - longest superblock
   * - 64 x 64
     - 1 x 1
     - 1,754
     - 1,754
   * - 64 x 128
     - 1 x 2
     - 1,730
     - 1,792
   * - 128 x 64
     - 2 x 1
     - 1,695
     - 1,744
   * - 128 x 128
     - 2 x 2
     - 1,650
     - 1,762
   * - 192 x 64
     - 3 x 1
     - 1,675
     - 1,744
   * - 256 x 64
     - 4 x 1
     - 1,665
     - 1,744
   * - 320 x 64
     - 5 x 1
     - 1,659
     - 1,744
   * - 256 x 128 (workload)
     - 4 x 2
     - 1,621
     - 1,763

Every tile at least four superblocks wide meets the budget, and so do the
3 x 1 and 2 x 2 tiles. The 1 x 1, 1 x 2 and 2 x 1 tiles miss it, by up to
65 cycles a superblock. The plan and the README now give the budget as the
mean over a tile at least four superblocks wide.

The output comparison passed on every tile. The workload test's own check
that each filter mode was timed failed on the 64 x 64, 64 x 128 and
128 x 64 tiles, whose content holds too few units to use every mode; it
does not touch the counts.
