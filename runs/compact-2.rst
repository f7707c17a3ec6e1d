compact-2: port buffers kept from repair, without moving them
=============================================================

Run compact-1 left ``m_axi_rdata[230]`` with a 107 um wire from its pin, and
the timing model missed the block's own timing there by 2.4 ps. This run
added the setting ``keep_port_buffers``, on in the compact's settings: after
``buffer_ports`` each port buffer and its port net are kept from repair
(``set_dont_touch``). It ran uncommitted on the tree of ``160bff0``:

.. code-block:: text

   make compact NUM_CORES=8                  (3 min 52 s)
   make compact-handoff NUM_CORES=8

.. code-block:: text

   place: 743 port buffers and their port nets kept from repair
   check-liberty: 2 figures of the model at SS differ from the block's by more than 2.0 ps, such as
     m_axi_rdata[230] rise setup at 40/20: block -49.5, model -51.9 ps; ...

The wire was still 107 um. The port's buffer was synthesis's
``rebuffer6266``, which global placement had already taken to the register
before the placement stage ran, and keeping it from repair kept it there.
Release 1.0's placed DEF rebuilt byte for byte with the setting off.

Decided: each kept port buffer is also set at its pin before the legalizer
runs (run compact-3).
