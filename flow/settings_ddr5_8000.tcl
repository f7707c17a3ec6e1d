# Settings of the DDR5-8000 grade, read after flow/settings.tcl and overriding it. The floorplan (outline, pins,
# macros, power grid) is release 1.1's, so nothing that shapes it is set here.
