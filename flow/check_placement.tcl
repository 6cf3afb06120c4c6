# Placement check of the ECO stage's database, in a session of its own
source flow/setup.tcl
read_db $::env(BUILD)/eco/eco.odb
set_placement_padding -global -right $::cell_padding_sites
check_placement -verbose
puts "check_placement: eco.odb legal"
