Runs
====

Each run that decided something has a short record beside this table. WNS and
TNS are setup slack in functional mode at the slow corner (1.08 V, 125 C)
with 5% derates and the locked uncertainties. Hold is the worst hold slack
at the same corner. Cells are standard cells without fill, taps or decap.
Area is standard-cell area; the ten SRAMs add 1,079,492 um2.

=====  ========  =========  ============  ========  =======  =========  ========  =====  ========  ===========
run    commit    TAPS       stage         WNS (ns)  TNS      hold (ns)  overflow  DRC    cells     area (um2)
=====  ========  =========  ============  ========  =======  =========  ========  =====  ========  ===========
r01    ae5eacb   4          placement     -0.288    -1.716   -0.66      not run   no     45,089    865,420
r01    ae5eacb   5          placement     -0.140    -0.274   -0.64      not run   no     44,656    863,506
r01    ae5eacb   6          placement     +0.164    0.000    -0.65      not run   no     44,837    865,959
r01    ae5eacb   7          placement     -0.369    -2.662   -0.65      not run   no     45,760    875,203
=====  ========  =========  ============  ========  =======  =========  ========  =====  ========  ===========

Records:

* ``r01_trial_placement.rst``: first synthesis and placement of the whole
  block, the unit area cuts before it, and the tap count.
