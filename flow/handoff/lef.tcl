# Abstract of the block for its parent

set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF)
set lef $out/lef/ecru_pgv.lef
set supply_layers {M8 M9}
file mkdir $out/lef

# Read the technology, cells, the SRAM and the partition's abstract, then the final top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PORT_LEF)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Write the abstract with every used layer blocked over the whole outline
set written $out/lef/ecru_pgv.written.lef
write_abstract_lef -bloat_occupied_layers $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
file delete $written

# Collect the supply straps on M8 and M9, which become the supply pins whole rather than their stubs at the edge
set straps [dict create]
foreach net {VDD VSS} {
  set rects {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      dict lappend rects $layer [format "%.3f %.3f %.3f %.3f" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $rects $layer]} {
      puts "handoff: FAIL $net has no strap on $layer"
      exit 1
    }
  }
  dict set straps $net $rects
}

# Copy the abstract, with the supply pins replaced and the obstructions kept to M7 and below
set handle [open $lef w]
set skip ""
set obstruction 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net]} {
    set skip $net
    puts $handle "  PIN $net"
    puts $handle "    DIRECTION INOUT ;"
    puts $handle "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $handle "    PORT"
    dict for {strap_layer rects} [dict get $straps $net] {
      puts $handle "      LAYER $strap_layer ;"
      foreach rect $rects {
        puts $handle "        RECT  $rect ;"
      }
    }
    puts $handle "    END"
    puts $handle "  END $net"
    continue
  }
  if {$skip ne ""} {
    if {[regexp "^\\s*END $skip\\s*\$" $line]} { set skip "" }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
    set layer ""
  }
  if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0 }
  if {$obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer] && $layer ni $supply_layers} { lappend kept $layer }
  if {$obstruction && $layer in $supply_layers} continue
  puts $handle $line
}
close $handle
if {"M7" ni $kept} {
  puts "handoff: FAIL the abstract has no M7 obstruction"
  exit 1
}
puts "handoff: wrote $lef, obstructions on [join $kept { }], supply pins on [join $supply_layers { and }]"
