place-1: macros past the core edge
==================================

The first run on the full RTL stopped at the stage check after the power grid:

.. code-block:: text

   stage check: macro u_run_ram.g_macro\[0\].u_ram reaches outside the core
   stage check: macro u_run_ram.g_macro\[2\].u_ram reaches outside the core

The upper run buffers are set flush with the north edge of the core. The
macro placer moves each macro onto the M4 tracks so that its pins land on
them, and here it moved the upper pair 12 nm up, past the core's top at
170.100 um (bounding box to 170.112 um).

The floorplan now reads back each macro's box after placing it and, while the
macro sticks out, places it again one M4 pitch (48 nm) further in. In place-2
the upper pair ends at 170.352 um under a core top of 170.370 um, and every
stage check passes.

.. list-table::
   :header-rows: 1

   * - run
     - top of the upper run buffers
     - core top
     - stage check
   * - place-1
     - 170.112 um
     - 170.100 um
     - 2 faults
   * - place-2
     - 170.352 um
     - 170.370 um
     - passed
