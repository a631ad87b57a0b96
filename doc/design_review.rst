Plan review
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the same two documents. Each
finding below came with a concrete failing case. The table keeps the case,
its severity, the fix that went into the specification, and the test or run
that covers it. Runs are named as in doc/verification.rst; runs that need a
routed layout are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The output region, shifted three rows and columns, spans up to four
       restoration units while one parameter word a plane was held: at
       superblock (1, 1), 375 luma samples took the wrong unit's mode.
     - high
     - Restoration units lie on the output-region grid, so a region is one
       unit (plan.rst, Modes).
     - bench run ``units``: neighbouring units in all three modes across two
       superblock rows, against the model
   * - R2
     - The chroma array had 19 taps, and four of its six luma taps had no
       point-symmetric partner.
     - high
     - The six luma taps are the six pairs of the radius-2 diamond about the
       co-located luma sample (plan.rst, Filter).
     - bench run ``taps``: impulses at each luma tap position with one
       non-zero luma-tap coefficient
   * - R3
     - The centre term was c - 512: with c = 700 and only the centre
       coefficient at 0.5, the output was 794 instead of 700.
     - high
     - The centre operand is zero; the centre coefficient is carried but has
       no effect, and a lane has 12 multipliers.
     - bench run ``taps``: units whose only non-zero coefficient is the
       centre, output equal to input
   * - R4
     - Writing the stores in place destroyed the luma rows above a
       superblock during its luma pass, before its chroma read them as luma
       taps (128 to 174 chroma samples a superblock).
     - high
     - No store word is overwritten before its last read; a superblock's
       own rows go into the stores only after its Cr region has read its
       luma taps (plan.rst, Memories; stores.rst).
     - bench run ``rows3``: three superblock rows, luma texture in local rows
       59 to 63, chroma units with luma taps
   * - R5
     - The stage map was over-cut: stages 5 to 8 held about one stage of
       logic, so the 70% stage-fill rule could not be met.
     - high
     - Stage 4 takes the bank read, mode mux and coefficient register, and
       the multiply-accumulate is three stages (plan.rst, Pipeline).
     - ``make stage-fill`` on the routed layout of run route-5, in the
       whole run signoff-4: stages 1 to 7 use 98%, 98%, 97%, 85% (stage 4,
       the bank read, excepted), 98%, 98% and 95% of the period on
       extracted wires at SS, so every stage but the bank read holds at
       least 476 ps
   * - R6
     - The kit's SRAM model ORs a write into the old word, so rewritten words
       and reloaded banks read old OR new.
     - medium
     - Our own macro model for every simulation; whole-word writes with
       superblock-aligned layouts.
     - bench runs ``rows3`` (every store rewritten over three superblock
       rows) and ``bankload`` (every used entry reloaded)
   * - R7
     - A toggle handshake for bank loads broke on one reset alone: after
       ``presetn`` the main side wrote zeros into entry 0, after ``rst_n`` an
       entry was lost silently.
     - medium
     - Four-phase handshake with "no request" as the reset state on both
       sides, each side sees the other's reset, a load that meets a reset is
       aborted and reported (interface.rst, Resets alone and together).
     - bench run ``resets``: each reset alone in each phase of a bank load,
       then the first access after the reset
   * - R8
     - A synchronous reset could not reach flops behind a closed clock gate:
       with ``wb_ready`` low or in idle, ``rst_n`` left the window unit's
       counters at their old values.
     - medium
     - Every clock-gate enable is forced open while its domain is in reset;
       the minimum reset length covers one enabled edge.
     - bench run ``resets``: ``rst_n`` with ``wb_ready`` held low and while
       idle, then a full superblock checked
   * - R9
     - The boundary stream carried rows 59 to 62 of every superblock, so in
       the last superblock row of an 8K picture (32 rows high) the block
       waited for rows outside the picture.
     - medium
     - The boundary stream carries only rows inside the picture and only for
       a stripe edge inside it (interface.rst, Boundary stream order).
     - bench runs ``edges``: heights 64n+32 (``edge32``), 64n+60
       (``edge60``), 64n+62 (``edge62``), and 64n (``workload``)
   * - R10
     - The 32-sink rule covered only the window registers and the advance
       enable, but one synchronized reset reached over 10,000 flops.
     - medium
     - Every wide control net, resets included, is a register tree copied
       at placement so that no register drives more than 32 sinks.
     - ``make register-fanout`` on the routed layout of run route-5, in the
       whole run signoff-4: no register drives more than 32 sinks. The
       main-reset flag got a register level after its synchronizer (commit
       821b4b7), and the copy step runs again before the repair on global
       routes, after which no repair rebuilds logic
   * - R11
     - Port registers were placed with their units, about 170 um from their
       pins, and a port path also pays the clock tree.
     - medium
     - Every port register stands at its pins; budgets count from the mean
       clock arrival.
     - sign-off timing of the port paths and port-register skew in every
       mode and corner, run signoff-4 on the layout of route-5 (slack and
       clocks pass; port registers within 19.9 ps of the mean arrival)
   * - R12
     - The tile-corner superblock of a picture whose height is a multiple of
       64 takes more than the budget, which a mean over full superblocks
       hides.
     - medium
     - The throughput figure is the mean over a whole tile; the longest
       superblock is printed too.
     - bench run ``workload``: ``FIGURE sb_cycles`` and
       ``FIGURE sb_cycles_max`` over the 4 x 2 tile
   * - S1
     - A chroma stripe could exist without its luma stripe: at 700 rows,
       chroma row 349 needed pre-CDEF luma rows 699 and 700 that the
       boundary stream never sends.
     - high
     - Chroma stripes start two rows above the superblock (rows 32s-2 to
       32s+29). Chroma stripe s then exists exactly when superblock row s-1
       sends its boundary rows.
     - bench run ``edge62`` (one chroma and one luma row in the last stripe)
       and ``edge60`` (no last chroma stripe)
   * - S2
     - With chroma stripes from 32s-3, the first chroma row of each stripe
       took its luma centre from the wrong row (row 59 for row 58), and a
       model written from the plan made the same error.
     - high
     - The same two-row chroma offset puts every co-located luma centre on a
       row that luma stripe s reads (plan.rst, Luma taps of chroma).
     - bench run ``rows3``, against the model of the corrected rule
   * - S3
     - Writeback could not tell which samples of a partial transfer were
       valid, and two readings of the sample order shifted a row by three
       columns.
     - medium
     - ``wb_mask`` in the sideband, and sample i of transfer j is region
       column 4j+i (interface.rst, Output order).
     - every bench run compares ``wb_mask`` and the masked samples
