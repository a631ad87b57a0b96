signoff-7: the whole sign-off run on route-7
============================================

``make signoff SIGNOFF_OPTIONS=--record`` on commit bcd513a, in the
development checkout, with the build of run route-7 (runs/route-7.rst; its
flow stamps matched, so the flow did not run again). It ran from 21:00 to
00:13 by the machine's clock: the views and their read-back checks beside
the project's scripts, then ``signoff run signoff/reedmace_lr.toml -j 4
--record`` (its slowest check, ``rtl``, took 7,526 s), then ``make
port-slack``. ``runs/signoff.csv`` was rewritten from this run. The target
ended with status 0. From 23:56 the CI dry run of commit a7cf549
shared the machine with it.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS reedmace_lr: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

``rebuilt`` passed (6 of 6): the committed views of commit 5c32a69 equal
the ones built here. ``faults`` has nothing to judge outside ``--release``,
and ``record`` is not applicable in a run that writes the figures.

Views check
-----------

All six read-back checks passed, the timing check among them, since the
Liberty models' setup and hold tables are now divided by the func SDC's
check derates (commit 2c061cf). signoff/pending is empty.

.. code-block:: text

   SS      cdef_valid setup to clk (fall)                  -51.2    -66.3     -49.7    +1.5  clock slew 35.7, data slew 37.5
   SS      cdef_valid hold to clk (fall)                   200.2    191.3     199.3    -0.9  clock slew 38.1, data slew 36.8
   SS      wb_valid clock-to-output max from clk (fall)    601.8    574.6     603.3    +1.5  clock slew 38.1, load 5.6 fF
   SS      wb_valid clock-to-output min from clk (fall)    475.4    501.4     476.3    +0.9  clock slew 35.7, load 5.6 fF
   FF      cdef_valid setup to clk (fall)                  -57.1    -72.4     -56.0    +1.1  clock slew 16.7, data slew 18.8
   FF      cdef_valid hold to clk (fall)                   155.0    146.4     154.4    -0.5  clock slew 17.6, data slew 18.5
   FF      wb_valid clock-to-output max from clk (fall)    361.0    345.2     362.4    +1.5  clock slew 17.6, load 5.6 fF
   FF      wb_valid clock-to-output min from clk (fall)    279.1    295.1     280.3    +1.2  clock slew 16.7, load 5.6 fF
   PASS timing: 8 port figures at SS FF within 5 ps

In signoff-6 (route-6) the same setup figure was -5.2 ps (SS) and -4.6 ps
(FF). Every figure is now within 1.5 ps of the timer's.

Port paths
----------

``make port-slack`` on this run's timing tables, ``func``; ``idle`` gave the
same figures. Worst slack in ps.

.. code-block:: text

   PORT SLACK PASS: every port path at SS has at least 68.0 ps of setup slack

