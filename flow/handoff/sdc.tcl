# Constraints view of the block in one mode

set platform $::env(PLATFORM_DIR)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF)
file mkdir $out/sdc

# Read the final top with the partitions as their abstracts, as sign-off reads it, so that each budget counts
# from the top's own registers and not from those inside the partitions
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PORT_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_DIR)/lib/fakeram_256x64.lib
read_liberty $::env(PORT_LIB)
read_db $::env(HANDOFF_DB)
read_spef $out/spef/ecru_pgv.spef

# Read the mode's constraints with the trees built, so each budget names the register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/ecru_pgv.$mode.sdc
set_propagated_clock [all_clocks]

# Write them out whole, as plain SDC that sources no other file
set written $out/sdc/ecru_pgv.$mode.written.sdc
write_sdc -digits 4 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written
set view $out/sdc/ecru_pgv.$mode.sdc
set handle [open $view w]
puts $handle "# ecru_pgv constraints, $mode mode"
puts $handle "# Written by flow/handoff/sdc.tcl from constraints/ecru_pgv.$mode.sdc on the final top at SS."
puts $handle "# Port budgets count from the clock pin of the top's register nearest the mean clock arrival (-reference_pin)."
puts -nonewline $handle $text
close $handle
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "handoff: wrote $view, [regexp -all -line {^set_(input|output)_delay} $text] port delays from [llength $references] reference pins"
foreach reference $references {
  puts "handoff: $mode [string range $reference 14 end]"
}
