# Flat design of the hand-off at one corner

# Read the corner's cells. One corner a session keeps each view's clock-to-output its own.
suppress_message STA 1122
foreach lib $::env(SLOW_LIBS) {
  read_liberty [file join [file dirname $lib] [string map [list _SS_ _${corner}_] [file tail $lib]]]
}

# Link a small netlist given for a test, or the SRAM's one view and both netlists of the hand-off with the top's
# wires and each partition copy's
if {[info exists ::env(HANDOFF_NETLIST)]} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $block
  puts "handoff: $corner, $block linked from $::env(HANDOFF_NETLIST) without wires"
} else {
  read_liberty $::env(MACRO_DIR)/lib/fakeram_256x64.lib
  read_verilog $out/netlist/pgv_port.v
  read_verilog $out/netlist/ecru_pgv.v
  link_design -hier ecru_pgv
  read_spef $out/spef/ecru_pgv.spef
  foreach port {u_port0 u_port1 u_port2 u_port3} {
    read_spef -path $port $out/spef/pgv_port.spef
  }
  puts "handoff: $corner, both levels linked with their wires"
}
