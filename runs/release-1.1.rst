release-1.1: the signed-off release of route-5
==============================================

Release 1.1 hands the routed Reedmace-LR of run route-5 to chip integration
as a signed-off block. It is cut from commit 36b6058, which carries the
committed hand-off views (views/), the integration note with its generated
tables (doc/integration.rst) and the faults of the project's own checks.
The RTL, the constraints and the flow are those of commit 154b362, which run
signoff-4 signed off, so the layout is route-5 unchanged.

The release run
---------------

In a clean clone of commit 36b6058 inside the project's folder tree, with an
empty build folder:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--release    # flow, views and their checks, own scripts, signoff run --release
   make views views-check                     # in the same build

The make command ran from 19:03:51 to 21:42:48 and ended with status 0,
2 hours 39 minutes in all:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - flow, synthesis to the merged GDS (8 threads)
     - 15 minutes, to 19:18:37
   * - ``make views views-check``, beside the scripts
     - 7.5 minutes
   * - project scripts (stage fill, register fanout, SLVT share,
       utilization, scan shift, four-state reset, netlist latency, idle
       power)
     - 35 minutes, to 19:53:23
   * - ``signoff run signoff/reedmace_lr.toml -j 4 --release``
     - 1 hour 49 minutes, to 21:42:48, the faults among its checks
       (566 s)

The second ``make views views-check`` found every view up to date and ran
the six read-back checks again in 11 s, all passing.

The flow rebuilt route-5 bit for bit: the synthesized netlist and
6_final.def have the same SHA-256 as in run signoff-4 (6_final.def
b17e68e1e9632dbb...).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS reedmace_lr: 31 passed; not applicable: frozen, antenna, levels

Against run signoff-4, three more checks had something to judge:

* ``lock``: the clone lay inside the project's folder tree, and its locked
  files equal the lock (1 of 1 file, the limits included).
* ``rebuilt``: the six committed views equal the ones the run built (the LEF
  and the three SDC files byte for byte, the two Liberty models with 0
  entries differing).
* ``faults``: 16 of 16 caught (below).

``record`` held 22 figures to runs/signoff.csv of run signoff-4, and every
one equalled its recorded value. Every check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  placement    4 of 4 items passed, 1124 s
   PASS  crossings    11 of 11 items passed, 1194 s
   PASS  power        4 of 4 items passed, 1785 s
   PASS  gatesim      24 of 24 items passed, 2173 s
   PASS  grid         7 of 7 items passed, 2236 s
   PASS  macros       7 of 7 items passed, 2473 s
   PASS  parasitics   3 of 3 items passed, 2570 s
   PASS  electrical   19 of 19 items passed, 2570 s
   PASS  slack        63 of 63 items passed, 2577 s
   PASS  corners      14 of 14 items passed, 2577 s
   PASS  ir           2 of 2 items passed, 2587 s
   PASS  equiv        6 of 6 items passed, 3583 s
   PASS  drc          3 of 3 items passed, 3893 s
   PASS  routing      6 of 6 items passed, 4383 s
   PASS  mutants      2 of 2 items passed, 4607 s
   PASS  exceptions   3 of 3 items passed, 5303 s
   PASS  constrained  26 of 26 items passed, 5305 s
   PASS  clocks       24 of 24 items passed, 5305 s
   PASS  sdc          30 of 30 items passed, 5305 s
   PASS  rtl          6 of 6 items passed, 5982 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 566 s
   PASS  record       24 of 24 items passed, 0 s

Figures
-------

