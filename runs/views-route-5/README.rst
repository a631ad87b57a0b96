Hand-off view excerpts of run route-5
=====================================

These files are generated, not written by hand. ``make gds views
views-check`` wrote them to build/views/excerpts (``scripts/views_check.py``
through ``scripts/views.mk``) on the development build of commit 154b362,
whose 6_final.def has the same SHA-256 as the clean build that ``make
signoff`` judged as run signoff-4, and they are copied here unchanged. The
views themselves are not committed.

* views.txt, gds.txt, lef.txt, netlist.txt, liberty_SS.txt, liberty_FF.txt,
  spef_SS.txt, spef_FF.txt, sdc_func.txt, sdc_idle.txt, sdc_shift.txt: the
  list of views with their sizes and each view's header.
* check_gds.txt, check_lef.txt, check_ports.txt, check_sdc.txt,
  check_timing.txt: the read-back checks. All five pass; the eight port
  figures of the Liberty models lie within 1.6 ps of the timer's.
