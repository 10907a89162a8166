# Router commands of its own, for both levels' layout scripts

# Repair hold at the ends that miss the margin, and leave the others as they are. By default the router also
# pads ends that meet the margin narrowly: in release 1.0 that put about 3,500 buffers ahead of the top's output
# ports on paths that met hold by 20 to 40 ps. The kit's delay cells, which the platform's dont-use list bars
# with every other cell of 0.67 drive, serve hold alone: each gives two to three times a small buffer's delay,
# and at the partition's tree stage they cut the hold cells from 2,305 to 910 and their area from 193 to 79 um2.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $delay_cells
}
