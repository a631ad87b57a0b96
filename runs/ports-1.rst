ports-1: every stream port registered at its pins
=================================================

The RTL change of commits efe4663 and 285693c (three redundant terms of the
port admission removed) and the bench runs on it. Nothing here has been
through synthesis, layout or sign-off.

Cause
-----

Run signoff-4 passed with +6.0 ps of setup at SS, and every one of its worst
paths in ``func`` and ``idle`` starts at the input ``cdef_valid``. The path
crosses the SRAM block from the west pin in ten cells and ends in a copy of
``u_window.u_issue.item_hot`` or of the step queue's ``queue_head``, behind
the pop decision that fans out to 758 registers (runs/route-4.rst). From
sign-off's timing report of signoff-4 (``func``, SS):

.. code-block:: text

   Startpoint: cdef_valid (input port clocked by clk)
   Endpoint: u_window.u_issue.item_hot_copy[69]$_DFFE_PP__copy995
        0.2720    0.6440 ^ input external delay
        ...
                  0.0060   slack (MET)

The worst setup slack from each stream and APB port in the same report:

.. list-table::
   :header-rows: 1

   * - port
     - slack (ps)
     - endpoint or start
   * - ``cdef_valid``
     - +6.0
     - ``u_window.u_issue.item_hot_copy``
   * - ``bnd_valid``
     - +14.2
     - ``u_window.u_bound.stripe_word``
   * - ``wb_ready``
     - +29.8
     - ``u_output.wb_data`` (load enable)
   * - ``bnd_data``
     - +32.6
     - ``u_window.u_bound.gather``
   * - ``prm_data``
     - +33.1
     - ``u_param.input_word`` (no logic on the way)
   * - ``prm_valid``
     - +52.3
     - ``u_param.input_valid``
   * - ``prm_ready``, ``cdef_ready``, ``wb_valid``, ``bnd_ready``
     - +80.5, +103.7, +107.7, +111.3
     - from the main reset synchronizer's last stage
   * - ``wb_data``
     - +168.9
     - ``u_output.wb_data``
   * - ``apb_paddr``
     - +4,107.6
     - ``u_apb_regs.read_data_held``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - +4,795.9 or more
     - the response registers

Fix
---

Every stream signal now goes into a register at the port, and every ready
and ``wb_valid`` comes from one (doc/plan.rst, Ports).

* ``lr_port_slice``, a two-entry skid buffer with its ready in a register,
  takes the CDEF and boundary streams in front of the window unit. The issue
  stage's transfer decision then starts at the slice's output register and
  its own ready, both registers.
* The window unit tells each slice whether one more transfer may follow the
  ones it holds: the tile must still have it, the boundary unit must be
  going to let its row in, and a tile's first CDEF transfer needs ``RUN``
  and no pending request at the next edge. The root gate stays open for a
  cycle after the CDEF port's ready, so a first transfer held in the slice
  reaches the window unit before a commit or bank load can be applied.
* The writeback register becomes the output register of a slice of the same
  module. ``wb_ready`` reaches that slice alone, and the FIFO's pointers
  follow the slice's registered ready.
* The parameter port keeps its input register, which already takes
  ``prm_data`` and ``prm_valid`` from the pins, and its ready register takes
  the port enable. The ``port_enable`` register goes, since every ready
  register now holds its terms.
* The main reset synchronizer output still gates the four handshake
  outputs, because interface.rst has them fall with ``rst_n`` before any
  clock edge. No synchronous register can do that.
* The APB ports are unchanged: their decode takes about 0.8 ns of a 5 ns
  budget, and registering the inputs would add a wait state to every
  access.

The change adds 219 registers: 85 in each input slice, the writeback skid
entry with its two flags, less ``port_enable``.

Runs
----

``make bench`` on commit 1282b40 (before) and 285693c (after), and a probe
copy of the testbench, not committed, that takes the latency from the pins
less 4, requires at least 7, and counts the outputs that leave later. The
probe also checks, every cycle, that no tile's first CDEF transfer waits in
its slice without the window unit ready and the root gate open, that no
transfer waits in an input slice outside a tile, that no boundary transfer
waits whose row is held off, that no ready is high with the root gate closed
and that the writeback slice is never empty with more than one word in the
FIFO. None of these fired in any run.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``make bench``
     - 12 of 12 pass
     - 12 of 12 fail, each on the latency check only
   * - probe bench, Verilator and the four-state simulator
     - not run
     - 12 of 12 pass in each
   * - ``FIGURE latency`` (first seen, pins less 3)
     - 7
     - 8
   * - workload outputs and their cycles from the CDEF transfer
     - all 11,328 after 10
     - 10,858 after 11, the other 470 up to 122 cycles
   * - ``sb_cycles``, ``sb_cycles_max``
     - 1621, 1763
     - 1621, 1763
   * - largest schedule excess, workload
     - 31
     - 31
   * - schedule excess of superblock (0, 0), edge32
     - 9
     - 10
   * - reset four-state bench on the RTL
     - not run
     - pass
   * - ``make proof-mutant102``
     - not run
     - pass

The failing message is the same in every run, for instance in workload:

.. code-block:: text

   ERROR at 13159.020 ns: output transfer 0 (mode 2) left 11 cycles after CDEF
   transfer 48, so L = 8 (first L seen 8, required 7)

The bench subtracts 3 cycles from the pins, as the interface note had it
before, so it reads the extra slice cycle as filter latency. interface.rst
(Back-pressure and latency) now gives L + 4 cycles at least, exactly that
when the window unit takes the transfer from the slice at the next edge;
the bench has to follow it. ``make model`` builds, and the generator writes
the same case files as those in tests/cases.

Open
----

* Synthesis, layout and sign-off of the new RTL. The gain at the ports is
  expected but not measured, and the slice's ready now depends on the
  window unit's state, a register-to-register path across the SRAM block.
* The bench's latency check, ``FIGURE latency`` and doc/verification.rst
  (Latency and throughput) still assume 3 cycles from the pins.
* No run makes ``RUN`` fall in the cycle in which a tile's first CDEF
  transfer arrives. The design covers it (the root gate and the start
  condition above), but only by reasoning.
* doc/integration.rst gives the interface of release 1.0, 10 cycles from a
  CDEF transfer to its output among it.
