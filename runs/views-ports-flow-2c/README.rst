Hand-off view excerpts of the layout of ports-flow-2c
=====================================================

These files are generated, not written by hand. ``make views-update`` and
``make views-check`` wrote them to build/views/excerpts
(``scripts/views_check.py`` through ``scripts/views.mk``) on the build of
the layout of trial ports-flow-2c (runs/ports-flow-2.rst, flow of commit
63e69aa; 6_final.def SHA-256 b2d59b79e99bb245...), from which the views of
commit 404cb91 were copied, and they are copied here unchanged.

* views.txt, gds.txt, lef.txt, netlist.txt, liberty_SS.txt, liberty_FF.txt,
  spef_SS.txt, spef_FF.txt, sdc_func.txt, sdc_idle.txt, sdc_shift.txt: the
  list of views with their sizes and each view's header.
* check_gds.txt, check_lef.txt, check_ports.txt, check_sdc.txt,
  check_timing.txt, check_note.txt: the read-back checks. All six pass. The
  eight port figures of the Liberty models lie within 4.8 ps of the timer's
  (bound 5 ps); the largest differences are the setup of ``cdef_valid``,
  -4.6 ps at SS and -4.8 ps at FF, where route-5 had +1.1 and +0.8 ps.