.. list-table::
   :header-rows: 1

   * - ports
     - run
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``cdef_`` inputs
     - signoff-6
     - +80.7
     - +58.4
     - +235.2
     - +16.2
   * - ``cdef_`` inputs
     - signoff-7
     - +74.8
     - +74.6
     - +241.9
     - +14.1
   * - ``cdef_`` outputs
     - signoff-6
     - +97.1
     - +176.5
     - +209.6
     - +87.7
   * - ``cdef_`` outputs
     - signoff-7
     - +77.2
     - +192.9
     - +187.7
     - +102.4
   * - ``bnd_`` inputs
     - signoff-6
     - +77.8
     - +65.4
     - +232.4
     - +16.5
   * - ``bnd_`` inputs
     - signoff-7
     - +74.9
     - +84.4
     - +243.2
     - +20.4
   * - ``bnd_`` outputs
     - signoff-6
     - +95.8
     - +174.4
     - +208.9
     - +86.6
   * - ``bnd_`` outputs
     - signoff-7
     - +77.3
     - +168.5
     - +187.8
     - +85.5
   * - ``prm_`` inputs
     - signoff-6
     - +77.0
     - +28.0
     - +190.4
     - +6.5
   * - ``prm_`` inputs
     - signoff-7
     - +74.8
     - +47.1
     - +191.6
     - +17.4
   * - ``prm_`` outputs
     - signoff-6
     - +108.2
     - +162.2
     - +209.6
     - +80.6
   * - ``prm_`` outputs
     - signoff-7
     - +115.5
     - +154.0
     - +218.4
     - +75.3
   * - ``wb_`` inputs
     - signoff-6
     - +76.9
     - +28.0
     - +189.2
     - +11.7
   * - ``wb_`` inputs
     - signoff-7
     - +73.6
     - +28.5
     - +196.4
     - +6.7
   * - ``wb_`` outputs
     - signoff-6
     - +79.8
     - +135.7
     - +196.1
     - +65.5
   * - ``wb_`` outputs
     - signoff-7
     - +82.7
     - +137.7
     - +193.0
     - +67.3
   * - ``apb_`` inputs
     - signoff-6
     - +4,165.6
     - +42.5
     - +4,590.6
     - +12.0
   * - ``apb_`` inputs
     - signoff-7
     - +4,074.1
     - +56.5
     - +4,551.3
     - +19.8
   * - ``apb_`` outputs
     - signoff-6
     - +4,769.3
     - +131.5
     - +4,881.7
     - +61.6
   * - ``apb_`` outputs
     - signoff-7
     - +4,752.4
     - +130.2
     - +4,874.9
     - +59.2


