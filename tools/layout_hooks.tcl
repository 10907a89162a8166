# Router commands of its own, for both levels' layout scripts

# Repair hold at the ends that miss the margin, and leave the others as they are. By default the router also
# pads ends that meet the margin narrowly: in release 1.0 that put about 3,500 buffers ahead of the top's output
# ports on paths that met hold by 20 to 40 ps.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
