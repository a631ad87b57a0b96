route-3: SRAM clocks both ways, main-reset register level
=========================================================

The RTL of commit 821b4b7 (a register level after the main-reset
synchronizer) through the flow of commit 5c351d3, 8 threads, ``make final
gds``. No whole sign-off run judged this layout, and its logs and database
were lost with the build folder after the figures below were taken. They
come from the stage logs and from ``make register-fanout`` on the final DEF.

Changes on the way
------------------

* **Main-reset flag.** The synchronized main-reset flag drove 52 sinks in
  run route-2, and a synchronizer stage may not be copied. The flag now only
  stops the ``ACTIVE_CFG`` and ``SB_DONE`` views from loading, and a register
  level after the synchronizer clears them a ``pclk`` cycle later. The flag
  drove 12 sinks here.
* **SRAM clocks in either direction.** In run signoff-1 the stripe stores
  were clocked about 80 ps after the row-buffer registers that capture their
  reads. Each SRAM's clock is now set from its own input and output slacks
  after the first setup repair behind the tree, earlier or later, and again
  on the global routes (earlier only).
* **Port buffers.** Every port keeps its buffer through every repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - note
   * - clock tree
     - -43
     -
     -
     - latency 385 to 409 ps, skew 23.8 ps
   * - global route
     - -12.2
     -
     -
     -
   * - detailed route
     - -38
     -
     -
     -
   * - ECO
     - -21.1
     - -9.2
     - +10.1
     - about 1,000 endpoints miss

Setup at SS in ``func`` on the layout tool's extracted wires, hold at FF.

Diagnosis
---------

The stripe-store reads no longer led. The worst paths ran from the input
``cdef_valid`` into the step queue of the window unit
(``u_window.u_steps.queue_head`` and ``queue_next``) and the issue stage's
window registers, with some ``wb_data``, ``cur_mask`` and ``stripe_data``
ends behind them. Their input delay counts from the reference register of
the port budgets, whose late clock arrival was about 412 ps, while the
queue registers were clocked about 70 ps earlier on the early side. The
timer put the registers of ``clk`` 86 ps apart, derates included.

``make register-fanout`` found five registers over 32 sinks:
``u_window.u_steps.head_valid`` (41), a copy of
``u_window.u_luma_pick.bus_macro`` (39) and three ``s4_coeff`` registers
(34 to 37). The copy step runs only at placement, and the repairs after it
rebuilt logic behind these registers into more sinks.

Open
----

Setup at SS in ``func`` and ``idle`` and the register fanout, both taken up
in run route-4.
