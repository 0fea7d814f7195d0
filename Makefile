SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK := $(CURDIR)/build/flow
RESULTS   := $(FLOW_WORK)/results/asap7/rukbat_nr/base
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/rukbat_nr/eco

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets DONT_USE_CELLS
# itself, so the whole list is given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts clock-report-cts clock-report worst-paths route eco final views signoff ci ci-function ci-flow scan-check-bad clean-flow

# SYNTHESIS
synth:
	$(ORFS) synth

# FLOORPLAN
# The die outline is fixed at RTL freeze: 54% starting utilization at 1.6:1 from the frozen
# synthesis. The generator still places the macros and pins in it.
DIE_OUTLINE := 264.816 165.510

floorplan: synth
	openroad -exit -no_init -threads $(NUM_CORES) -python flow/floorplan.py \
		--odb $(RESULTS)/1_synth.odb --out $(FLOW_WORK)/floorplan --outline $(DIE_OUTLINE)
	$(ORFS) floorplan

# PLACEMENT
place: floorplan
	$(ORFS) place

# CLOCK TREE
cts: place
	$(ORFS) cts

# CLOCK REPORT
# Insertion and skew at SS and FF, on the tree's placement estimate or on the final extraction.

# CLOCK_LEAF names a register whose clock net is reported with every sink on it. Register names
# hold a $, so the value is read unexpanded.
CLOCK_LEAF ?=
LEAF_OPTION = $(if $(value CLOCK_LEAF), --leaf '$(value CLOCK_LEAF)')

clock-report-cts:
	python3 scripts/clock_report.py --odb $(RESULTS)/4_cts.odb --rc flow/clock_wire_rc.tcl$(LEAF_OPTION) \
		--threads $(NUM_CORES) --json $(FLOW_WORK)/reports/asap7/rukbat_nr/base/clock_report.json

# The final report also writes doc/clock_report.rst with the power figures of make idle-power, and
# writes it when a limit is missed, so that the document shows the miss. The target then fails.
# A flow variant sets FINAL_RESULTS and CHECK_SUFFIX, so that its report, power figures and
# document stand beside the release's.
CHECK_SUFFIX ?=
CLOCK_JSON := build/clock_report$(CHECK_SUFFIX).json
CLOCK_DOC := doc/clock_report$(CHECK_SUFFIX).rst
RUN ?= an unnamed run
POWER_DIR := build/idle_power$(CHECK_SUFFIX)
POWER_JSON := $(POWER_DIR)/idle_power.json

clock-report: $(FINAL_RESULTS)/6_final.odb
	rm -f $(CLOCK_JSON)
	python3 scripts/clock_report.py --odb $(FINAL_RESULTS)/6_final.odb \
		--spef $(FINAL_RESULTS)/6_final.spef $(FINAL_RESULTS)/6_final.spef$(LEAF_OPTION) \
		--threads $(NUM_CORES) --json $(CLOCK_JSON); status=$$?; \
	$(MAKE) --no-print-directory $(CLOCK_DOC) || status=1; \
	exit $$status

$(CLOCK_DOC): $(CLOCK_JSON) $(POWER_JSON) scripts/clock_report_doc.py
	python3 scripts/clock_report_doc.py --clock $(CLOCK_JSON) --power $(POWER_JSON) --out $@ --run "$(RUN)"$(LEAF_OPTION)

$(CLOCK_JSON):
	@echo "CLOCK REPORT DOCUMENT FAIL: $@ does not exist, scripts/clock_report.py wrote none"; exit 1

