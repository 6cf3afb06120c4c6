# Filler, supplies, and the views that the GDS and sign-off read
source flow/setup.tcl
set out $::env(OUT)
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

# Every row is filled, so that the wells and rails are continuous. The filler
# beside a cell must carry its implant, so each threshold flavour has its own
# (DPL-0050 with RVT filler alone); widest first.
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
check_placement
global_connect

# Cells without logic stay out of the netlists.
set physical_only [concat $filler_masters TAPCELL_ASAP7_75t_R]

# The database and DEF are written before any extraction.
write_db $out/final.odb
write_def $out/paju_rtu.def
write_verilog -remove_cells $physical_only $out/paju_rtu.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/paju_rtu_pg.v
write_sdc $out/paju_rtu.sdc
vt_count $out/vt.rpt
report_design_area > $out/area.rpt
