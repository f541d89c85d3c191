# warbler_rqn scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock at the shift rate, asynchronous to the core clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Mode
# test_mode is set before a test and held high through every shift and
# capture, so that scan controls the core reset through the synchronizer's
# bypass. It is constant for the whole mode.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the die boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# Every port takes a fifth of the shift period outside, on its own clock
set core_inputs [get_ports {lnk_*_valid lnk_*_flit[*] vg_*_ready pt_*_in_valid pt_*_in_data[*] test_mode}]
set core_outputs [get_ports {lnk_*_credit vg_*_valid vg_*_flit[*] pt_*_out_valid pt_*_out_data[*]}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan enable
# scan_en falls for capture and rises for the next shift at a shift clock
# edge, so it is timed as a core-clock input to every scan flop and clock
# gate on clk, the tiles' included
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The flops of the hclk chain take scan_en too. A path from a core-clock
# input to an hclk register is a crossing, whose bound may be one core
# period at most, and the 2 ns budget outside the die leaves no room for
# it. Their enable pins are therefore held at 1, and the transition of
# scan_en at them is not timed here. The layout flow holds it against hclk.
# The synthesized netlist has no scan flops yet, so there is nothing to hold.
set hclk_scan_enables [get_pins -quiet -of_objects [all_registers -clock hclk] -filter "lib_pin_name == SE"]
if {[llength $hclk_scan_enables]} {
  # Hold the hclk chain's enables at 1, as above
  set_case_analysis 1 $hclk_scan_enables
}

# Scan chains. Chain 42 is the AHB chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 42} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ahb_outside -max 2000 [get_ports {scan_in[42]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[42]}]
set_output_delay {*}$ahb_outside -max 2000 [get_ports {scan_out[42]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[42]}]

# Core reset
# rst_n is asynchronous. The input delay only marks it as a core-clock input
# for the timer, and the bound of one core period below replaces it.
set_input_delay {*}$core_outside 0 [get_ports rst_n]

# rst_n reaches its synchronizer, and through the test bypass the reset
# pipeline flop, at any time, so only its wire is bounded and hold is not
# checked
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# Crossings from the AHB clock to the core clock
# The mailbox request toggle is sampled by a two-flop synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.mailbox_request*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cfg_sync.mailbox_request*}] -to [get_clocks clk]

# The mailbox holding register changes only when a transfer starts, and the
# core captures it only after the synchronized request
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.mailbox_holding*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cfg_sync.mailbox_holding*}] -to [get_clocks clk]

# The counter-read request is sampled by a two-flop synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.counter_request*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cfg_sync.counter_request*}] -to [get_clocks clk]

# The counter index and clear are held while the request is high, and the
# core uses them only after the synchronized request
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.counter_index_held* u_cfg_sync.counter_clear_held*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cfg_sync.counter_index_held* u_cfg_sync.counter_clear_held*}] -to [get_clocks clk]

# Crossings from the core clock to the AHB clock
# The mailbox acknowledge toggle is sampled by a two-flop synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.mailbox_ack*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_cfg_sync.mailbox_ack*}] -to [get_clocks hclk]

# The counter-read acknowledge is sampled by a two-flop synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.counter_ack*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_cfg_sync.counter_ack*}] -to [get_clocks hclk]

# The counter result is loaded before the acknowledge rises and held until
# the next request, and the AHB side takes it after the synchronized acknowledge
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.counter_result*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_cfg_sync.counter_result*}] -to [get_clocks hclk]

# The core reset state is sampled by a two-flop synchronizer for STATUS
set_max_delay 943 -ignore_clock_latency -from [get_cells {u_cfg_sync.rst_local_n*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_cfg_sync.rst_local_n*}] -to [get_clocks hclk]
