signoff-5: the whole sign-off run on the registered ports
=========================================================

``make signoff SIGNOFF_OPTIONS=--record`` on commit 0ae3ab3, in the
development checkout, with the build of the layout of trial ports-flow-2c
(runs/ports-flow-2.rst; its flow stamps matched, so the flow did not run
again). It ran from 01:17 to 03:34 (2 hours 17 minutes) and ended with
status 0: the views and their read-back checks beside the project's
scripts, then ``signoff run signoff/reedmace_lr.toml -j 4 --record`` (its
slowest check, ``rtl``, took 6,119 s), then ``make port-slack``.
``runs/signoff.csv`` was rewritten from this run.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS reedmace_lr: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

``rebuilt`` passed (6 of 6): the committed views of commit 404cb91 equal
the ones built here. ``faults`` has nothing to judge outside ``--release``,
since every fault is listed for the release, and ``record`` is not
applicable in a run that writes the figures.

Port paths
----------

``make port-slack`` on this run's timing tables, ``func``; ``idle`` gave the
same figures. Worst slack in ps; release-1.1 is route-5 (the same tables of
the release run, read by the same script).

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
     - release-1.1
     - +6.0
     - +61.6
     - +153.9
     - +15.9
   * - ``cdef_`` inputs
     - signoff-5
     - +85.4
     - +65.3
     - +248.9
     - +6.8
   * - ``cdef_`` outputs
     - release-1.1
     - +103.7
     - +145.2
     - +217.3
     - +84.1
   * - ``cdef_`` outputs
     - signoff-5
     - +133.9
     - +199.1
     - +231.0
     - +102.8
   * - ``bnd_`` inputs
     - release-1.1
     - +14.2
     - +75.3
     - +200.8
     - +16.9
   * - ``bnd_`` inputs
     - signoff-5
     - +83.5
     - +80.6
     - +248.1
     - +15.7
   * - ``bnd_`` outputs
     - release-1.1
     - +111.3
     - +122.1
     - +223.7
     - +66.6
   * - ``bnd_`` outputs
     - signoff-5
     - +135.9
     - +189.9
     - +232.0
     - +106.3
   * - ``prm_`` inputs
     - release-1.1
     - +33.1
     - +24.0
     - +170.7
     - +20.4
   * - ``prm_`` inputs
     - signoff-5
     - +77.2
     - +32.6
     - +192.8
     - +7.9
   * - ``prm_`` outputs
     - release-1.1
     - +80.5
     - +150.4
     - +185.3
     - +80.9
   * - ``prm_`` outputs
     - signoff-5
     - +104.1
     - +144.1
     - +206.6
     - +71.9
   * - ``wb_`` inputs
     - release-1.1
     - +29.8
     - +64.0
     - +166.2
     - +32.4
   * - ``wb_`` inputs
     - signoff-5
     - +83.4
     - +27.4
     - +197.4
     - +12.4
   * - ``wb_`` outputs
     - release-1.1
     - +107.7
     - +124.2
     - +217.7
     - +58.2
   * - ``wb_`` outputs
     - signoff-5
     - +115.1
     - +131.8
     - +217.3
     - +58.7
   * - ``apb_`` inputs
     - release-1.1
     - +4,107.6
     - +39.6
     - +4,557.1
     - +11.4
   * - ``apb_`` inputs
     - signoff-5
     - +4,133.6
     - +50.0
     - +4,560.7
     - +16.8
   * - ``apb_`` outputs
     - release-1.1
     - +4,795.9
     - +123.3
     - +4,895.4
     - +55.1
   * - ``apb_`` outputs
     - signoff-5
     - +4,683.3
     - +128.7
     - +4,849.7
     - +58.3

