Hand-off view excerpts of the layout of route-6
===============================================

These files are generated, not written by hand. ``make views-update`` and
``make views-check`` wrote them to build/views/excerpts
(``scripts/views_check.py`` through ``scripts/views.mk``) on the build of
the layout of run route-6 (runs/route-6.rst, flow of commit 5c95fa3;
6_final.def SHA-256 6660a345673d94f9...), from which the views of commit
6a0bbb3 were copied. The checks are those of run signoff-6
(runs/signoff-6.rst). The files are copied here unchanged.

* views.txt, gds.txt, lef.txt, netlist.txt, liberty_SS.txt, liberty_FF.txt,
  spef_SS.txt, spef_FF.txt, sdc_func.txt, sdc_idle.txt, sdc_shift.txt: the
  list of views with their sizes and each view's header.
* check_gds.txt, check_lef.txt, check_ports.txt, check_sdc.txt,
  check_timing.txt: the read-back checks. The first four pass. The timing
  check fails: the setup of ``cdef_valid`` in the SS model is 5.2 ps short
  of the timer's, beyond the 5 ps bound, and 4.6 ps short at FF. The other
  six port figures lie within 1.3 ps.
* check_note.txt: the note check did not run in signoff-6, because make
  stopped at the failed timing check. ``make views-check-note`` run by
  itself afterwards on the same build wrote this file, and passed.
