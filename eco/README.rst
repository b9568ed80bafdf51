Release 1.2 patches
===================

Release 1.2 fixes the lost rise of ``cam_line_valid`` and
``cam_frame_valid`` on the first edge after a cam reset (finding R24 in
``doc/design_review.rst``). The frozen RTL, bench and cases stay as release
1.1 left them, so that make still rebuilds release 1.1's routed database,
on which the fix is made. The changes to them are kept here as patches.

=====================  =============================================================
patch                  change
=====================  =============================================================
``cam_ingest.patch``   ``line_in`` and ``frame_in`` sample the pins through the reset;
                       only ``line_prev`` and ``frame_prev`` reset to 1
``bench.patch``        the top-level bench takes a cam reset in test mode, and the
                       ``reset_release`` case gains the release-edge cases
=====================  =============================================================

``make eco1-sources`` copies ``rtl/``, ``tb/``, ``model/`` and the case
generator to ``build/eco1/src``, applies every patch here in name order,
points the copy's file list at the copied files and generates the patched
``reset_release`` case. ``make eco1-synth`` synthesizes the patched RTL as
the reference netlist of the equivalence check, and ``flow/eco1.tcl`` makes
the change on the routed database (see ``flow/README.rst``).
