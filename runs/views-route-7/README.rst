Hand-off view excerpts of the layout of route-7
===============================================

These files are generated, not written by hand. ``make views-update`` and
``make views-check`` wrote them to build/views/excerpts
(``scripts/views_check.py`` through ``scripts/views.mk``) on the build of
the layout of run route-7 (runs/route-7.rst, flow of commit 2639f4d;
6_final.def SHA-256 360a204b5af2365a...), from which the views of commit
5c32a69 were copied. The files are copied here unchanged.

* views.txt, gds.txt, lef.txt, netlist.txt, liberty_SS.txt, liberty_FF.txt,
  spef_SS.txt, spef_FF.txt, sdc_func.txt, sdc_idle.txt, sdc_shift.txt: the
  list of views with their sizes and each view's header.
* check_gds.txt, check_lef.txt, check_ports.txt, check_sdc.txt,
  check_timing.txt, check_note.txt: the read-back checks, all six passing.
  The Liberty models' eight port figures lie within 1.5 ps of the timer's,
  against the 5 ps bound; ``cdef_valid`` setup differs by +1.5 ps at SS and
  +1.1 ps at FF.