Every figure of the run equals that of run signoff-4 (runs/signoff-4.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
   * - setup WNS, func and idle
     - +6.0 ps at SS, +95.8 ps at TT, +135.7 ps at FF; shift +1,607.6 ps
       at SS
   * - hold WNS, every mode
     - +15.8 ps at SS, +12.6 ps at TT, +7.9 ps at FF
   * - clock latency at SS, skew, port registers
     - 343.5 ps, 36.4 ps, within 19.9 ps of the mean
   * - static IR drop
     - 1.21% (8.50 mV)
   * - power at TT (SRAMs, clock)
     - 93.87 mW (59.5, 6.9)
   * - router markers; DRC deck judged markers; LVS
     - 0; 0 (77,096 in 17 rules that stock blocks break too); 7 of 7
   * - die and core
     - 334.368 x 209.520 um (70,056.8 um2); 67.4% of the core
   * - cells synthesized, registers, placed
     - 108,881, 27,701, 141,208
   * - bench, coverage, mutants
     - 16 of 16; lines 100%, branches 99.7%; 96.7%, control 80%
   * - cycles a superblock (longest), filter latency
     - 1,621 (1,763), 7

Project scripts
---------------

.. code-block:: text

   PASS stage fill: stages 1, 2, 3, 5, 6, 7 each use at least 476 ps of the 680 ps period (stage 4 excepted)
   PASS register fanout: no register output reaches more than 32 sinks (most 32, ...s4_coeff\[88\]$_DFF_P__copy2)
   PASS SLVT share: 16.0% of the standard cells are SLVT, at most 32%
   PASS utilization: cells and macros take 67.4% of the core, at most 70%
   SCAN SHIFT PASS          (8 chains, 8,292 shift cycles at 5.0 ns, no error)
   RESET FOUR-STATE PASS    (no control output unknown in 1,177 samples)
   netlist-latency: run test=workload,case=workload, RTL 7 cycles, netlist 7 cycles
   idle-power: idle is 1.91% of full load, limit 15%   (1.465 mW against 76.775 mW, TT)

Faults
------

Each fault was planted in a copy of the project and its build. Its command
passed on a clean copy and failed on the faulted one with the text given in
signoff/reedmace_lr.toml (doc/verification.rst lists the bad inputs). A
command that fails through make exits with 2.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - status and text printed
   * - ``stage7_multicycle``
     - ``stage-fill``
     - 2, "FAIL stage fill: stage 7 under 476 ps"
   * - ``copy_loads_merged``
     - ``register-fanout``
     - 2, "FAIL register fanout: register outputs over 32 sinks"
   * - ``filter_slvt``
     - ``slvt-share``
     - 2, "of the standard cells are SLVT, over 32%"
   * - ``core_rows_cut``
     - ``utilization``
     - 2, "FAIL utilization: cells and macros take"
   * - ``sram_moved``
     - floorplan check
     - 1, "MISS  9 SRAM columns"
   * - ``router_short``
     - ``check-flow``
     - 2, "1 of 7 items fail: router DRC violations"
   * - ``scan_enable_low``
     - ``scan-shift``
     - 2, "SCAN SHIFT FAIL: 1 of 8 chains"
   * - ``reset_pin_open``
     - ``reset-four-state``
     - 2, "RESET FOUR-STATE FAIL: 1 outputs unknown"
   * - ``latency_figure``
     - ``netlist-latency``
     - 2, "the netlist latency differs from the RTL latency"
   * - ``idle_from_full``
     - ``idle-power``
     - 2, "of full load is over 15%"
   * - ``views_gds_pin_outside``
     - ``views-check-gds``
     - 2, "reaches beyond the die"
   * - ``views_lef_pin_moved``
     - ``views-check-lef``
     - 2, "bnd_valid: shape"
   * - ``views_liberty_arcs_dropped``
     - ``views-check-ports``
     - 2, "prm_valid has no timing arc or check"
   * - ``views_sdc_sram_derate_lost``
     - ``views-check-sdc``
     - 2, "func: fast max worst"
   * - ``views_liberty_delay_short``
     - ``views-check-timing``
     - 2, "SS: wb_valid clock-to-output max from clk (rise): Liberty"
   * - ``integration_route4``
     - ``views-check-note``
     - 2, "the committed integration tables differ from the views"

The faults took 566 s inside the sign-off run. The same sixteen, run as
plain faults with ``--only faults -j 4`` on the route-5 build before the
release commit, took 667 s.

Views
-----

The views were built from the routed layout beside the project scripts.
GDS, netlist and SPEF stay in build/views; the LEF abstract, the Liberty
models at SS and FF and the SDC of each mode are committed in views/, and
sign-off's ``rebuilt`` check found them equal to the built ones.

.. code-block:: text

   PASS gds: one top cell, within the die
   PASS lef: 371 pins of the DEF compared by name, edge, layer and shape
   PASS ports: 369 ports in 2 Liberty models
   PASS sdc: 3 modes read back
   PASS timing: 8 port figures at SS FF within 5 ps
   PASS note: 9 tables of doc/integration match the views in build/views (port timing within 1% or 0.5 ps, the rest exactly)

The eight port figures of the timing check are those of run views-route-5
(runs/views-route-5/check_timing.txt), to the tenth of a picosecond.

What stays open
---------------

* The weaknesses listed in the README: the stream-port paths from
  ``cdef_valid`` close with +6.0 ps at SS; the flow times a gate's inputs
  that share one net as switching together; the copies of ``read_slot`` and
  ``inflight`` stand under ``[[retimed]]``; mutants 11, 93, 102 and 110
  survive.
* The netlist latency fault exercises only the comparison step, on a
  damaged log, not the netlist build or run.
* The faults name route-5's instances. A new layout may need them
  renamed, and each damage script stops with an error if its instance is
  gone.
