# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 over the top's own rows, as in the partition
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross the partitions' M6 pins, and the M8 and M9 mesh above them takes the bumps' current.
# The pitches are those at which the drop estimate stays under 2%; at twice these it read 3.6%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.992 -pitch 5.4 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch 9.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 5.0 -extend_to_boundary

# Vias; above M6 the cut pitches keep the cuts at the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Statistics macros: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo [list $macro_halo $row_halo $macro_halo $row_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Partitions: their M6 pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $port_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
