Late fixes as patches
=====================

Release 1.1's RTL, bench and cases stay as they were frozen, so that make
still rebuilds release 1.1's routed database, on which every later fix is
made. The changes to them are kept here as patches, which make applies to
copies in ``build/``.

Release 1.2 fixes the lost rise of ``cam_line_valid`` and
``cam_frame_valid`` on the first edge after a cam reset (finding R24 in
``doc/design_review.rst``). Release 1.3 adds the fix of a packet lost to a
cam reset (R25) and the reader's order by arrival (R28).

=========================  =======  ===============================================================
patch                      release  change
=========================  =======  ===============================================================
``cam_ingest.patch``       1.2      ``line_in`` and ``frame_in`` sample the pins through the reset;
                                    only ``line_prev`` and ``frame_prev`` reset to 1
``bench.patch``            1.2      the top-level bench takes a cam reset in test mode, and the
                                    ``reset_release`` case gains the release-edge cases
``line_reader.patch``      1.3      the reader takes a packet half as soon as it is offered and
                                    orders its candidates by arrival
``release_edge.patch``     1.3      the release-edge test keeps the start rule across each cam
                                    reset, which release 1.3 requires; from release 1.3.1 it also
                                    holds bins at the port across a core reset and caps its
                                    messages per case
=========================  =======  ===============================================================

``make eco1-sources`` copies ``rtl/``, ``tb/``, ``model/`` and the case
generator to ``build/eco1/src``, applies release 1.2's two patches, points
the copy's file list at the copied files and generates the patched
``reset_release`` case. ``make eco2-sources`` does the same in
``build/eco2/src`` with all four patches, release 1.2's first, and also
copies and patches the release-edge test. ``make eco1-synth`` and ``make
eco2-synth`` synthesize each copy as the reference netlist of its
equivalence checks, and ``flow/eco1.tcl`` and ``flow/eco2.tcl`` make the
changes on the routed databases (see ``flow/README.rst``).
