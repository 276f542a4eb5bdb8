.. ============================================================================
.. r02_placement_stand_in.rst : first placement, on stand-in units
.. ============================================================================

=======================================
R02 First Placement on Stand-In Units
=======================================

The flow was first built while the units were being written, on stand-in
modules with the real ports, the real macros and about 12,400 flops in the
plan's proportions (generated in the build folder only, never committed). It
served to prove the floorplan, grid, scan and constraints.

Synthesis gave 43,133 cells, the floorplan 326.6 x 204.1 um at 50.0%
utilization, and global placement converged at a density of 0.60 in 1 min
43 s. ``check_setup`` was clean in both modes. Before any repair, setup read
-7,596 ps, because the reset net of the core synchronizer drove 555 loads
through one INVx1.

Detailed placement failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 38 instances:
   [ERROR DPL-0036] Detailed placement failed.

The cause and its fix, soft blockages in front of the macro pin edges, are in
:doc:`r03_detailed_placement`. A larger search window (1500 x 300 um) was
tried first and did not help, and it was taken out again.

``scripts/check_floorplan.py`` was seen to fail once on a bad input: with
``apb_psel`` moved to the north edge in a copy of the database, it printed
``FAIL pin apb_psel: on the north edge, planned ['south']`` and exited 1.