An output's worst setup path starts at the main reset synchronizer, whose
output each ready and ``wb_valid`` keeps in one AND gate. The 361 port
registers on ``clk`` are clocked within 12.0 ps of the mean arrival at SS
and 11.2 ps at FF (bound 34 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (route-5)
     - signoff-5 (ports-flow-2c)
   * - setup WNS at SS, func and idle
     - +6.0 ps (``cdef_valid``)
     - +2.6 ps (stripe SRAM read into a chroma row margin register)
   * - setup WNS at TT, FF; shift at SS
     - +95.8, +135.7; +1,607.6 ps
     - +98.1, +141.4; +1,633.6 ps
   * - hold WNS at SS, TT, FF (every mode)
     - +15.8, +12.6, +7.9 ps
     - +17.7, +12.1, +6.8 ps (FF: ``cdef_data[19]`` into the slice)
   * - clock latency at SS, skew, port registers from the mean
     - 343.5 ps, 36.4 ps, 19.9 ps apart
     - 355.2 ps, 36.1 ps, within 12.0 ps
   * - static IR drop, VDD and VSS
     - 1.21% (8.50 mV), 1.18% (8.29 mV)
     - 1.35% (9.47 mV), 1.18% (8.28 mV)
   * - power at TT (SRAMs, clock)
     - 93.87 mW (59.5, 6.9)
     - 93.78 mW (59.6, 6.7)
   * - router markers; DRC deck judged markers
     - 0; 0 (77,096 in 17 rules that stock blocks break too)
     - 0; 0 (79,706 in 18 rules that stock blocks break too, deck on 150
       of 748 windows)
   * - LVS
     - 7 of 7
     - 7 of 7
   * - die
     - 334.368 x 209.520 um (70,056.8 um2)
     - 334.692 x 211.680 um (70,847.6 um2)
   * - cells synthesized, registers, placed
     - 108,881, 27,701, 141,208
     - 108,910, 27,920, 140,109
   * - bench, coverage, mutants
     - 16 of 16; lines 100%, branches 99.7%; 96.7%, control 80%
     - 16 of 16; lines 100%, branches 99.7%; 93.3%, control 80%
   * - cycles a superblock (longest), filter latency
     - 1,621 (1,763), 7
     - 1,621 (1,763), 7

The die stays within the locked bounds of 70,000 to 71,600 um2 (the goals
check passed). The mutation run's survivors are 13, 29, 93, 102, 103 and
105, as in runs/ports-bench.rst (doc/verification.rst lists each).

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``stage-fill``
     - stages 1 to 7 use 98%, 96%, 95%, 84% (stage 4, the bank read,
       excepted), 98%, 98% and 97% of the 680 ps period
   * - ``register-fanout``
     - most 32 sinks (limit 32)
   * - ``slvt-share``
     - 12.9%, 18,140 of 140,109 (limit 32%)
   * - ``utilization``
     - 66.5% of the core (limit 70%)
   * - ``scan-shift``
     - eight chains, 4,183 to 4,188 flops on ``clk`` and 304 on ``pclk``
       (29,596 scan flops), 8,376 shift cycles at 5 ns with no error
   * - ``reset-four-state``
     - no control output unknown in any sample after the resets
   * - ``netlist-latency``
     - 7 cycles on the RTL and on the routed netlist
   * - ``idle-power``
     - idle 1.288 mW against 76.634 mW at full load, 1.68% (limit 15%)
   * - ``port-registers``
     - ``cdef_ready``, ``bnd_ready``, ``prm_ready`` and ``wb_valid`` each
       come from two registers (its own and the main reset synchronizer's),
       three gates deep, in the synthesized netlist
   * - views and ``views-check``
     - all six read-back checks pass (runs/views-ports-flow-2c/)

Not run
-------

* The release bars (``--release``). The sixteen faults of the project's
  checks are listed for the release alone, so this run did not plant them.
  After it, sign-off's fault check ran on this build from a copy of the
  configuration with ``release = false`` (``signoff run ... --only faults
  -j 4``, not committed). The first such run caught 13 of 16: the
  ``reset_pin_open`` entry still expected 1 unknown output (it now finds
  2), the ``views_liberty_delay_short`` entry expected the line of a rising
  clock edge where this layout's model check names the falling one, and the
  ``integration_route4`` patch was made against route-5's tables. With the
  entry and the patch brought up to this layout (commit after this record),
  the second run caught 16 of 16 in 565 s. Under ``--release`` they have
  not run.
* The run was not made from a clean clone. The flow stages were built from
  the same flow files in the trial build and matched by their content
  stamps, and ``rebuilt`` compares the committed views with this build's.
