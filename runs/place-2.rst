place-2: first placed layout, grid at a 20 um pitch
===================================================

The full RTL (``RUN_WIDTH`` 8) was synthesized to 65,191 cells with 24,480
flops, 13,278 um2 of cells with scan flops and 9,007 um2 of macros. The
floorplan made a core of 253.96 x 169.29 um (51.8% filled by the netlist).
All stages through placement ran in about 30 s on 8 threads.

Timing
------

With the placement margin of 40 ps in the setup uncertainty, setup is met:

.. code-block:: text

   worst slack max 62.87
   tns max 0.00
   u_addr_unit.high_line[0][32]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  812.23  749.35   62.87 (MET)
   u_mc_read.address_q[4]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1141.91  967.94  173.97 (MET)

The worst core paths are the 40-bit address adders of the address unit. Repair
resized 14,341 cells (9,033 of them to another threshold voltage), added 1,007
buffers and removed 1,169. The run-buffer read reaches its register beside the
macro at 251 ps.

The merge select loop, from a head register of the merger to the enable of its
lane's clock gate, arrives at 578 ps (203 ps of slack against the clock):

.. code-block:: text

   Startpoint: u_merger.g_stream[0].g_lane[1].head_q[16]$_DFF_P_
   Endpoint: u_merger.g_stream[0].g_lane[1].u_gate_lane.u_icg
     578.1 ^ u_merger.g_stream[0].g_lane[1].u_gate_lane.u_icg/ENA (ICGx1_ASAP7_75t_R)
     202.7   slack (MET)

The specification budgets this loop at 500 ps at placement, so it is 16% over,
past the 5% at which the risk table asks for the RTL to be restructured. The
path has 21 cells between the head register and the gate: the key comparison,
built as a chain of AO and OA cells, then the take and load terms. The wires
add little (the largest load on the path is 9.4 fF), so this goes back to the
RTL.

Hold is not repaired before the clock tree. With ideal clocks the worst hold
slack is -9.5 ps, on scan inputs between neighbouring flops and on the
``mc_clk`` input captures.

Routing and density
-------------------

The placement-stage global route ended without overflow (8 tracks after the
first rounds, 0 at the end). The tightest spot, 119% of what detailed routing
can fill, lies over the easternmost permutation bank, and 0.7% of the die is
above 100%. The merge channel is 54.8% full in its rows, under the 65% limit.

Power grid
----------

An estimate of the static drop with the macro powers of the limits and default
activity (81 mW in all) read 4.50% on VDD and 3.67% on VSS, over the limit of
3%. The worst nodes were the macros (the map at 28 mV), then the rows just
below the run buffers. With M8 and M9 straps at a 20 um pitch, each M5 strap
reached the mesh only every 20 um, and a macro's M5 straps only where an M8
strap of its net crossed it. The pitch went to 10 um in place-3.

Unchecked: hold at the fast corner, the drop under the workload's activity,
and the DRC of the grid's via arrays, which only sign-off runs.
