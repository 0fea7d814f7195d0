source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

set top $::env(DESIGN_NAME)

# ARRAYS
# Register arrays become flops before coarse synthesis. Left to the memory passes, arrays that are
# written all at once are widened into one word, so their flops lose the element index of the
# RTL and the netlist can no longer be compared with it register by register.
hierarchy -check -top $top
yosys proc
memory_collect
memory_map
opt_clean

# COARSE SYNTHESIS
# The steps of Yosys's synth, with every opt given -keepdc. Without it, registers whose next
# states are equal (the SRAM row address bytes of the window unit, say) are merged into one, which
# drives all their loads and leaves the RTL's copies without a partner in the netlist.
# Every module is kept, so cells carry their unit's name into layout and timing reports.
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
keep_hierarchy

# FINE SYNTHESIS
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check

chformal -remove
delete t:\$print
opt -purge -keepdc

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# LATCHES
techmap -map $::env(LATCH_MAP_FILE)

# FINE CLOCK GATES
# Enables shared by fewer than four registers stay as muxes, since an ICG costs more than them.
# The test enable is tied low here and joined to scan_en before placement.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero

# LOGIC
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
