.. ----------------------------------------------------------------------
.. README.rst: table of layout runs
.. ----------------------------------------------------------------------

==========================
rx_dfe Runs
==========================

Each run that decided something has a record in this folder. Table 1 lists
the runs. WNS and TNS are setup figures at the slow corner, hold the worst
hold slack at the fast corner, overflow the global route's, and area the
core area.

Table 1. Runs.

=========  =======  =====================  =========  ========  =========  ========  =====  ===========
run        commit   stage reached          WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC    area (mm2)
=========  =======  =====================  =========  ========  =========  ========  =====  ===========
place_01   cd8d17f  detailed placement     0          0         \-         \-        \-     4.847
=========  =======  =====================  =========  ========  =========  ========  =====  ===========

Hold is not judged before the clock tree, and routing figures start with
the first routed run.
