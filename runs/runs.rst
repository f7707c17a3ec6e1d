Runs
====

Each row is one run of the layout stages on a synthesis of the full RTL,
at ``RUN_WIDTH`` 8 up to place-4 and at 4 from place-5. Setup slack is read at placement with the placement margin of
40 ps in the setup uncertainty, so a positive figure is the slack expected
after routing. Hold is read with ideal clocks before any hold repair, which
comes with the clock tree. Overflow is that of the global route at the end of
placement. No run has been routed yet, so there is no DRC count. The area
counts every cell but fill, taps included.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
