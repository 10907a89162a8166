# Top static IR drop estimate

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_place $sdc
estimate_parasitics -placement

# M8 and M9 have no resistance in the platform's values, which stops the analysis
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Partitions and macros at their stated power
foreach inst [instances_of $port_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$port_power_mw / 1000.0}]
}
foreach inst [instances_of $macro_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw / 1000.0}]
}

# One source a bump, the size of its pad, in a checkerboard of the two rails
set supply 0.63
foreach net $supply_nets {
  set file $build/reports/bumps_$net.csv
  set handle [open $file w]
  set count 0
  for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
      if {(($row + $column) % 2 == 0) != ($net eq "VDD")} continue
      set x [expr {[lindex $bump_first 0] + $column * $bump_pitch}]
      set y [expr {[lindex $bump_first 1] + $row * $bump_pitch}]
      puts $handle "[format %.2f $x], [format %.2f $y], $bump_size, [expr {$net eq "VDD" ? $supply : 0.0}]"
      incr count
    }
  }
  close $handle
  with_output_to_variable text [list analyze_power_grid -net $net -vsrc $file -voltage_file $build/reports/drop_$net.csv]
  puts $text
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $text -> worst]} {
    flow_fail "the drop analysis of $net printed no worst drop"
  }
  set percent [expr {100 * $worst / $supply}]
  flow_note "drop on $net: [format %.2f [expr {1000 * $worst}]] mV, [format %.2f $percent]% of $supply V, fed by $count bumps"
  if {$percent > $drop_limit_pct} {
    flow_fail "the drop on $net is over the top's share of $drop_limit_pct%"
  }
}
