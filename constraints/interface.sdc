# Ports, derates and clock-domain crossings, common to every mode (ps, fF)

source /opt/signoff/sdc.tcl

set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_64x28}]

# core_clk ports
set core_arrival [at_mean_arrival core_clk]

set ray_inputs [get_ports {ray_in_valid ray_in_origin[*] ray_in_dir[*] ray_in_rcp[*] ray_in_tmin[*] ray_in_tmax[*] ray_in_root[*] ray_in_tag[*] hit_out_ready}]
set_input_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $ray_inputs
set_input_delay {*}$core_arrival -min 0 $ray_inputs

set ray_outputs [get_ports {ray_in_ready hit_out_valid hit_out_tag[*] hit_out_status[*] hit_out_t[*] hit_out_prim_id[*] hit_out_u[*] hit_out_v[*]}]
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $ray_outputs
set_output_delay {*}$core_arrival -min 0 $ray_outputs

set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*] fetch_rsp_id[*]}]
set_input_delay {*}$core_arrival -max [expr {0.45 * $core_period}] $fetch_inputs
set_input_delay {*}$core_arrival -min 0 $fetch_inputs

set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_req_id[*] fetch_rsp_ready}]
set_output_delay {*}$core_arrival -max [expr {0.45 * $core_period}] $fetch_outputs
set_output_delay {*}$core_arrival -min 0 $fetch_outputs

# Each scan input is timed against the clock of the chain that it feeds. A
# chain that begins on an apb_clk register would otherwise make its scan input
# a crossing from core_clk, bounded to one core_clk period while the port's
# input delay already holds the reference pin's core_clk latency: r45 left
# 9 ps for the port's buffer and wire there. Until the chains are stitched in
# the clock tree stage, the scan inputs feed no register and count as
# core_clk's.
set apb_data_pins [dict create]
foreach pin [all_registers -clock apb_clk -edge_triggered -data_pins] {
  dict set apb_data_pins [get_full_name $pin] 1
}
set core_scan_inputs {}
set apb_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  set apb_ends 0
  set other_ends 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[dict exists $apb_data_pins [get_full_name $pin]]} {
      incr apb_ends
    } else {
      incr other_ends
    }
  }
  if {$apb_ends > 0 && $other_ends == 0} {
    lappend apb_scan_inputs $port
  } else {
    lappend core_scan_inputs $port
  }
}

set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_inputs]
set_input_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs

set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs

# apb_clk ports
set apb_arrival [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_arrival -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan inputs of chains that begin on an apb_clk register (above), with the
# test ports' share of the period
if {[llength $apb_scan_inputs] > 0} {
  set_input_delay {*}$apb_arrival -max [expr {0.40 * $apb_period}] $apb_scan_inputs
  set_input_delay {*}$apb_arrival -min 0 $apb_scan_inputs
}

# Reset ports
set_input_delay {*}$core_arrival 0 [get_ports {core_rst_n apb_rst_n}]
# Both resets are asynchronous and enter through two-flop synchronizers, so
# their setup is bounded to one core_clk period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The synchronizer first stage resolves the reset edge, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
if {![info exists scan_shift]} {
  # Register values, requests and acknowledges cross through synchronizers or as
  # held data behind a handshake, so each crossing is bounded to one core_clk period.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
  # Same crossing in the other direction, bounded by the same reasoning.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
  # The two clocks are asynchronous, so hold between them has no meaning.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
  # Same as above for the path from apb_clk into core_clk.
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
} else {
  # In shift both pins take the tester's one clock. The scan path between the
  # domains starts at the lockup latch or at a scan_in port, and it is timed
  # as synchronous with the pin skew in the uncertainty. Only paths launched
  # by a flop keep the functional bound below.
  set core_flops [all_registers -clock core_clk -edge_triggered]
  set apb_flops [all_registers -clock apb_clk -edge_triggered]

  # A flop-launched crossing ends at a D input, which every scan flop ignores
  # while scan_en is high, or at a synchronizer's first stage, which holds no
  # scan data. The bound is kept so that these paths need no hold buffers.
  set_max_delay $core_period -ignore_clock_latency -from $core_flops -to [get_clocks apb_clk]
  # Same crossing from apb_clk into core_clk, with the same reasoning.
  set_max_delay $core_period -ignore_clock_latency -from $apb_flops -to [get_clocks core_clk]
  # Hold on the functional crossings is left out in shift for the reason above.
  set_false_path -hold -from $core_flops -to [get_clocks apb_clk]
  # Same as above for the flops of apb_clk.
  set_false_path -hold -from $apb_flops -to [get_clocks core_clk]
}
