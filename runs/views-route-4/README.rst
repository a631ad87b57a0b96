Hand-off view excerpts of run route-4
=====================================

These files are generated, not written by hand. ``make views`` and ``make
views-check`` wrote them to build/views/excerpts (``scripts/views_check.py``
through ``scripts/views.mk``) in the clean build of commit 7ba5c5e that
``make signoff`` judged as run signoff-2, and they are copied here unchanged.
The views themselves are not committed.

* views.txt, gds.txt, lef.txt, netlist.txt, liberty_SS.txt, liberty_FF.txt,
  spef_SS.txt, spef_FF.txt, sdc_func.txt, sdc_idle.txt, sdc_shift.txt: the
  list of views with their sizes and each view's header.
* check_gds.txt, check_lef.txt, check_ports.txt, check_sdc.txt,
  check_timing.txt: the read-back checks. All pass but check_timing.txt,
  which finds the SS hold requirement of ``cdef_valid`` in the Liberty model
  14.1 ps above the timer's figure, against its 5 ps bound.
