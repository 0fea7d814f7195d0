# CLOCKS
# Both clocks come from the tester at the shift rate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Shift mode is defined by scan_en high, which selects SI at every scan flop and opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole test, so the reset synchroniser passes core_rst_n through.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# SCAN CHAINS
# Chains 0 to 6 are on core_clk and chain 7 on hclk. The tester drives and strobes them with
# 4 ns on either side of the chip.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The tester holds them during shift. They keep the functional budgets, so every endpoint stays
# constrained.
set stream_inputs [get_ports {amb_tvalid amb_tdata[*] amb_tlast amb_tuser flash_tvalid flash_tdata[*] flash_tlast flash_tuser out_tready}]
set stream_outputs [get_ports {amb_tready flash_tready out_tvalid out_tdata[*] out_tlast out_tuser}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# CORE RESET
# In test mode core_rst_n reaches the flops directly. It is still asserted asynchronously, so
# only a bound of one shift period is kept from the pin.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
# Assertion is asynchronous, so the pin has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK DOMAIN CROSSINGS
# The clocks stay asynchronous in shift. No chain crosses between them, and the functional
# crossings end on synchronisers or handshake-held data, so one shift period bounds them.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks core_clk]
# Every path from core_clk to hclk ends on a two-flop synchroniser and is bounded alike.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
