# Taps and power grid
source flow/setup.tcl
set out $::env(OUT)
load_stage pins

# Taps every 25 um, and as end caps. Rows are cut around every macro and
# a row narrower than 14 um is dropped, so no sliver row lacks a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps. M5 and M6 carry the rows' supply up and cross the macros,
# whose supply pins are on M4. M7 to M9 form the mesh that the block is fed
# from, with the supply pins on M9.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the cut spacing rule, so set the pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default V8 array breaks the spacing rule, so set the pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: the M5 straps that cross them pick up their M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] -voltage_domains Core
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin on a supply net, and each net one piece
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {$floating ne ""} {
  error "[llength $floating] supply pins are not connected, for example [lrange $floating 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $out pdn
