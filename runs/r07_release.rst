r07: make signoff from a clean checkout
=======================================

``make signoff`` ran once, alone on the machine, in a fresh clone of commit
5e1d503 with an empty ``build/``. It rebuilt the block from the RTL to GDS,
ran the project's own checks, the whole sign-off of the base, the 125 MHz
ECO round with its own checks and sign-off, and both grades' hand-off views.

.. code-block:: text

   SIGNOFF PASS ascan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   eco: start setup 0.213 ns, hold 0.065 ns over every mode and corner
   eco: every mode and corner meets the new period, so the round makes no edit
   SIGNOFF OPEN ascan125 (not signed off): 29 passed; open: frozen; not applicable: lock, rebuilt, levels, faults
   MAKE_SIGNOFF_EXIT=0 seconds=8844

It took 2 h 27 min. The two sign-off runs took 65 and 75 minutes, most of it
in DRC. Each sign-off run's ``record`` check compared its figures with
``runs/signoff.csv`` (written by r04 and r05) and found all 18 equal, so the
layouts and their sign-off repeat from the committed files. ``final.def`` again
has sha256 bdf7e455. The floorplan, clock, scan shift and four-state checks
passed on both grades' layouts, and the clock check on sign-off's
parasitics gave the figures of r04.

The hand-off views of both grades were written on sign-off's parasitics,
and the base's slow Liberty view is the same file as that of r06. Clock to
``bin_valid`` reads 2.06, 1.29 and 0.86 ns at the slow, typical and fast
corners.

The 125 MHz grade stays open only on the ``frozen`` check, which refuses a
layout equal to its start (the tool row of r05).

Not checked
-----------

* The items that stay open in ``doc/release_notes.rst``: the ``frozen``
  tool row, density and fill, the ``rtl`` check's random compare points,
  three surviving mutants and one unreached branch.