$(POWER_JSON):
	@echo "CLOCK REPORT DOCUMENT FAIL: $@ does not exist, make idle-power must run first"; exit 1

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF in the func mode, on the final extraction.
worst-paths: $(FINAL_RESULTS)/6_final.odb
	for run in slow-max fast-min; do \
	  WORST_CORNER=$${run%-*} WORST_CHECK=$${run#*-} WORST_ODB=$(FINAL_RESULTS)/6_final.odb \
	  WORST_SPEF=$(FINAL_RESULTS)/6_final.spef WORST_SDC=$(CURDIR)/constraints/func.sdc \
	  openroad -exit -no_init -threads 4 scripts/worst_paths.tcl > build/worst_paths_$$run.log 2>&1 \
	  || { tail -5 build/worst_paths_$$run.log; exit 1; }; \
	  grep -A5 "^check" build/worst_paths_$$run.log; \
	done

# ROUTING
# Global route with repair, detailed route with antenna repair, and filler cells.
route: cts
	$(ORFS) route

# ECO
# Setup and hold are read on the extracted routed database, and misses are repaired there by
# threshold-flavour swaps, which leave the routing as it is. Nets whose loads come within 10% of
# the slew limit (the aim, 288 ps) then get the fastest flavour of their driver, again with no
# new wire. Nets with a load still over 304 ps get buffers, and the block is routed again. The
# result is the routed database of the flow variant "eco", from which the final stage runs.
ECO_SLEW_AIM := 288
ECO_SLEW_BUFFER := 304
ECO_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
eco: route
	rm -rf $(FINAL_RESULTS) && mkdir -p $(FINAL_RESULTS)
	ECO_IN=$(RESULTS)/5_route.odb ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_DIR=$(FINAL_RESULTS) \
	ECO_SETUP_MARGIN=22 ECO_HOLD_MARGIN=12 ECO_THREADS=$(NUM_CORES) ECO_DONT_USE="$(DONT_USE)" \
	FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init flow/eco.tcl 2>&1 | tee $(FINAL_RESULTS)/eco.log; test $${PIPESTATUS[0]} -eq 0
	ECO_DIR=$(FINAL_RESULTS) ECO_SWAPS=swaps.txt openroad -exit -no_init flow/eco_apply.tcl
	ECO_DIR=$(FINAL_RESULTS) ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	ECO_SLEW_AIM=$(ECO_SLEW_AIM) openroad -exit -no_init flow/eco_slew_swap.tcl 2>&1 \
	| tee $(FINAL_RESULTS)/eco_slew_swap.log; test $${PIPESTATUS[0]} -eq 0
	ECO_DIR=$(FINAL_RESULTS) ECO_SWAPS=slew_swaps.txt openroad -exit -no_init flow/eco_apply.tcl
	ECO_DIR=$(FINAL_RESULTS) ECO_SLEW_AIM=$(ECO_SLEW_AIM) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_THREADS=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_LOG=$(FINAL_RESULTS)/eco_slew.log stdbuf -oL -eL openroad -exit -no_init flow/eco_slew.tcl 2>&1 \
	| tee $(FINAL_RESULTS)/eco_slew.log; test $${PIPESTATUS[0]} -eq 0
	cp $(RESULTS)/5_route.sdc $(FINAL_RESULTS)/5_route.sdc

# FINAL DATABASE AND GDS
# The final report writes 6_final.odb, the netlist and the extracted SPEF, then the GDS is streamed.
final: eco
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# HAND-OFF VIEWS
# Timing models and constraints, one openroad session for each corner and mode, the abstract, the
# scan chain view, and copies of the GDS, netlist and SPEF.
VIEWS := $(CURDIR)/build/views
VIEW_SESSIONS := slow-func typical-func fast-func slow-shift typical-shift fast-shift slow-model typical-model fast-model

views: final
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	for session in $(VIEW_SESSIONS); do \
	  VIEW_CORNER=$${session%-*} VIEW_MODE=$${session#*-} VIEW_DIR=$(VIEWS) \
	  VIEW_ODB=$(FINAL_RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  VIEW_CONSTRAINTS=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 2 flow/write_views.tcl > $(VIEWS)/logs/$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(VIEWS)/logs/*.log; do grep -q "write_views:" $$log || { echo "no views in $$log"; status=1; }; done; \
	exit $$status
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/rukbat_nr.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS)/rukbat_nr.v
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/rukbat_nr.spef
	$(MAKE) --no-print-directory chain-view
	ls -l $(VIEWS)

# The stitcher's chain file with the polarity of each chain at scan_out, refused when its lengths,
# flags or ports disagree.
CHAINS ?= $(RESULTS)/scan_chains.txt

.PHONY: chain-view chain-table
chain-view:
	scripts/chain_view --chains $(CHAINS) --out $(VIEWS)/rukbat_nr_scan_chains.txt

# The chain table of the integration notes, from the committed view of each release in order
# (RELEASE=VIEW).
CHAIN_RELEASES ?= 1.1=views/rukbat_nr_scan_chains.txt

chain-table:
	scripts/chain_table --doc doc/integration.rst $(CHAIN_RELEASES)

# ABSTRACT CHECK
# The abstract and timing models placed and timed in a small parent, with the parent's side of
# each checked port held to its budget and the port registers clocked at the reference arrivals
# written with the views. The broken copies must fail on their own lines.
ABSTRACT_VIEWS ?= $(VIEWS)
ABSTRACT_ARRIVALS ?= $(ABSTRACT_VIEWS)

.PHONY: abstract-check abstract-check-bad
abstract-check:
	scripts/abstract_check --views $(ABSTRACT_VIEWS) --arrivals $(ABSTRACT_ARRIVALS) \
		--outline $(DIE_OUTLINE) --out build/abstract_check

abstract-check-bad:
	python3 scripts/break_views.py --views $(ABSTRACT_VIEWS) --arrivals $(ABSTRACT_ARRIVALS) \
		--outline $(DIE_OUTLINE) --out build/abstract_bad

# SIGN-OFF
# The whole sign-off run from the final database and views, with the own checks, the five worst
# paths and the abstract check beside it, then the release folder. The target fails if any of them
# does.
SIGNOFF_ARGS ?=

signoff: views
	signoff run signoff/rukbat_nr.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) > build/signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory -k own-checks; own=$$?; \
	$(MAKE) --no-print-directory worst-paths || own=1; \
	$(MAKE) --no-print-directory abstract-check || own=1; \
	wait $$signoff; status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF " build/signoff.log; \
	$(MAKE) --no-print-directory release; release=$$?; \
	echo "signoff: sign-off exit $$status, own checks exit $$own, release folder exit $$release"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$release -eq 0

# RELEASE FOLDER
# The hand-off views of make views, the parasitics of each corner as sign-off extracted and read
# them (max RC at SS, typical at TT, min RC at FF), and the clock report, with their SHA-256.
RELEASE := $(CURDIR)/build/release
SIGNOFF_PARASITICS := build/signoff/rukbat_nr/parasitics
RELEASE_CLOCK_REPORT := doc/clock_report.rst

.PHONY: release
release:
	rm -rf $(RELEASE) && mkdir -p $(RELEASE)
	for view in rukbat_nr.gds rukbat_nr.v rukbat_nr.lef rukbat_nr_slow.lib rukbat_nr_typical.lib rukbat_nr_fast.lib \
	            rukbat_nr_slow_arrivals.txt rukbat_nr_typical_arrivals.txt rukbat_nr_fast_arrivals.txt \
	            rukbat_nr_func_slow.sdc rukbat_nr_func_typical.sdc rukbat_nr_func_fast.sdc \
	            rukbat_nr_shift_slow.sdc rukbat_nr_shift_typical.sdc rukbat_nr_shift_fast.sdc rukbat_nr_scan_chains.txt; do \
	  test -s $(VIEWS)/$$view || { echo "RELEASE FAIL: $(VIEWS)/$$view is missing"; exit 1; }; \
	  cp $(VIEWS)/$$view $(RELEASE)/; \
	done
	count=0; for spef in $(SIGNOFF_PARASITICS)/*.spef; do \
	  test -s $$spef || continue; cp $$spef $(RELEASE)/rukbat_nr_$$(basename $$spef); count=$$((count + 1)); \
	done; test $$count -ge 3 || { echo "RELEASE FAIL: $$count SPEF files in $(SIGNOFF_PARASITICS), one per corner expected"; exit 1; }
	test -s $(RELEASE_CLOCK_REPORT) || { echo "RELEASE FAIL: $(RELEASE_CLOCK_REPORT) is missing"; exit 1; }
	cp $(RELEASE_CLOCK_REPORT) $(RELEASE)/
	cd $(RELEASE) && sha256sum * > SHA256SUMS && cat SHA256SUMS

# CI
# Synthesis, floorplan and global placement, then the constraints, the floorplan and scan rules,
# and sign-off's early checks on the placed database.
CI_ODB := build/flow/results/asap7/rukbat_nr/base/3_3_place_gp.odb

ci-flow: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	CI_ODB=$(CI_ODB) CI_SDC=constraints/func.sdc \
		openroad -exit -no_init -threads $(NUM_CORES) flow/ci_timing.tcl
	openroad -exit -no_init -python scripts/check_floorplan.py \
		--odb $(CI_ODB) --synth $(RESULTS)/1_synth.odb --chains $(RESULTS)/scan_chains.txt \
		--outline $(DIE_OUTLINE)
	$(MAKE) --no-print-directory scan-check-bad
	signoff run signoff/rukbat_nr.toml --early $(CI_ODB)

# SCAN CHECK ON BROKEN CHAINS
# Copies of the placed database, each with one chain fault, must fail the floorplan and scan check
# on the lines that the fault concerns and on no other.
scan-check-bad:
	openroad -exit -no_init -python scripts/break_chain.py --odb $(CI_ODB) --synth $(RESULTS)/1_synth.odb \
		--chains $(RESULTS)/scan_chains.txt --outline $(DIE_OUTLINE) --out build/scan_breaks

clean-flow:
	rm -rf $(FLOW_WORK)

# FUNCTION CHECKS
# Lock, design, testbench, coverage and mutants on the RTL.
ci-function: xcheck sync-skew
	signoff run signoff/rukbat_nr.toml --only lock,design,bench,coverage,mutants -j 6 \
		--out build/signoff/ci-function

# The test command of the repository: function checks beside the flow through global placement.
ci:
	$(MAKE) --no-print-directory ci-function & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; function=$$?; \
	passed=0; failed=0; \
	for status in $$function $$flow; do \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: function checks exit $$function, flow exit $$flow"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MATCHER HIT RATES
# Share of the workload's blocks whose vector is the offset by which the flash frame was moved,
# by block class, from the reference model.
.PHONY: matcher-rates
matcher-rates:
	python3 model/matcher_hit_rates.py

# LAYOUT PICTURE
# runs/placed.png is drawn from the placed database by scripts/layout_picture.py.
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef,$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$(PLATFORM_LEF)/fakeram_256x64.lef

runs/placed.png: $(RESULTS)/3_place.odb scripts/layout_picture.py
	echo "read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def" > $(FLOW_WORK)/write_def.tcl
	openroad -exit -no_init $(FLOW_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(FLOW_WORK)/3_place.def \
		-rd lefs=$(PICTURE_LEFS) -rd out=$@

# runs/routed.png is drawn from the final DEF, with the signal wires on M4 to M7.
runs/routed.png: scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(FINAL_RESULTS)/6_final.def \
		-rd lefs=$(PICTURE_LEFS) -rd wires=M4,M5,M6,M7 -rd out=$@

# OWN CHECKS
# What sign-off does not measure: control outputs known after reset (Icarus, four-state), the reset
# and copy runs with synchronisers that capture late, the scan chains shifted through the netlist,
# the SLVT and hold-buffer shares, idle against full-load power, and clock insertion and skew with
# the SRAM clock pins. The clock report runs last because its document takes the power figures. All
# but xcheck and sync-skew need the final database.
FINAL_ODB := $(FINAL_RESULTS)/6_final.odb

.PHONY: xcheck sync-skew scan-shift cell-shares idle-power own-checks

xcheck:
	scripts/xcheck --out build/xcheck

sync-skew:
	scripts/sync_skew --out build/sync_skew --threads 4

# The shift reads the chain view of make views, as the tester will.
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_VIEW ?= $(VIEWS)/rukbat_nr_scan_chains.txt
SCAN_THREADS ?= 4

scan-shift: $(FINAL_ODB)
	scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_VIEW) --out build/scan_shift$(CHECK_SUFFIX) --threads $(SCAN_THREADS)

# SCAN SHIFT ON BROKEN VIEWS
# Copies of the chain view, one with the length of chain 3 raised by two and one with the polarity
# of chain 7 reversed, must each fail the shift at that chain's scan_out and at no other.
.PHONY: scan-shift-bad
scan-shift-bad:
	python3 scripts/break_scan_view.py --netlist $(SCAN_NETLIST) --view $(SCAN_VIEW) --out build/scan_shift_bad \
		--threads $(SCAN_THREADS)

cell-shares: $(FINAL_ODB)
	openroad -exit -no_init -python scripts/cell_shares.py --odb $(FINAL_ODB)

idle-power: $(FINAL_ODB)
	scripts/idle_power --odb $(FINAL_ODB) --spef $(FINAL_RESULTS)/6_final.spef --out $(POWER_DIR) --threads 4

own-checks: xcheck sync-skew scan-shift cell-shares idle-power clock-report

# REVIEW CASES
# Bench runs of the copy handshake's review cases (design review, RC-2 and RC-3) beside every
# configured run, on the RTL and again with late-capturing synchronisers. They are not part of
# make ci.
comma := ,
REVIEW_RUNS := +test=reset_min,+core_race=1 \
	$(foreach cycles,3 4 8,+test=recovery,+copy_race_reset=$(cycles)) \
	$(foreach gap,1 2 3 4 5 6,+test=recovery,+copy_race_second=$(gap)) \
	$(foreach cycle,2 3 4 5 6,+test=recovery,+copy_race_commit=$(cycle)) \
	$(foreach writes,6 12,+test=recovery,+copy_race_burst=$(writes))
REVIEW_FLAGS := $(foreach run,$(REVIEW_RUNS),--run "$(subst $(comma), ,$(run))")

.PHONY: review-runs
review-runs:
	scripts/bench_runs --out build/review_runs/bench --threads 3 $(REVIEW_FLAGS); bench=$$?; \
	scripts/sync_skew --out build/review_runs/sync_skew --threads 3 $(REVIEW_FLAGS); skew=$$?; \
	echo "review-runs: bench runs exit $$bench, sync skew exit $$skew"; \
	test $$bench -eq 0 -a $$skew -eq 0

# LAYOUT PICTURES
# Cells by unit and cell density of the final database. The cell boxes are read in openroad and
# drawn by KLayout's Python module, which the tool's own Python does not have.
LAYOUT_CELLS := build/layout_cells.json

$(LAYOUT_CELLS): $(FINAL_ODB) scripts/layout_pictures.py
	openroad -exit -no_init -python scripts/layout_pictures.py --odb $(FINAL_ODB) --cells $@

runs/placement.png: $(LAYOUT_CELLS)
	python3 scripts/layout_pictures.py --cells $(LAYOUT_CELLS) --placement $@

runs/density.png: $(LAYOUT_CELLS)
	python3 scripts/layout_pictures.py --cells $(LAYOUT_CELLS) --density $@
