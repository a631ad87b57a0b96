signoff-6: the whole sign-off run on route-6
============================================

``make signoff SIGNOFF_OPTIONS=--record`` on commit 6a0bbb3, in the
development checkout, with the build of run route-6 (runs/route-6.rst; its
flow stamps matched, so the flow did not run again). It ran from 14:33 to
17:25 by the machine's clock: the views and their read-back checks beside
the project's scripts, then ``signoff run signoff/reedmace_lr.toml -j 4
--record`` (its slowest check, ``rtl``, took 6,661 s), then ``make
port-slack``. ``runs/signoff.csv`` was rewritten from this run. The target
ended with status 1, because the views check ``views-check-timing`` failed
(below).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS reedmace_lr: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

``rebuilt`` passed (6 of 6): the committed views of commit 6a0bbb3 equal
the ones built here. ``faults`` has nothing to judge outside ``--release``,
and ``record`` is not applicable in a run that writes the figures.

Views check
-----------

Four of the six read-back checks passed (GDS, LEF, ports, SDC) and the
timing check failed. ``views-check-note`` did not run in the target, since
make stopped at the failed timing check, and passed when run by itself
afterwards on the same build (9 tables match).

.. code-block:: text

   SS      cdef_valid setup to clk (rise)                  -85.9   -105.8     -91.1    -5.2  clock slew 29.5, data slew 28.4
   FF      cdef_valid setup to clk (rise)                  -70.3    -90.4     -74.9    -4.6  clock slew 14.0, data slew 12.8
   FAIL timing: 8 port figures at SS FF within 5 ps

The model's setup table of ``cdef_valid`` equals the timer's derated setup
less the 20 ps uncertainty, within 0.1 ps, here and on ports-flow-2c. A top
that applies the func SDC's 5% check derate to that negative value makes it
5% more negative, so the model as timed is 5.2 ps (SS) and 4.6 ps (FF) more
optimistic than the timer. On ports-flow-2c the same figures were 4.6 and
4.8 ps, inside the 5 ps bound. The miss stands in signoff/pending. The other
six figures are within 1.3 ps.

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
     - signoff-5
     - +85.4
     - +65.3
     - +248.9
     - +6.8
   * - ``cdef_`` inputs
     - signoff-6
     - +80.7
     - +58.4
     - +235.2
     - +16.2
   * - ``cdef_`` outputs
     - signoff-5
     - +133.9
     - +199.1
     - +231.0
     - +102.8
   * - ``cdef_`` outputs
     - signoff-6
     - +97.1
     - +176.5
     - +209.6
     - +87.7
   * - ``bnd_`` inputs
     - signoff-5
     - +83.5
     - +80.6
     - +248.1
     - +15.7
   * - ``bnd_`` inputs
     - signoff-6
     - +77.8
     - +65.4
     - +232.4
     - +16.5
   * - ``bnd_`` outputs
     - signoff-5
     - +135.9
     - +189.9
     - +232.0
     - +106.3
   * - ``bnd_`` outputs
     - signoff-6
     - +95.8
     - +174.4
     - +208.9
     - +86.6
   * - ``prm_`` inputs
     - signoff-5
     - +77.2
     - +32.6
     - +192.8
     - +7.9
   * - ``prm_`` inputs
     - signoff-6
     - +77.0
     - +28.0
     - +190.4
     - +6.5
   * - ``prm_`` outputs
     - signoff-5
     - +104.1
     - +144.1
     - +206.6
     - +71.9
   * - ``prm_`` outputs
     - signoff-6
     - +108.2
     - +162.2
     - +209.6
     - +80.6
   * - ``wb_`` inputs
     - signoff-5
     - +83.4
     - +27.4
     - +197.4
     - +12.4
   * - ``wb_`` inputs
     - signoff-6
     - +76.9
     - +28.0
     - +189.2
     - +11.7
   * - ``wb_`` outputs
     - signoff-5
     - +115.1
     - +131.8
     - +217.3
     - +58.7
   * - ``wb_`` outputs
     - signoff-6
     - +79.8
     - +135.7
     - +196.1
     - +65.5
   * - ``apb_`` inputs
     - signoff-5
     - +4,133.6
     - +50.0
     - +4,560.7
     - +16.8
   * - ``apb_`` inputs
     - signoff-6
     - +4,165.6
     - +42.5
     - +4,590.6
     - +12.0
   * - ``apb_`` outputs
     - signoff-5
     - +4,683.3
     - +128.7
     - +4,849.7
     - +58.3
   * - ``apb_`` outputs
     - signoff-6
     - +4,769.3
     - +131.5
     - +4,881.7
     - +61.6

