compact-3: port buffers set at their pins
=========================================

The second try at run compact-1's Liberty miss (run compact-2 kept the port
buffers from repair but left synthesis's buffer of ``m_axi_rdata[230]`` at
its register). Here each kept port buffer is also set at its pin before the
legalizer, which finds it the nearest free site. It ran uncommitted on the
tree of ``160bff0`` with the change that ``3d47d87`` commits:

.. code-block:: text

   make compact NUM_CORES=8                  (4 min 34 s)
   make compact-handoff NUM_CORES=8

.. code-block:: text

   place: 743 port buffers set at their pins and kept from repair with their port nets, 3 of them from more than 20 um away
   check-liberty SS: every figure of 1482 ports and conditions within 2.0 ps
   check-liberty TT: every figure of 1482 ports and conditions within 2.0 ps
   check-liberty FF: every figure of 1482 ports and conditions within 2.0 ps

The longest wire from an R pin to its load fell from 107 um to 28 um. The
regions at placement stayed within a tenth of a point of compact-1's (west
60.0%, east 57.4%, band 59.2%, channel 57.1%), the worst setup end at
placement was +30.4 ps (the merger's stage 3), and the route stage left no
violation. Release 1.0's placed DEF rebuilt byte for byte with the setting
off.

The abstract showed that the pins' places, scaled and rounded to the nearest
track, had brought some neighbours to one track (0.048 um) apart, where
release 1.3 keeps every pair at least two tracks apart. A sign-off run on
this layout was stopped after its lvs group (all passed) when the layout
changed for that (run compact-4).
