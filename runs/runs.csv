run,netlist,stage reached,WNS core_clk (ps),WNS mc_clk (ps),TNS (ps),hold WNS (ps),overflow,DRC,area (um2),record
place-1,"65,213 cells, 24,459 flops",3_pdn (stage check failed),,,,,,,,place-1.rst
place-2,"65,191 cells, 24,480 flops",6_place,62.9,174.0,0,-9.5,0,,"22,903",place-2.rst
place-3,"65,191 cells, 24,480 flops",6_place,63.6,175.1,0,-9.6,0,,"22,903",place-3.rst
place-4,"65,155 cells, 24,483 flops",6_place,47.9,302.7,0,-9.4,0,,"22,869",
place-5,"61,396 cells, 23,385 flops, RUN_WIDTH 4",6_place,66.7,74.1,0,,0,,"22,357",place-5.rst
