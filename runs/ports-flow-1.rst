ports-flow-1: the registered ports through the flow
===================================================

A trial layout of the RTL with every stream port registered at its pins
(branch ``bench``, commits efe4663 to 6f3bd68) with the port slices held in
regions along their pins (flow/port_regions.tcl). It was run to the final
database and timed by sign-off's slack check alone (``signoff run ... --only
slack,clocks -j 4``). It is a trial: synthesis, floorplan and placement ran
at 4 threads and the later stages at 8, and no whole sign-off run was made.

Regions
-------

The CDEF and boundary slices share a 21.6 um strip at the west edge in the
band, the writeback slice and its credit register a strip at the east edge
in the band (the writeback pins now stand in the band too), and the
parameter port's input register, ready and fill count a strip along the
north edge east of the SRAM block. The regions are made after the scan flops
are swapped in, since the swap makes new instances that would leave the
groups. With separate overlapping strips for the CDEF and boundary slices,
detailed placement failed (DPL-0036, 206 cells of the CDEF slice).

Results
-------

Flow: setup +6.7 ps and hold +10.1 ps at the end, router markers 0. Core
330.372 x 207.360 um (die 334.692 x 211.680 um, 70,847.6 um2), 27,916 flops
before scan.

Sign-off's slack check passed (63 of 63): setup WNS +4.0 ps at SS (an SRAM
read into ``u_luma_rows``), hold +4.1 ps at FF. Its clock check passed
(24 of 24): the 361 port registers on ``clk`` are clocked within 11.3 ps of
the mean arrival (bound 34 ps), the worst ``u_param.prm_ready`` 11.3 ps late
at SS and a boundary slice register 11.0 ps late at FF.

Worst setup slack of paths that start or end at each interface's ports,
``func`` mode, from sign-off's timing tables (sta.tsv):

.. list-table::
   :header-rows: 1

   * - interface
     - route-5 SS
     - trial SS
     - route-5 FF
     - trial FF
   * - ``cdef_`` inputs
     - +6.0
     - +15.6
     - +153.9
     - +217.7
   * - ``bnd_`` inputs
     - +14.2
     - +30.5
     - +200.8
     - +223.3
   * - ``prm_`` inputs
     - +33.1
     - +22.1
     - +170.7
     - +173.9
   * - ``wb_ready``
     - +29.8
     - +18.4
     - +166.2
     - +170.2
   * - outputs (the readies, ``wb_valid``, from ``rst_n``)
     - +120.7
     - +127.4
     - +212.1
     - +225.9
   * - ``apb_``
     - +4,107.6
     - +4,126.1
     - +4,557.1
     - +4,559.0

The aim of 68 ps is not met. What limits each path:

* ``cdef_data`` and ``bnd_data`` into the slice's word register: the path
  from the pin is now short, and hold repair at FF put four buffers on it
  (about 134 ps at SS on ``cdef_data[34]``). Sign-off then reads +28 ps of
  hold at FF on these ends, so the repair added about 18 ps more than the
  10 ps margin asked for, which costs about 45 ps at SS.
* ``wb_ready`` into the writeback slice's 48 word enables: a fanout of 48
  through a buffer tree in one cycle from the pin.
* ``prm_valid`` into ``u_param.prm_ready``: the ready's next state adds the
  fill count comparison after the accept.

Not run: the whole sign-off, the views, the project scripts, the RTL
comparison and the equivalence check on this layout.
