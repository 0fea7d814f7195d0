include = "signoff/rukbat_nr.limits.toml"
name = "rukbat_nr-copy_race"

# The patched copy of the RTL that make eco-copy-race-synth writes, named from the project's root.
design = "build/eco_rtl/design_patched.json"

# A flat design of about 100,000 cells: every tool gets four times its usual time.
patience = 4

# POWER
# Static IR drop is computed in the window of the second stripe of test=workload, so it is the
# worst case of uncorrelated random pixels. The idle limit takes its full load from the first,
# image-like stripe of the same run instead.
[power]
workload = "test=workload"
from_ns = "random_start_ns"
to_ns = "random_end_ns"

# The flow variant whose final database is judged. With variant = "eco" the same checks run on
# release 1.0's database, where the bench's sweep from the offer must fail.
[vars]
variant = "copy_race"

[files]
synth = "build/eco_flow/results/asap7/rukbat_nr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rukbat_nr/$variant/6_final.odb"
gds = "build/flow/results/asap7/rukbat_nr/$variant/6_final.gds"

# COPY RACE ECO
# The start is the final database of the frozen RTL. The ECO adds three flops on the hclk leaf of
# request_armed, which change the clock tree, and removes the gate that drove request_armed's D,
# which changes the placement. Only those names are excepted: the new gates and buffers move no
# cell, and the fill placed again around them is no change either.
[frozen]
start = "build/flow/results/asap7/rukbat_nr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_ahb_regs/request_holdoff*", "u_ahb_regs/_6585_"]
reason = "functional ECO of the copy race patch: the three request_holdoff flops join the hclk leaf of request_armed, and the OA21 that fed request_armed goes"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTION
# Chains 0 to 6 run on core_clk and get half its period on each side of the chip.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Chain 7 runs on hclk and gets the AHB budget.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN PORTS IN SHIFT
# The tester drives scan_in and strobes scan_out at 100 MHz, each side of the chip taking 4 ns of
# the 10 ns period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# FUNCTIONAL PORTS IN SHIFT
# The tester holds the functional ports still during shift. They keep their functional budgets,
# so every endpoint stays constrained.
[[timing.port]]
name = ["amb_t*", "flash_t*", "out_t*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# TALL STRIPE
# The window's read row first sets bit 11 at output row 2048. A stripe of 2,049 lines takes about
# 4.8 million core cycles, more than the runs of the bench may take together, so it is a bench of
# its own.
[[extra_bench]]
top = "tall_stripe_tb"
files = ["tb/tall_stripe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tall_stripe"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin before placement and stitches the chains; scan_en low selects the functional path"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[12]", "hrdata[13]", "hrdata[14]", "hrdata[15]", "hrdata[18]", "hrdata[19]", "hrdata[20]",
         "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]",
         "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has a field in these bits, so they read as zero"

[[allow]]
what = "constant_output"
names = ["out_tdata[60]", "out_tdata[61]", "out_tdata[62]", "out_tdata[63]"]
reason = "an output beat carries six 10-bit pixels in bits 59 to 0, and the top four bits are zero"

[[allow]]
what = "unread_input"
names = ["amb_tdata[60]", "amb_tdata[61]", "amb_tdata[62]", "amb_tdata[63]",
         "flash_tdata[60]", "flash_tdata[61]", "flash_tdata[62]", "flash_tdata[63]"]
reason = "an input beat carries six 10-bit pixels in bits 59 to 0, and the top four bits are ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike and IDLE and BUSY alike, which htrans[1] alone tells apart"

[[allow]]
what = "unread_input"
names = ["hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]",
         "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
         "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a field above bit 11"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "core_rst_n is asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_pending", "u_ahb_regs.copy_ack", "u_ahb_regs.ctrl_enable", "u_stream_in.disarmed", "u_stream_in.frame_error_active",
        "u_stream_in.stripe_active", "u_table_copy.copy_req", "u_table_copy.frame_error_toggle",
        "u_table_copy.stripe_done_toggle"]
reason = "ENABLE, COMMIT, the copy request and acknowledge and the status levels cross as levels, stripe done and framing error as toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ahb_regs.fabric_reset_state", "u_table_copy.core_reset_state"]
reason = "each domain sees the other's reset state through a two-flop synchroniser, so its handshake ends and toggle receivers go idle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.fabric_stripe_lines", "u_ahb_regs.fabric_range_shift", "u_ahb_regs.fabric_shadow_threshold",
        "u_ahb_regs.fabric_specular_threshold", "u_ahb_regs.fabric_spatial_table", "u_ahb_regs.fabric_range_table"]
reason = "the copied registers are held still while a copy is open, and the core loads them on its synchronised acknowledge"

# HAND-OFF VIEWS
# The committed views of release 1.1 against those of make views-copy-race.
[[rebuilt]]
committed = "views/copy_race/rukbat_nr.lef"
built = "build/views_copy_race/rukbat_nr.lef"

[[rebuilt]]
committed = "views/copy_race/rukbat_nr_*.lib"
built = "build/views_copy_race/rukbat_nr_*.lib"

[[rebuilt]]
committed = "views/copy_race/rukbat_nr_*.sdc"
built = "build/views_copy_race/rukbat_nr_*.sdc"

[[rebuilt]]
committed = "views/copy_race/rukbat_nr_*_arrivals.txt"
built = "build/views_copy_race/rukbat_nr_*_arrivals.txt"

[[rebuilt]]
committed = "views/copy_race/rukbat_nr_scan_chains.txt"
built = "build/views_copy_race/rukbat_nr_scan_chains.txt"
