# Each entry is a cell pattern, the stages that bar it (all, or synthesis alone) and the reason.
# Patterns are matched against the names in the Liberty files, and the last entry that matches a cell decides.

set dont_use {
  {*xp*_ASAP7_75t_* all
   "fractional-drive cells, barred by the platform to ease routing congestion; kept out until a global route of the run-buffer channel shows room"}
  {*x1p*_ASAP7_75t_* all
   "the x1p5 cells, barred by the platform with the fractional ones"}
  {HB*_ASAP7_75t_* synthesis
   "delay cells, freed for hold repair in layout, where one cell replaces a chain of BUFx2 in front of the macro pins"}
  {DFFHQx4_ASAP7_75t_* all
   "its Q output has no scan twin, since SDFHx4 drives QN only"}
  {DFFLQNx*_ASAP7_75t_* all
   "falling-edge flop, and every register of the design takes the rising edge"}
  {DFFLQx4_ASAP7_75t_* all
   "falling-edge flop, and every register of the design takes the rising edge"}
  {SDF*_ASAP7_75t_* synthesis
   "scan flops are swapped in after the floorplan, and their mux must not serve as logic"}
  {ICG*DC_ASAP7_75t_* all
   "over twice the area of ICGx5 for one more drive step, and the tree builder buffers behind a gate instead"}
  {DHL*_ASAP7_75t_* synthesis
   "the design has no latch"}
  {DLL*_ASAP7_75t_* synthesis
   "the design has no latch"}
}
