mutants-1 and mutants-2: first mutant runs of the bench
=======================================================

``signoff run signoff/reedmace_lr.toml --only lock,design,bench,coverage,mutants
-j 8 --out build/signoff/function``.

mutants-1 (commit b220e77 with the bench fix of 4fe3db0): bench 16 of 16,
coverage 3 of 3, mutants failed:

::

  FAIL  mutants      1 of 2 items passed, 542 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Survivors over all modules that pointed at missing tests:

* ``lr_window_place.sv``: a superblock column bit 4 stuck at 0. No case was
  wider than sixteen superblock columns.
* ``lr_window.sv``: ``width_less[9]`` stuck at 0 in the single-column
  decode. No case had a width of 513 to 576.
* ``reedmace_lr.sv``: the synchronized reset stuck at 1 in the port gating.
  The bench allowed the readies 16 cycles after rst_n fell.
* ``lr_reset_sync.sv``: ``test_mode`` stuck at 0 in the APB synchronizer. No
  run raised ``test_mode``.

The bench then gained a 1088-wide ``units`` case, a 544-wide ``edge32``, a
check that the readies are low half a period after rst_n falls, and a timed
APB release in test mode (commit 919155b).

mutants-2 (commit 919155b): bench 16 of 16, coverage 3 of 3, mutants
passed:

::

  PASS  mutants      2 of 2 items passed, 588 s

27 of 30 over all modules and 16 of 20 in control logic. The seven
remaining survivors are listed in doc/verification.rst. The bench's twelve
runs took 53 s in that run, with a four-state run loading the machine, and
37 s in the continuous-integration run on a clean clone (915577f); the
harness aims at 40 s.
