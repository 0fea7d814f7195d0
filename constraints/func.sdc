# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST PINS
# test_mode is tied low in the application. It only bypasses the reset synchroniser for scan,
# and that bypass is timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low throughout function, and sign-off holds it there. The flow leaves it free, so that
# it builds the scan enable tree and repairs hold on the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# AMBIENT AND FLASH STREAMS
set stream_inputs [get_ports {amb_tvalid amb_tdata[*] amb_tlast amb_tuser flash_tvalid flash_tdata[*] flash_tlast flash_tuser}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 [get_ports {amb_tready flash_tready}]
set_output_delay {*}$core -min 0 [get_ports {amb_tready flash_tready}]

# OUTPUT STREAM
set stream_outputs [get_ports {out_tvalid out_tdata[*] out_tlast out_tuser}]
set_output_delay {*}$core -max 310 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 310 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]

# AHB-LITE AND INTERRUPT
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hreadyout is forced high while hresetn is low. hresetn is asserted asynchronously, so its fall
# is no timed event, and the edge that releases it finds the data-phase flop at 1, so its rise
# does not change hreadyout. The testbench asserts that hreadyout is 1 from the fall until the
# first edge after the release.
set_false_path -from [get_ports hresetn] -to [get_ports hreadyout]

# SCAN PORTS
# A free scan_en gets no outside budget, because its tree already reaches root gates that are
# clocked well ahead of the mean register.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core 0 [get_ports scan_en]

  # The free scan_en reaches the hclk chain's scan enables as a core_clk input. Timed across the
  # asynchronous clocks, those paths missed by 55 ps, and repair_timing after global route
  # removed buffers from the scan enable tree for them, which left 84 SE pins at 439 ps of slew
  # in run 07. scan_en is static in both modes, so its paths to hclk registers are not timed
  # in the flow.
  set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
}

# Chains 0 to 6 are on core_clk and chain 7 on hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 444 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 444 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# core_rst_n is asserted asynchronously and released through the reset synchroniser, so only a
# bound of one core_clk period is kept from the pin.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 889 -from [get_ports core_rst_n]
# Assertion is asynchronous and release is resynchronised, so the pin has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK DOMAIN CROSSINGS
# Every path from hclk to core_clk ends on a two-flop synchroniser or on table data that is held
# still under the synchronised copy handshake. The bound also limits the skew between the fabric
# reset state and the acknowledge that crosses beside it. 700 ps, with up to 80 ps of clock
# skew at each end, keeps that skew under one core_clk period, so the two resolve at most two
# cycles apart, which the two extra stages behind the acknowledge cover.
set_max_delay -ignore_clock_latency 700 -from [get_clocks hclk] -to [get_clocks core_clk]
# Every path from core_clk to hclk ends on a two-flop synchroniser. 889 ps and the clock skew stay
# far below the hclk period, so a toggle or request and the core reset state beside it resolve
# at most one hclk cycle apart.
set_max_delay -ignore_clock_latency 889 -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
