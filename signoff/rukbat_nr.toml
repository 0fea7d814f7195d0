include = "signoff/rukbat_nr.limits.toml"
design = "design.json"

# POWER
# Static IR drop is computed in the window of the second stripe of test=workload, so it is the
# worst case of uncorrelated random pixels. The idle limit takes its full load from the first,
# image-like stripe of the same run instead.
[power]
workload = "test=workload"
from_ns = "random_start_ns"
to_ns = "random_end_ns"

[files]
synth = "build/flow/results/asap7/rukbat_nr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rukbat_nr/eco/6_final.odb"
gds = "build/flow/results/asap7/rukbat_nr/eco/6_final.gds"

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
