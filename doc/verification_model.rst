Reference model and test cases
==============================

The reference model is a small C library, ``model/lr_model.c`` with its
header ``model/lr_model.h``. It takes one tile (the CDEF and pre-CDEF
pictures of a tile column, the parameter words of every superblock and the
contents of the four coefficient banks) and returns the input streams and the
expected writeback transfers. The case generator ``model/lr_cases.c`` builds
every test case from a fixed seed, runs the model, checks the result and
writes the files in ``tests/cases/`` that the testbench reads with
``$readmemh``.

The model implements the arithmetic of plan.rst and the stream and output
order of interface.rst. We compute every
output sample on its own from the whole pictures, with no line buffers,
stores or window registers, so it shares no structure with the RTL.

Model
-----

Each sample goes through three steps:

* ``lr_fetch`` applies the stripe and sample fetch rule for one tap. Luma
  row y is filtered in stripe ``(y+3)/64`` and chroma row y in stripe
  ``(y+2)/32``. The luma taps of a chroma sample are fetched with the chroma
  sample's stripe number in the luma plane.
* ``lr_classify`` fetches the 5x5 neighbourhood and returns
  ``16 x direction + activity class``.
* ``lr_sample`` forms the twelve pair differences, picks the coefficients
  (bank entry ``64 x QSET + class`` of the lane's bank, the parameter word,
  or none), and rounds and clips. A shift of a negative sum is written as a
  floor division, because C leaves it to the compiler.

``lr_sample`` fetches every tap and runs the classifier in every mode. An
optional observer callback in ``struct lr_tile`` sees each fetch (plane,
source picture, row, column), which the generator uses for its checks.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``lr_cdef_stream``
     - CDEF stream transfers in arrival order, ``last`` on each
       superblock's final Cr transfer
   * - ``lr_bnd_stream``
     - boundary stream transfers, rows below the edge first, then the rows
       above it, only for superblocks with h >= 62
   * - ``lr_filter_tile``
     - writeback transfers in output order, with mask, plane, ``eol``,
       ``last``, mode and completing CDEF index
   * - ``lr_pack_param``, ``lr_pack_coeff``
     - the 128-bit parameter word and the 117-bit coefficient field
   * - ``lr_sample``, ``lr_classify``, ``lr_fetch``
     - one output sample, one class, one tap

Each stream function returns its transfer count and may be called with a
null buffer to size it. Besides the fields on the ports, a writeback transfer
also carries its plane row, the plane column of sample 0 (negative left of
the tile), its superblock and whether it is an apron row, for debugging.

Apron rows are produced only in the tile's last superblock row, and only
when its h is at least 62. Every region row starts at local column -3 in
luma and -2 in chroma, also in the tile's first column, where those samples
are masked off.

Building
--------

``model/model.mk`` is included by the top-level Makefile:

* ``make model`` compiles the library and the generator with
  ``gcc -O2 -std=c11 -Wall -Wextra`` into ``build/model/`` (``lr_cases``
  and ``liblr_model.a``).
* ``make cases`` runs ``build/model/lr_cases tests/cases``, which checks and
  rewrites every case folder. The case files are committed with the
  generator, so this is needed only after a change to the model or the
  generator.

The generator takes ``-seed N`` (default 1), ``-case NAME`` to build one
case, ``-check`` to run the checks without writing, and ``-drop N`` to remove
writeback transfer N from every case, which must make the check fail. For
every case it prints the stream sizes, the number of filtered and clipped
samples, and the class histogram of the samples in classified units, one line
a direction with the 16 activity classes.

The generator uses only integer arithmetic and its own random number
generator, so the files are the same on every host.

Self-check
----------

A case is written only when all of these hold, otherwise the generator exits
with status 1:

* The CDEF, boundary and writeback transfer counts match counts computed
  from W and H alone. These are the counts written to cfg.hex.
* ``cdef_last``, ``bnd_last``, ``wb_last`` and ``wb_eol`` sit exactly on the
  last transfer of each superblock or row, and there are as many as expected.
* Every sample of every plane is output exactly once with its mask bit set.
  Masked-off samples lie outside the tile and are 0, and every transfer is
  aligned to region column ``4j``.
* Every transfer agrees with a direct ``lr_sample`` call for its position
  and lane. Off units and units whose only non-zero coefficient is the
  centre return the CDEF sample, and every bank entry read was loaded by the
  case.
* For every transfer with a ``cdef_index``, the latest CDEF transfer that its
  four windows read is exactly that index, and it reads no pre-CDEF row of
  its own superblock row. The indices increase along the output.
* The pre-CDEF rows read by the filter are exactly the rows that the
  boundary stream carries.
* The workload case uses at least 30 luma classes.

Test content
------------

CDEF pictures are a smooth background (level, slope and a slow wave) with
overlapping patches of gratings and square waves in eight directions,
checkerboards, step edges, noise, flat areas and ramps. Patch amplitudes run
from 1 to 325 on a roughly logarithmic scale, so that the classifier sees
all four directions and the whole activity range. Chroma has fewer and
weaker patches. Every pre-CDEF sample differs from its CDEF sample by 1 to 3
(40 to 120 in the boundary rows of ``rows3``), so reading the wrong picture
changes the output.

Coefficients are drawn from -12 to 20, and from -48 to 48 for a quarter of
them. About one unit in six and one bank load in 16 (in 24 for the bank
cases) also gets one or two coefficients of -256 or 255, so that the clip at
0 and 1023 is reached. Units that are off or classified still carry random
coefficients, which must be ignored, and the centre coefficients are random
too. In the mixed cases every plane has one off unit, and its other units
are classified or nonseparable with equal chance, at least one of each.
Every case loads all 64 entries of its quantizer set with mask 0xF and then
16 single-lane loads that make some lanes differ, except the bank cases
below.