``wb_ready``'s setup at SS is +73.6 ps after the writeback ECO
(runs/route-7.rst). The worst hold at FF is the same path, +6.7 ps into
``u_output.u_slice.word[45]``, which the flow's timer put at 14.4 ps or more
before the ECO's later clock. The 361 port registers on ``clk`` are clocked within 10.8 ps of the
mean arrival at SS and 11.8 ps at FF (bound 34 ps), from the sink arrivals
and port registers of this run's timing tables.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 (route-6)
     - signoff-7 (route-7)
   * - setup WNS at SS, func and idle
     - +4.6 ps (stripe SRAM read into ``u_window.u_issue.win_pix[521]``)
     - +6.6 ps (stripe SRAM read into a luma row store entry,
       ``u_window.u_luma_rows.g_slot[6].g_group[7].entry[1]``)
   * - setup WNS at TT, FF; shift at SS, TT, FF
     - +101.0, +146.1; +1,665.6, +1,942.3, +2,090.6 ps
     - +95.1, +137.2; +1,574.1, +1,882.0, +2,051.3 ps
   * - hold WNS at SS, TT, FF (every mode)
     - +24.3, +15.3, +6.5 ps (FF: ``prm_valid`` into ``u_param.prm_ready``)
     - +27.3, +15.4, +6.7 ps (TT and FF: ``wb_ready`` into
       ``u_output.u_slice.word[45]``)
   * - clock latency at SS, skew, port registers from the mean
     - 341.7 ps, 48.7 ps, within 18.3 ps
     - 325.9 ps, 38.7 ps, within 10.8 ps
   * - clock pin slew (TT, limit 60 ps)
     - 34.7 ps
     - 50.0 ps (the writeback slice's weaker leaf buffers)
   * - static IR drop, VDD and VSS
     - 1.64% (11.5 mV), 1.19% (8.3 mV)
     - 1.21% (8.5 mV), 1.18% (8.3 mV)
   * - power at TT (SRAMs, clock)
     - 94.41 mW (59.6, 7.1)
     - 93.77 mW (59.5, 6.9)
   * - router markers; DRC deck judged markers
     - 0; 0 (80,502 in 18 rules that stock blocks break too, deck on 150
       of 748 windows)
     - 0; 0 (77,735 in 18 rules that stock blocks break too, deck on 150
       of 748 windows)
   * - LVS
     - 7 of 7
     - 7 of 7
   * - die
     - 334.584 x 211.680 um (70,824.7 um2)
     - 334.476 x 211.680 um (70,801.9 um2)
   * - cells synthesized, registers, placed
     - 108,519, 27,924, 144,402
     - 108,517, 27,930, 141,667
   * - bench, coverage, mutants
     - 16 of 16; lines 100%, branches 99.7%; 93.3%, control 80%
     - 16 of 16; lines 100%, branches 99.7%; 93.3%, control 80%
   * - cycles a superblock (longest), filter latency
     - 1,621 (1,763), 7
     - 1,621 (1,763), 7

The die stays within the locked bounds of 70,000 to 71,600 um2 (the goals
check passed). The mutation run's survivors are 13, 29, 93, 102, 103 and
105, as in signoff-6 (doc/verification.rst lists each). ``crossings``
passed 15 of 15 with the two new reset-pin synchronizers. The IR figures
are the worst node voltages of sign-off's static analysis against 0.7 V, and
the SRAMs' power is their Liberty figure plus 1.5 mW each from the
configuration, as in signoff-6.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``stage-fill``
     - stages 1 to 7 use 96%, 98%, 98%, 89% (stage 4, the bank read,
       excepted), 98%, 98% and 95% of the 680 ps period
   * - ``register-fanout``
     - most 32 sinks (limit 32)
   * - ``slvt-share``
     - 13.9%, 19,639 of 141,667 (limit 32%)
   * - ``utilization``
     - 66.8% of the core (limit 70%)
   * - ``scan-shift``
     - eight chains, 4,182 to 4,186 flops on ``clk`` and 310 on ``pclk``
       (29,600 scan flops), 8,372 shift cycles at 5 ns with no error
   * - ``reset-four-state``
     - no control output unknown in any sample after the resets
   * - ``netlist-latency``
     - 7 cycles on the RTL and on the routed netlist
   * - ``idle-power``
     - idle 1.370 mW against 76.682 mW at full load, 1.79% (limit 15%)
   * - ``port-registers``
     - ``cdef_ready``, ``bnd_ready``, ``prm_ready`` and ``wb_valid`` each
       come from registers alone
   * - views and ``views-check``
     - all six read-back checks pass (runs/views-route-7/)

Faults and CI
-------------

After this run, sign-off's fault check ran on this build from a copy of
the configuration with ``release = false`` (``signoff run ... --only faults
-j 4``, not committed), from 00:16 to 00:34. It caught 14 of 16 faults in
1,062 s, ``views_liberty_delay_short`` among them, which signoff-6 could not
judge. Two were not caught:

* ``copy_loads_merged``: on route-7 the first copy of its register drove one
  load, and ``make register-fanout`` still passed with 32 sinks at most.
  The damage script now merges every copy (4 loads of 2 copies, commit
  f44f648), and the check then fails at 47 sinks on a copy of route-7's
  DEF. The whole fault check has not been run again with it.
* ``reset_pin_open``: the script left pin A of ``OR3x1``
  ``u_output.u_slice._1088_``, ahead of ``u_output.u_slice.g_flags.flags[1]``,
  open, and ``make reset-four-state`` still passed with no control output
  unknown. Why this layout's logic masks the open input was not analysed,
  so the fault stays uncaught on route-7.

The CI dry run of commit a7cf549 (a clean clone, an empty home folder)
passed all eleven steps in 1,785 s while this run's last checks and then the
fault check shared the machine, and its flow rebuilt route-7 with the same
6_final.def SHA-256 (360a204b...).

Not run
-------

* The release bars (``--release``), and with them the planted faults in a
  whole run (the fault check alone is above).
* The run was not made from a clean clone. The flow stages were built from
  the same flow files and matched by their content stamps, and ``rebuilt``
  compares the committed views with this build's.