The 361 port registers on ``clk`` are clocked within 18.3 ps of the mean
arrival at SS and 11.4 ps at FF (bound 34 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (ports-flow-2c)
     - signoff-6 (route-6)
   * - setup WNS at SS, func and idle
     - +2.6 ps (stripe SRAM read into a chroma row margin register)
     - +4.6 ps (stripe SRAM read into ``u_window.u_issue.win_pix[521]``)
   * - setup WNS at TT, FF; shift at SS
     - +98.1, +141.4; +1,633.6 ps
     - +101.0, +146.1; +1,665.6 ps
   * - hold WNS at SS, TT, FF (every mode)
     - +17.7, +12.1, +6.8 ps
     - +24.3, +15.3, +6.5 ps (FF: ``prm_valid`` into ``u_param.prm_ready``)
   * - clock latency at SS, skew, port registers from the mean
     - 355.2 ps, 36.1 ps, within 12.0 ps
     - 341.7 ps, 48.7 ps, within 18.3 ps
   * - clock slew (TT, limit 60 ps)
     - 
     - 34.7 ps
   * - static IR drop, VDD and VSS
     - 1.35% (9.47 mV), 1.18% (8.28 mV)
     - 1.64% (11.5 mV), 1.19% (8.3 mV)
   * - power at TT (SRAMs, clock)
     - 93.78 mW (59.6, 6.7)
     - 94.41 mW (59.6, 7.1)
   * - router markers; DRC deck judged markers
     - 0; 0 (79,706 in 18 rules that stock blocks break too, deck on 150
       of 748 windows)
     - 0; 0 (80,502 in 18 rules that stock blocks break too, deck on 150
       of 748 windows)
   * - LVS
     - 7 of 7
     - 7 of 7
   * - die
     - 334.692 x 211.680 um (70,847.6 um2)
     - 334.584 x 211.680 um (70,824.7 um2)
   * - cells synthesized, registers, placed
     - 108,910, 27,920, 140,109
     - 108,519, 27,924, 144,402
   * - bench, coverage, mutants
     - 16 of 16; lines 100%, branches 99.7%; 93.3%, control 80%
     - 16 of 16; lines 100%, branches 99.7%; 93.3%, control 80%
   * - cycles a superblock (longest), filter latency
     - 1,621 (1,763), 7
     - 1,621 (1,763), 7

The die stays within the locked bounds of 70,000 to 71,600 um2 (the goals
check passed). The mutation run's survivors are 13, 29, 93, 102, 103 and
105, as in signoff-5 (doc/verification.rst lists each). ``crossings``
passed 13 of 13 with the two new reset-pin synchronizers.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``stage-fill``
     - stages 1 to 7 use 96%, 97%, 98%, 86% (stage 4, the bank read,
       excepted), 97%, 96% and 94% of the 680 ps period
   * - ``register-fanout``
     - most 32 sinks (limit 32)
   * - ``slvt-share``
     - 14.3%, 20,607 of 144,402 (limit 32%)
   * - ``utilization``
     - 67.1% of the core (limit 70%)
   * - ``scan-shift``
     - eight chains, 4,183 to 4,186 flops on ``clk`` and 311 on ``pclk``
       (29,599 scan flops), 8,372 shift cycles at 5 ns with no error
   * - ``reset-four-state``
     - no control output unknown in any sample after the resets
   * - ``netlist-latency``
     - 7 cycles on the RTL and on the routed netlist
   * - ``idle-power``
     - idle 1.487 mW against 77.863 mW at full load, 1.91% (limit 15%)
   * - ``port-registers``
     - ``cdef_ready``, ``bnd_ready``, ``prm_ready`` and ``wb_valid`` each
       come from registers alone
   * - views and ``views-check``
     - four of six read-back checks pass; ``views-check-timing`` fails
       (above); ``views-check-note`` passed when run by itself afterwards
       (runs/views-route-6/)

Flow gate and faults
--------------------

After this run, sign-off's fault check ran on this build from a copy of
the configuration with ``release = false`` (``signoff run ... --only faults
-j 4``, not committed). It caught 14 of 16 faults in 687 s and could not
judge two, whose commands failed without the fault:

* ``views_liberty_delay_short``: ``make views-recheck-timing`` fails on the
  clean build, because of the Liberty setup miss above.
* ``router_short``: ``make check-flow``, CI's flow gate, failed on the clean
  build with six unconstrained endpoints, the first stages of the two new
  reset-pin synchronizers in each mode. The timer times both against the
  SDC's ``set_max_delay`` from ``rst_n`` (680 ps, slack +632.4 ps) and from
  ``presetn`` (10 ns, slack +9,920.1 ps), but ``check_setup`` counts only
  clocked arrivals. The gate now counts an endpoint that the timer times
  against a check or a path delay as constrained (scripts/check_flow.tcl).
  It then passed on route-6 in 429 s, and failed on the same layout with
  those two ``set_max_delay`` lines taken out of a copy of the constraints
  (6 unconstrained endpoints).

The fault check, run again the same way on commit 34b2f6e with the gate
mended, caught 15 of 16 in 901 s. ``views_liberty_delay_short`` still
cannot be judged, since ``make views-recheck-timing`` fails without it.

The CI dry run of commit 34b2f6e (a clean clone, an empty home folder)
passed all ten steps in 1,229 s, and its flow rebuilt route-6 with the same
6_final.def SHA-256 (6660a345...).

Not run
-------

* The release bars (``--release``).
* The run was not made from a clean clone. The flow stages were built from
  the same flow files and matched by their content stamps, and ``rebuilt``
  compares the committed views with this build's.