.. list-table::
   :header-rows: 1

   * - case
     - W x H
     - QSET
     - content
   * - ``workload``
     - 256 x 128
     - 1
     - all three modes in every plane
   * - ``edge32``
     - 544 x 96
     - 0
     - mixed modes, last superblock row 32 high, nine superblock columns,
       the last 32 wide
   * - ``edge60``
     - 136 x 124
     - 2
     - mixed modes, last superblock row 60 high, last column 8 wide
   * - ``edge62``
     - 120 x 190
     - 3
     - mixed modes, three superblock rows, the last 62 high, with apron rows
   * - ``units``
     - 1088 x 72
     - 2
     - mode ``(x + 2k + plane) mod 3`` in the order off, classified,
       nonseparable, so that neighbours differ in every direction; 17
       superblock columns, the last superblock row 8 high
   * - ``taps``
     - 256 x 256
     - 0
     - nonseparable only, flat 512 with one impulse of 64 to 200 either way
       in every 8 x 8 block, one non-zero coefficient a unit
   * - ``rows3``
     - 128 x 192
     - 3
     - strong luma texture in local rows 59 to 63, chroma nonseparable with
       luma-tap coefficients of 8 to 40 either way
   * - ``small``
     - 64 x 64
     - 1
     - luma classified, Cb nonseparable, Cr off
   * - ``bank_a``
     - 64 x 128
     - 2
     - classified only, four single-lane loads an entry
   * - ``bank_b``
     - 64 x 128
     - 2
     - the pictures and words of ``bank_a`` with other banks, loaded with
       masks 0xF, 0x6, 0x4 and 0x1 in that order
   * - ``edge8``
     - 72 x 128
     - 1
     - mixed modes, last column 8 wide in both superblock rows, both 64 high,
       with apron rows

Note the following about single cases:

* In ``units`` the luma word of superblock 0 has the reserved mode 3. It is
  filtered as off (wb.hex shows mode 0) and leaves ``PRM_MODE`` set at the
  end of the case. The reserved bits 127:121 of every word of this case are
  random. No other case sends mode 3 or a wrong plane field.
* In ``taps`` the non-zero coefficient of the unit of superblock n is
  coefficient ``n mod 13`` in luma, ``(n+5) mod 13`` in Cb and
  ``(n+9) mod 13`` in Cr. The sixteen superblocks therefore cover all 13
  coefficients of every plane, the six luma taps of chroma and both centre
  coefficients among them, and the units with a centre coefficient return
  their input.
* ``bank_b`` reloads every entry of QSET 2, so it can follow ``bank_a``
  without a reset, and its outputs differ from those of ``bank_a`` only
  through the banks.

File format
-----------

Every case has its own folder ``tests/cases/<case>/``. Each file starts with
the line ``// generated by model/lr_cases (seed N); do not edit``, which
``$readmemh`` skips, and then holds one hexadecimal value a line with no
``0x``.

.. list-table:: cfg.hex, 9 lines of 8 digits
   :header-rows: 1

   * - line
     - value
   * - 0
     - W
   * - 1
     - H
   * - 2
     - QSET
   * - 3
     - superblock count
   * - 4
     - cdef.hex line count
   * - 5
     - bnd.hex line count
   * - 6
     - prm.hex line count
   * - 7
     - bank.hex line count
   * - 8
     - wb.hex line count

.. list-table:: the other files
   :header-rows: 1

   * - file
     - digits
     - bits
   * - cdef.hex
     - 11
     - ``{3'b0, last, data[39:0]}``, in CDEF stream order
   * - bnd.hex
     - 11
     - ``{3'b0, last, data[39:0]}``, in boundary stream order
   * - prm.hex
     - 32
     - one parameter word, Y, Cb and Cr for every superblock
   * - bank.hex
     - 33
     - ``{3'b0, mask[3:0], entry[7:0], data[116:0]}``, one bank load, mask
       bit l selects lane l's bank
   * - wb.hex
     - 20
     - ``{mode[1:0], 6'b0, cdef_index[23:0], plane[1:0], eol, last,
       mask[3:0], data[39:0]}``, one expected writeback transfer

Sample i of a transfer is in bits 10i+9 to 10i. The bank loads are applied
over APB in file order before the tile, and a later load to the same entry
and lane replaces an earlier one.

In wb.hex, masked-off samples are 0 and must not be compared. ``mode`` is
the unit's mode after mapping the reserved mode to off. ``cdef_index`` is
the 0-based line index in cdef.hex (comment line not counted) of the CDEF
transfer that completes the transfer's window, or FFFFFF when a stored row,
a pre-CDEF row or an edge repeat completes it. When a transfer with an
index leaves after that CDEF transfer is given in interface.rst
(Back-pressure and latency), since the model has no cycles. The model sets
the index as follows, with r the local row and j the transfer in its row:

* Luma main row r, with ``r+3 <= 60``, ``r+3 <= h-1`` and ``4j+3 <= w-1``,
  is completed by CDEF luma row r+3, transfer j, of the same superblock.
* Chroma main row r, with ``r+2 <= 29``, ``r+2 <= h/2-1`` and
  ``4j+3 <= w/2-1``, is completed by CDEF row r+2, transfer j, of the same
  plane and superblock.
* Every other transfer, apron rows included, has FFFFFF.

The rule holds for the rows above the superblock (negative r) too, and for
the first superblock row, whose windows reach above the picture.
