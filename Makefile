# Wave packer build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW ?= build/flow
export FLOW_DIR := $(FLOW)
ORFS := $(FLOW)/orfs

# Build folders of the later releases
ECO := build/eco
ECO_FLOW := $(ECO)/flow
SPARE := build/spare
SPARE_FLOW := $(SPARE)/flow
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD := openroad -no_init -no_splash -exit -threads 4
STAGE_DEPS := flow/setup.tcl flow/checks.tcl $(SDC)

.PHONY: synth floorplan scan place dplace cts grt route eco fill gds final report early check-floorplan check-floorplan-bad clean-flow handoff \
  clock-tree clock-tree-bad signoff slvt slvt-bad slvt-spares-bad close-latency close-latency-bad bumps bumps-bad \
  scan-shift scan-shift-bad congestion routed-picture paths unit-sizes clock-gates clock-gates-bad \
  ci test model-test fourstate fourstate-bad function function-1.1 coverage views picture

synth: $(FLOW)/synth/wave_packer.v
floorplan: $(FLOW)/floorplan/wave_packer.odb
scan: $(FLOW)/scan/wave_packer.odb
place: $(FLOW)/place/wave_packer.odb
dplace: $(FLOW)/dplace/wave_packer.odb
cts: $(FLOW)/cts/wave_packer.odb
grt: $(FLOW)/grt/wave_packer.odb
route: $(FLOW)/route/wave_packer.odb
eco: $(FLOW)/eco/wave_packer.odb
fill: $(FLOW)/final/wave_packer.odb
gds: $(FLOW)/final/wave_packer.gds
final: gds

# Synthesis
# The flow makes its netlist and its SDC by one rule with two targets, which a
# parallel make runs twice into the same folder; two runs at once failed on a
# half-written memory report. The flow's make therefore runs one job at a time.
$(FLOW)/synth/wave_packer.v: $(RTL) $(SDC) flow/config.mk design.json
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=4 synth
	mkdir -p $(@D)
	cp $(ORFS)/results/asap7/wave_packer/base/1_2_yosys.v $@
	cp $(ORFS)/reports/asap7/wave_packer/base/synth_stat.txt $(@D)/synth_stat.txt

# Floorplan, taps and power grid
$(FLOW)/floorplan/wave_packer.odb: $(FLOW)/synth/wave_packer.v flow/floorplan.tcl flow/power_grid.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

# Scan flops
$(FLOW)/scan/wave_packer.odb: $(FLOW)/floorplan/wave_packer.odb flow/scan_insert.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/scan.log flow/scan_insert.tcl

# Global placement and scan chains
$(FLOW)/place/wave_packer.odb: $(FLOW)/scan/wave_packer.odb flow/place.tcl flow/scan_stitch.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl

# Detailed placement
$(FLOW)/dplace/wave_packer.odb: $(FLOW)/place/wave_packer.odb flow/detail_place.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/dplace.log flow/detail_place.tcl

# Clock tree and timing repair
$(FLOW)/cts/wave_packer.odb: $(FLOW)/dplace/wave_packer.odb flow/clock_tree.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/cts.log flow/clock_tree.tcl

# Global routing and repair
$(FLOW)/grt/wave_packer.odb: $(FLOW)/cts/wave_packer.odb flow/global_route.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/grt.log flow/global_route.tcl

# Detailed routing
$(FLOW)/route/wave_packer.odb: $(FLOW)/grt/wave_packer.odb flow/detail_route.tcl flow/setup.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/route.log flow/detail_route.tcl

# Timing ECO on the routed database
$(FLOW)/eco/wave_packer.odb: $(FLOW)/route/wave_packer.odb flow/extract.tcl flow/eco.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	STAGE=route $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	$(OPENROAD) -log $(@D)/eco.log flow/eco.tcl

# Final database and DEF
$(FLOW)/final/wave_packer.odb: $(FLOW)/eco/wave_packer.odb flow/fill.tcl flow/setup.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/fill.log flow/fill.tcl

$(FLOW)/final/wave_packer.def: $(FLOW)/final/wave_packer.odb ;

# Layout stream
# The memories have no layout and stay empty cells.
$(FLOW)/final/wave_packer.gds: $(FLOW)/final/wave_packer.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd gds=$@ | tee $(@D)/gds.log

# Hand-off views
# Every view comes from the final database. The netlist and its SPEF are
# written first, and the timing models and constraints read that SPEF, one
# mode and corner in each session.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
FINAL_DB := $(FLOW)/final/wave_packer.odb
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(HANDOFF)/wave_packer_$(mode)_$(corner).lib))
VIEW_SDCS := $(HANDOFF)/wave_packer_func.sdc $(HANDOFF)/wave_packer_shift.sdc
HANDOFF_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: handoff-load handoff-load-1.0 handoff-1.0 handoff-load-1.1 bench-1.0-on-1.1

# make handoff writes the views of every release, those of releases 1.1, 1.2
# and 1.3 by the rules below run on their own final databases (handoff-1.1,
# handoff-1.2 and handoff-1.3).
handoff: handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3

handoff-1.0: $(HANDOFF)/wave_packer.gds $(HANDOFF)/wave_packer.lef $(HANDOFF)/wave_packer.v $(HANDOFF)/wave_packer.spef \
  $(VIEW_LIBS) $(VIEW_SDCS) $(HANDOFF)/wave_packer_bumps.csv $(HANDOFF)/ir/wave_packer_ir.rpt

$(HANDOFF)/wave_packer.gds: $(FLOW)/final/wave_packer.gds
	mkdir -p $(@D)
	cp $< $@

# Abstract with the bump pads as supply pins, and the pin table
$(HANDOFF)/wave_packer.lef $(HANDOFF)/wave_packer_pins.csv $(HANDOFF)/wave_packer_pins.rst &: $(FINAL_DB) \
  scripts/handoff_lef.tcl scripts/handoff_pads.tcl flow/setup.tcl
	mkdir -p $(@D)
	HANDOFF=$(@D) $(OPENROAD) -log $(@D)/lef.log scripts/handoff_lef.tcl | grep '^handoff-lef'

# Netlist and parasitics
$(HANDOFF)/wave_packer.v $(HANDOFF)/wave_packer.spef &: $(FINAL_DB) flow/views.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	VIEW=netlist HANDOFF=$(@D) $(OPENROAD) -log $(@D)/views_netlist.log flow/views.tcl | grep '^views:'

$(HANDOFF)/wave_packer_%.lib: $(HANDOFF)/wave_packer.spef flow/views.tcl $(STAGE_DEPS)
	VIEW=liberty MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) HANDOFF=$(@D) \
	  $(OPENROAD) -log $(@D)/views_$*.log flow/views.tcl | grep '^views:'

$(HANDOFF)/wave_packer_%.sdc: $(HANDOFF)/wave_packer.spef flow/views.tcl $(STAGE_DEPS)
	VIEW=sdc MODE=$* HANDOFF=$(@D) $(OPENROAD) -log $(@D)/views_$*_sdc.log flow/views.tcl | grep '^views:'

# Bump to grid table
$(HANDOFF)/wave_packer_bumps.csv: $(FINAL_DB) scripts/handoff_bumps.tcl scripts/handoff_pads.tcl flow/setup.tcl
	mkdir -p $(@D)
	HANDOFF=$(@D) $(OPENROAD) -log $(@D)/bumps.log scripts/handoff_bumps.tcl | grep '^handoff-bumps'

# Static IR drop at the peak workload
# The activity comes from the bench's workload run on the hand-off netlist.
$(HANDOFF_WORK)/workload/workload.vcd: $(HANDOFF)/wave_packer.v scripts/ir_workload.sh scripts/scan_shift_models.py \
  $(HANDOFF_BENCH) models/fakeregfile_32x46.v
	scripts/ir_workload.sh $< $(@D)

$(HANDOFF)/ir/wave_packer_ir.rpt: $(HANDOFF_WORK)/workload/workload.vcd $(HANDOFF)/wave_packer.spef $(HANDOFF)/wave_packer.lef \
  $(HANDOFF)/wave_packer_bumps.csv build/views/fakeregfile_32x46.lib scripts/ir_report.tcl scripts/ir_vcd_pins.py scripts/ir_map.py \
  $(STAGE_DEPS)
	mkdir -p $(@D)
	HANDOFF=$(HANDOFF) WORKLOAD_VCD=$< MACRO_LIBERTY=build/views/fakeregfile_32x46.lib \
	  $(OPENROAD) -log $(@D)/ir.log scripts/ir_report.tcl | grep '^ir:'
	python3 scripts/ir_map.py $(@D)/VDD.voltage.csv $(@D)/VSS.voltage.csv $(HANDOFF)/wave_packer_bumps.csv \
	  $(@D)/ir_map.png --lef $(HANDOFF)/wave_packer.lef --title "Static IR drop of $(FINAL_DB) at the peak workload (estimate)"

# Load the views once into the tools that consume them
handoff-load: handoff-load-1.0 handoff-load-1.1 handoff-load-1.2 handoff-load-1.3

handoff-load-1.0: $(HANDOFF)/wave_packer.lef $(HANDOFF)/wave_packer.v $(HANDOFF)/wave_packer.spef $(VIEW_LIBS) $(VIEW_SDCS)
	HANDOFF=$(HANDOFF) $(OPENROAD) -log $(HANDOFF)/load_openroad.log scripts/handoff_load.tcl | grep '^handoff-load'
	for mode in func shift; do \
	  MODE=$$mode HANDOFF=$(HANDOFF) sta -no_init -no_splash -exit -threads 4 scripts/handoff_load.tcl \
	    > $(HANDOFF)/load_sta_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/load_sta_$$mode.log; exit 1; }; \
	  grep -E '^(handoff-load|Startpoint|Endpoint|.*slack)' $(HANDOFF)/load_sta_$$mode.log; \
	done

# Congestion map of global routing
congestion: $(FLOW)/grt/wave_packer.odb
	mkdir -p build/picture
	DATABASE=$< CONGESTION_DUMP=build/picture/congestion.txt $(OPENROAD) scripts/congestion_map.tcl
	python3 scripts/congestion_map.py build/picture/congestion.txt build/picture/congestion.png

# Routed layout picture
routed-picture: $(FLOW)/final/wave_packer.def
	mkdir -p build/picture
	klayout -zz -r scripts/layout_picture.py -rd def_file=$< -rd png=build/picture/routed.png -rd style=routed

# Worst path excerpts of the whole sign-off run
paths:
	python3 scripts/path_excerpts.py build/signoff_full $(RUN) runs/$(RUN)_paths.txt

# Synthesized cells by unit, with the hierarchy kept
unit-sizes: $(RTL) design.json flow/config.mk scripts/unit_sizes.tcl scripts/unit_sizes.py $(FLOW)/synth/wave_packer.v
	mkdir -p build/unit_sizes
	UNIT_SIZES_DIR=build/unit_sizes DONT_USE="$(DONT_USE)" yosys -q -c scripts/unit_sizes.tcl -l build/unit_sizes/yosys.log
	python3 scripts/unit_sizes.py build/unit_sizes/unit_sizes.json --flat-stat $(FLOW)/synth/synth_stat.txt --table build/unit_sizes/unit_sizes.txt

# Clock tree targets at both corners
# A later release's checks pass its own final database.
FINAL_DATABASE ?= $(FLOW)/final/wave_packer.odb

clock-tree: $(FINAL_DATABASE)
	mkdir -p build/clock_tree
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$< $(OPENROAD) -log build/clock_tree/$$corner.log scripts/check_clock_tree.tcl \
	    > /dev/null || { grep '^clock-tree' build/clock_tree/$$corner.log; exit 1; }; \
	  grep '^clock-tree' build/clock_tree/$$corner.log; \
	done

# Show the check failing with one memory clock pin moved to the clock port
clock-tree-bad: $(FINAL_DATABASE)
	rm -rf build/clock_tree_bad
	mkdir -p build/clock_tree_bad build/clock_tree
	echo 'read_db $<; set block [ord::get_db_block]; set pin [[$$block findInst u_index_bank_0.u_macro] findITerm rclk];' \
	  '$$pin disconnect; $$pin connect [[$$block findBTerm core_clk] getNet];' \
	  'write_db build/clock_tree_bad/wave_packer.odb' | openroad -no_init -no_splash -exit
	! CORNER=slow DATABASE=build/clock_tree_bad/wave_packer.odb \
	  $(OPENROAD) scripts/check_clock_tree.tcl | tee build/clock_tree_bad/check.log
	grep -q 'memory clock pins .* FAIL' build/clock_tree_bad/check.log
	@echo "clock-tree-bad: the early memory clock was caught"

# Final figures, one corner a session
report: $(FLOW)/final/wave_packer.odb
	FLOW=$(FLOW) scripts/report_final.sh

# Macro view for power, without its power tables
views: build/views/fakeregfile_32x46.lib

build/views/fakeregfile_32x46.lib: scripts/macro_liberty.py
	python3 scripts/macro_liberty.py

# Early sign-off on the globally placed database
early: $(FLOW)/place/wave_packer.odb build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer.toml --early $< --out build/signoff_early

# Floorplan and scan targets on the globally placed database
# A later release's checks pass a final database, with release 1.0's scan
# database, which holds the flops before stitching.
FLOORPLAN_DATABASE ?= $(FLOW)/place/wave_packer.odb
FLOORPLAN_SCAN ?= $(FLOW)/scan/wave_packer.odb
FLOORPLAN_BAD := $(dir $(FLOORPLAN_DATABASE))check_bad

check-floorplan: $(FLOORPLAN_DATABASE) $(FLOORPLAN_SCAN)
	DATABASE=$(FLOORPLAN_DATABASE) SCAN_DATABASE=$(FLOORPLAN_SCAN) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Show the check failing on a copy with one memory mirrored
check-floorplan-bad: $(FLOORPLAN_DATABASE) $(FLOORPLAN_SCAN)
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	echo 'read_db $(FLOORPLAN_DATABASE); set bank [[ord::get_db_block] findInst u_index_bank_0.u_macro];' \
	  '$$bank setPlacementStatus PLACED; $$bank setOrient MY; $$bank setPlacementStatus FIRM;' \
	  'write_db $(FLOORPLAN_BAD)/wave_packer.odb' | openroad -no_init -no_splash -exit
	! DATABASE=$(FLOORPLAN_BAD)/wave_packer.odb SCAN_DATABASE=$(FLOORPLAN_SCAN) \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOORPLAN_BAD)/check.log
	grep -q '^FAIL macro orientation' $(FLOORPLAN_BAD)/check.log
	@echo "check-floorplan-bad: the mirrored memory was caught"

clean-flow:
	rm -rf $(FLOW)

# Reference model tests
model-test:
	python3 -m pytest -q tests

# Four-state reset simulation, and the same check failing without a core reset
fourstate:
	scripts/check_fourstate.sh

# The failing run reuses the build of the passing one.
fourstate-bad: fourstate
	! scripts/check_fourstate.sh +skip_core_reset > build/fourstate_bad.log 2>&1
	grep -q '^fourstate: FAIL' build/fourstate_bad.log
	@echo "fourstate-bad: the missing core reset was caught"

# Bench, mutants and design checks of sign-off
function: build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer.toml --only lock,design,bench,mutants -j 6 --out build/signoff_function

# Scan shift simulation of the final netlist, and the same check failing on a cut chain
# CI runs both on the placed database, where the chains are already stitched.
SCAN_DATABASE ?= $(FLOW)/final/wave_packer.odb

scan-shift: $(SCAN_DATABASE)
	DATABASE=$< scripts/check_scan_shift.sh

scan-shift-bad: $(SCAN_DATABASE)
	mkdir -p build/scan_shift
	! DATABASE=$< scripts/check_scan_shift.sh --cut | tee build/scan_shift/bad.log
	grep -q '^chain 3 .*FAIL (no marker' build/scan_shift/bad.log
	@echo "scan-shift-bad: the cut chain was caught"

# SLVT share at sign-off, and the same check failing on a copy with a third of the cells swapped to SLVT
slvt: $(FINAL_DATABASE)
	DATABASE=$< $(OPENROAD) scripts/check_slvt.tcl

SLVT_BAD_DATABASE ?= $(FLOW)/place/wave_packer.odb

slvt-bad: $(SLVT_BAD_DATABASE)
	mkdir -p build/slvt
	echo 'read_db $<; if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {' \
	  'read_lef -library $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef};' \
	  'set db [ord::get_db]; set seen 0; foreach inst [[ord::get_db_block] getInsts] {' \
	  'if {![regexp {^(.*)_ASAP7_75t_[LR]$$} [[$$inst getMaster] getName] -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $$base] || [$$inst isDoNotTouch]} continue;' \
	  'set twin [$$db findMaster $${base}_ASAP7_75t_SL]; if {$$twin ne "NULL" && [incr seen] % 3 == 0} {$$inst swapMaster $$twin}};' \
	  'write_db build/slvt/bad.odb' | openroad -no_init -no_splash -exit
	! DATABASE=build/slvt/bad.odb $(OPENROAD) scripts/check_slvt.tcl | tee build/slvt/bad.log
	grep -q '^slvt: FAIL (SLVT on' build/slvt/bad.log
	@echo "slvt-bad: the SLVT share over 32% was caught"

# The same check failing on a copy of a database with spares, whose logic
# cells are just under the limit and whose spares take the share over it
slvt-spares-bad: $(SLVT_BAD_DATABASE)
	mkdir -p build/slvt
	DATABASE=$< BAD_DATABASE=build/slvt/spares_bad.odb $(OPENROAD) scripts/slvt_spares_bad.tcl | grep '^slvt-spares-bad'
	! DATABASE=build/slvt/spares_bad.odb $(OPENROAD) scripts/check_slvt.tcl | tee build/slvt/spares_bad.log
	grep -q '^slvt: FAIL (SLVT on .* of logic cells and spares' build/slvt/spares_bad.log
	@echo "slvt-spares-bad: the SLVT share over 32% with the spares was caught"

# Tag group clock gates, and the same check failing with pair_valid tied to 1
# The sign-off bench may not look inside the design, so this harness checks
# the gate enables by hierarchical reference.
clock-gates:
	scripts/check_clock_gates.sh

clock-gates-bad: clock-gates
	! scripts/check_clock_gates.sh --mutant pair_valid > build/clock_gates_bad.log 2>&1
	grep -q '^clock-gates: FAIL ([0-9]* cycles with a tag group gate enabled' build/clock_gates_bad.log
	@echo "clock-gates-bad: the gate enabled without a valid pair was caught"

# Close latency in the bench, and the same check failing with both outputs held after each last index beat
close-latency:
	scripts/check_close_latency.sh

close-latency-bad: close-latency
	mkdir -p build/latency
	! scripts/check_close_latency.sh +close_stall=16 > build/latency/bad.log 2>&1
	grep -q '^close-latency: FAIL ([0-9]* cycles, limit 10' build/latency/bad.log
	@echo "close-latency-bad: the late first vertex beat was caught"

# Bump map, sign-off feed points and its guide page, and the check failing on a pad moved to VSS
BUMPS_DATABASE ?= $(FLOW)/floorplan/wave_packer.odb

bumps: $(BUMPS_DATABASE)
	DATABASE=$< $(OPENROAD) scripts/bump_map.tcl

bumps-bad: $(BUMPS_DATABASE)
	mkdir -p build/bumps
	echo 'read_db $<; set block [ord::get_db_block];' \
	  'set vdd [lindex [[$$block findNet VDD] getSWires] 0]; set vss [lindex [[$$block findNet VSS] getSWires] 0];' \
	  'foreach box [$$vdd getWires] {if {![$$box isVia] && [[$$box getTechLayer] getName] eq "M9" &&' \
	  '[$$box xMin] >= 67000 && [$$box xMax] <= 83000 && [$$box yMin] >= 67000 && [$$box yMax] <= 83000} {' \
	  'odb::dbSBox_create $$vss [$$box getTechLayer] [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax] STRIPE; odb::dbSBox_destroy $$box}};' \
	  'write_db build/bumps/bad.odb' | openroad -no_init -no_splash -exit
	! DATABASE=build/bumps/bad.odb $(OPENROAD) scripts/bump_map.tcl | tee build/bumps/bad.log
	grep -q '^bumps: B_1_1 (VDD at 75.000, 75.000) lands on a VSS pad' build/bumps/bad.log
	@echo "bumps-bad: the pad moved to VSS was caught"

# Whole sign-off from a clean checkout
# make signoff builds the four releases, release 1.1 by its ECO on release
# 1.0's final database, release 1.2 by its spare stage on release 1.1's and
# release 1.3 by its metal-only change on release 1.2's, and signs off the
# newest with one sign-off run and every project check, each with its failing
# input (checks-1.3). The earlier releases' hand-off views and sign-off runs
# are targets of their own, and signoff-releases signs off all four, one
# after another, each with its own checks. A target fails at the end if any
# run or check failed. SIGNOFF OPEN (exit 0) means that every miss stands in
# signoff/pending. SIGNOFF_ARGS can add --record, which writes a run's
# figures to runs/, or --release.
SIGNOFF_ARGS ?= -j 7
.PHONY: signoff-run-1.0 signoff-run-1.1 signoff-run-1.2 signoff-releases checks-1.0

signoff-run-1.0: gds build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer.toml $(SIGNOFF_ARGS) --out build/signoff_full > build/signoff_full.log 2>&1; \
	  echo $$? > build/signoff_full.status

signoff-run-1.1: $(ECO_FLOW)/final/wave_packer.gds $(ECO)/design.json build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_1.toml $(SIGNOFF_ARGS) --out build/signoff_1.1 > build/signoff_1.1.log 2>&1; \
	  echo $$? > build/signoff_1.1.status

signoff-run-1.2: $(SPARE_FLOW)/final/wave_packer.gds $(ECO)/design.json build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_2.toml $(SIGNOFF_ARGS) --out build/signoff_1.2 > build/signoff_1.2.log 2>&1; \
	  echo $$? > build/signoff_1.2.status

# Print each named run's log and fail if any run did not exit 0
SIGNOFF_VERDICTS = status=0; \
	for run in $(1); do \
	  cat build/signoff_$$run.log; \
	  [ "$$(cat build/signoff_$$run.status)" = 0 ] || { echo "signoff: the $$run run exited $$(cat build/signoff_$$run.status)"; status=1; }; \
	done

signoff: signoff-run-1.3
	$(call SIGNOFF_VERDICTS,1.3); \
	$(MAKE) checks-1.3 || status=1; \
	exit $$status

# Release 1.0's project checks, each with its failing input
checks-1.0: gds
	status=0; \
	for check in check-floorplan check-floorplan-bad clock-tree clock-tree-bad scan-shift scan-shift-bad \
	  slvt slvt-bad close-latency close-latency-bad fourstate fourstate-bad clock-gates clock-gates-bad bumps bumps-bad; do \
	  $(MAKE) $$check || { echo "checks-1.0: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Sign-off of every release
# The runs go one after another, so that each run with --record rewrites
# runs/signoff.csv alone and every release's rows stand in it afterwards.
signoff-releases: gds $(ECO_FLOW)/final/wave_packer.gds $(SPARE_FLOW)/final/wave_packer.gds $(R13_FLOW)/final/wave_packer.gds
	$(MAKE) signoff-run-1.0
	$(MAKE) signoff-run-1.1
	$(MAKE) signoff-run-1.2
	$(MAKE) signoff-run-1.3
	$(call SIGNOFF_VERDICTS,full 1.1 1.2 1.3); \
	for checks in checks-1.0 checks-1.1 checks-1.2 checks-1.3; do \
	  $(MAKE) $$checks || { echo "signoff-releases: $$checks failed"; status=1; }; \
	done; \
	exit $$status

# Coverage of the RTL by all bench runs, held from RTL freeze on
coverage: build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer.toml --only coverage -j 4 --out build/signoff_coverage

# Continuous integration
# One make runs every target, so that the flow's checks start as soon as
# global placement ends, beside the bench, mutants and coverage. CI's
# placement stops at 70% overflow, ahead of the placer's timing-driven and
# routability passes, which take about 20 minutes on one thread and which
# none of CI's checks depend on. The released flow places to its own 10%.
ci:
	PLACE_OVERFLOW=0.7 $(MAKE) -j 15 model-test fourstate-bad clock-gates-bad function function-1.1 function-1.3 coverage close-latency-bad \
	  early check-floorplan check-floorplan-bad slvt-bad bumps-bad

test: ci

# Placement picture for the README
picture: $(FLOW)/dplace/wave_packer.odb
	mkdir -p build/picture
	echo 'read_db $(FLOW)/dplace/wave_packer.odb; write_def build/picture/placed.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/placed.def -rd png=build/picture/placement.png

# Release 1.1
# Release 1.0's sources stay as they are. The change is a set of patches in
# eco/, applied to a copy under build/eco/src, and the ECO works on release
# 1.0's final database.
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO)/design.json
eco-synth: $(ECO)/synth/wave_packer.v

# Release 1.1's bench on its patched sources, as CI runs it
function-1.1: $(ECO)/design.json build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_1.toml --only bench -j 4 --out build/signoff_function_1.1

# Copy the sources and apply the patches
$(ECO)/design.json: $(RTL) $(HANDOFF_BENCH) design.json $(wildcard model/*.py tests/*.py) $(ECO_PATCHES) eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch; done
	python3 eco/design_json.py $(ECO_SRC) $@

# Synthesize the patched copy with the flow's own settings, one job at a time
# as for release 1.0
$(ECO)/synth/wave_packer.v: $(ECO)/design.json $(SDC) flow/config.mk
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO)/orfs VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL))" \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=4 synth
	mkdir -p $(@D)
	cp $(ECO)/orfs/results/asap7/wave_packer/base/1_2_yosys.v $@
	cp $(ECO)/orfs/reports/asap7/wave_packer/base/synth_stat.txt $(@D)/synth_stat.txt

# Functional ECO on release 1.0's final database
# The ECO routes the changed nets into a routed database of its own, and the
# flow's extraction, timing ECO, fill and stream stages continue from it with
# FLOW_DIR set to the ECO's folder.
ECO_START ?= $(FLOW)/final/wave_packer.odb
ECO_NETLIST ?= $(ECO)/synth/wave_packer.v

.PHONY: eco-route eco-timing eco-fill eco-gds eco-report

eco-route: $(ECO_FLOW)/route/wave_packer.odb
eco-timing: $(ECO_FLOW)/eco/wave_packer.odb
eco-fill: $(ECO_FLOW)/final/wave_packer.odb
eco-gds: $(ECO_FLOW)/final/wave_packer.gds

# Netlist edit, placement and routing of the changed nets
$(ECO_FLOW)/route/wave_packer.odb: $(ECO_START) $(ECO_NETLIST) eco/functional_eco.tcl eco/cut_cones.py \
  scripts/scan_shift_walk.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW) START_DB=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST) \
	  $(OPENROAD) -log $(@D)/functional_eco.log eco/functional_eco.tcl | grep --line-buffered '^\(functional eco\|cut-cones\|check\|\[ERROR\|Error\)'

# Extraction and the timing ECO
$(ECO_FLOW)/eco/wave_packer.odb: $(ECO_FLOW)/route/wave_packer.odb flow/extract.tcl flow/eco.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	STAGE=route FLOW_DIR=$(ECO_FLOW) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl

# Final database, DEF and layout stream
$(ECO_FLOW)/final/wave_packer.odb: $(ECO_FLOW)/eco/wave_packer.odb flow/fill.tcl flow/setup.tcl flow/checks.tcl
	mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) -log $(@D)/fill.log flow/fill.tcl

$(ECO_FLOW)/final/wave_packer.def: $(ECO_FLOW)/final/wave_packer.odb ;

$(ECO_FLOW)/final/wave_packer.gds: $(ECO_FLOW)/final/wave_packer.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd gds=$@ | tee $(@D)/gds.log

# Frozen table of release 1.1's sign-off: the swept cells and the added flops
.PHONY: eco-frozen

eco-frozen: $(ECO_FLOW)/final/wave_packer.odb $(ECO_START) eco/frozen_except.tcl
	START_DB=$(ECO_START) FINAL_DB=$(ECO_FLOW)/final/wave_packer.odb $(OPENROAD) eco/frozen_except.tcl | grep '^eco-frozen'

# Extracted timing of the ECO and of its start at both corners
# The start database is linked into a folder of its own, because the report
# writes its SPEF beside the database.
ECO_BEFORE := $(ECO)/before

eco-report: $(ECO_FLOW)/final/wave_packer.odb $(ECO_START)
	mkdir -p $(ECO_BEFORE)/final
	ln -sf $(abspath $(ECO_START)) $(ECO_BEFORE)/final/wave_packer.odb
	for flow in $(ECO_BEFORE) $(ECO_FLOW); do \
	  for corner in slow fast; do \
	    CORNER=$$corner FLOW_DIR=$$flow $(OPENROAD) -log $$flow/final/report_$$corner.log flow/report.tcl > /dev/null; \
	    echo "eco-report: $$flow"; grep -E '^(report|slvt share|clock )' $$flow/final/report_$$corner.log; \
	  done; \
	done

# Release 1.1 hand-off views
# The same rules as release 1.0's, run on the ECO's final database. The
# ECO's timing ECO database counts as made (-o), so that make does not look
# for the flow's earlier stages in the ECO's folder. The final database is
# left out of -o, since make then rebuilds nothing on its account and a view
# older than it would stand.
HANDOFF_ECO := build/handoff_1.1
ECO_MADE := -o $(ECO_FLOW)/eco/wave_packer.odb

.PHONY: handoff-1.1 checks-1.1 signoff-1.1

handoff-1.1: $(ECO_FLOW)/final/wave_packer.gds $(ECO)/design.json
	DESIGN_JSON=$(ECO)/design.json $(MAKE) $(ECO_MADE) handoff-1.0 FLOW=$(ECO_FLOW) HANDOFF=$(HANDOFF_ECO) \
	  HANDOFF_WORK=$(HANDOFF_ECO)_work HANDOFF_BENCH="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["bench"]["files"]))')"

# Release 1.0's bench, unchanged, on release 1.1's RTL and netlists
# The design description is release 1.1's with release 1.0's bench and model,
# and the configuration is release 1.1's with that description. The interface
# of release 1.1 changes two things that release 1.0's bench checks: ID reads
# VERSION 0x02, and 0x044 is no longer unmapped.
BENCH_10 := $(ECO)/bench_1_0
bench-1.0-on-1.1: $(ECO)/design.json build/views/fakeregfile_32x46.lib
	mkdir -p $(BENCH_10)
	python3 -c 'import json; d = json.load(open("$(ECO)/design.json")); r = json.load(open("design.json")); \
	  d["bench"] = r["bench"]; d["model"] = r["model"]; json.dump(d, open("$(BENCH_10)/design.json", "w"), indent=2)'
	sed -e 's|^design = .*|design = "$(BENCH_10)/design.json"|' -e 's|^# Release 1.1:.*|# Generated by make bench-1.0-on-1.1 from signoff/wave_packer_1_1.toml|' \
	  signoff/wave_packer_1_1.toml > $(BENCH_10)/wave_packer_1_1_bench_1_0.toml
	grep -q '^design = "$(BENCH_10)/design.json"' $(BENCH_10)/wave_packer_1_1_bench_1_0.toml
	signoff run $(BENCH_10)/wave_packer_1_1_bench_1_0.toml --only bench,gatesim -j 4 --out build/signoff_bench_1.0_on_1.1

# Load release 1.1's views once into the tools that consume them
handoff-load-1.1: handoff-1.1
	$(MAKE) $(ECO_MADE) handoff-load-1.0 FLOW=$(ECO_FLOW) HANDOFF=$(HANDOFF_ECO) HANDOFF_WORK=$(HANDOFF_ECO)_work

# The project's own checks on release 1.1
# Their failing inputs are shown on release 1.0 by make signoff, with the same
# scripts. The bump map is written to the build folder and compared with the
# committed one, header aside.
checks-1.1: $(ECO_FLOW)/final/wave_packer.gds $(ECO)/design.json
	status=0; \
	$(MAKE) $(ECO_MADE) FLOW=$(ECO_FLOW) clock-tree scan-shift slvt || status=1; \
	DATABASE=$(ECO_FLOW)/final/wave_packer.odb SCAN_DATABASE=$(FLOW)/scan/wave_packer.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	for check in fourstate close_latency clock_gates; do \
	  DESIGN_JSON=$(ECO)/design.json CHECK_DIR=$(ECO)/checks/$$check scripts/check_$$check.sh || \
	    { echo "checks-1.1: $$check failed"; status=1; }; \
	done; \
	BUMPS_OUT=$(ECO)/checks/bumps DATABASE=$(ECO_FLOW)/final/wave_packer.odb $(OPENROAD) scripts/bump_map.tcl || status=1; \
	for file in wave_packer.bumps.toml:signoff bump_map.rst:doc; do \
	  diff <(tail -n +2 $(ECO)/checks/bumps/$${file%%:*}) <(tail -n +2 $${file##*:}/$${file%%:*}) > /dev/null \
	    && echo "checks-1.1: $${file%%:*} equals the committed one" \
	    || { echo "checks-1.1: $${file%%:*} differs from the committed one"; status=1; }; \
	done; \
	exit $$status

# Release 1.1's sign-off run alone
signoff-1.1: $(ECO_FLOW)/final/wave_packer.gds build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_1.toml $(SIGNOFF_ARGS) --out build/signoff_1.1

# Release 1.2
# Release 1.1's final database takes spare cell groups. The stage places
# them in the fill beside each group point, routes their tie nets in a
# session of its own with every other net held, and splices the tie wires
# into the database. The flow's extraction and final stage follow in the
# stage's own folder. The flow's timing ECO is left out, because it would
# change existing cells.
SPARE_START ?= $(ECO_FLOW)/final/wave_packer.odb
SPARE_FINAL := $(SPARE_FLOW)/final/wave_packer.odb

.PHONY: spare-route spare-gds spare-report handoff-1.2 handoff-load-1.2 checks-1.2 signoff-1.2

spare-route: $(SPARE_FLOW)/route/wave_packer.odb
spare-gds: $(SPARE_FLOW)/final/wave_packer.gds

# Place the spare groups and route their tie nets, in up to three rounds
# Each round places and ties the groups on the start database, fills the
# gaps beside them, routes the tie nets with every other net held, splices
# their wiring into the placed database, and runs the router's checker on
# the whole spliced database. A round whose routing or check leaves markers
# at the spares adds their boxes to the places to avoid, and the next round
# starts again from the start database. The first round starts from the
# boxes in spare/avoid.txt, which earlier rounds found.
SPARE_ROUNDS := 3
# The tie nets can be routed in several sessions of a share of the groups
# each, to bound the router's memory; one session holds all 77 groups
SPARE_BATCHES := 1

$(SPARE_FLOW)/place/wave_packer.odb $(SPARE_FLOW)/route/wave_packer.odb &: $(SPARE_START) \
  spare/spare_cells.tcl spare/mix.tcl spare/route_ties.tcl spare/splice_ties.tcl spare/check_ties.tcl spare/avoid.txt \
  $(STAGE_DEPS)
	mkdir -p $(SPARE_FLOW)/place $(SPARE_FLOW)/route
	rm -f $(SPARE_FLOW)/route/wave_packer.odb
	grep -v '^#' spare/avoid.txt > $(SPARE_FLOW)/avoid.txt
	for round in $$(seq $(SPARE_ROUNDS)); do \
	  echo "spare stage: round $$round, $$(wc -l < $(SPARE_FLOW)/avoid.txt) boxes to avoid"; \
	  FLOW_DIR=$(SPARE_FLOW) START_DB=$(SPARE_START) AVOID=$(SPARE_FLOW)/avoid.txt \
	    $(OPENROAD) -log $(SPARE_FLOW)/place/spare_cells_$$round.log spare/spare_cells.tcl \
	    | grep '^\(spare cells\|check\|\[ERROR\|Error\)' || exit 1; \
	  rm -f $(SPARE_FLOW)/route/avoid*.txt $(SPARE_FLOW)/route/violations*.rpt $(SPARE_FLOW)/route/ties_* \
	    $(SPARE_FLOW)/route/wave_packer.odb; \
	  routed=1; \
	  for batch in $$(seq $(SPARE_BATCHES)); do \
	    FLOW_DIR=$(SPARE_FLOW) AVOID=$(SPARE_FLOW)/avoid.txt BATCH=$$batch BATCHES=$(SPARE_BATCHES) \
	      openroad -no_init -no_splash -exit -log $(SPARE_FLOW)/route/route_ties_$${round}_$$batch.log \
	      spare/route_ties.tcl | grep '^\(route ties\|\[ERROR\|Error\)' || routed=0; \
	  done; \
	  cat $(SPARE_FLOW)/route/violations_*.rpt > $(SPARE_FLOW)/route/violations.rpt; \
	  cat $(SPARE_FLOW)/route/avoid_*.txt > $(SPARE_FLOW)/route/avoid.txt; \
	  if [ $$routed = 1 ]; then \
	    FLOW_DIR=$(SPARE_FLOW) BATCHES=$(SPARE_BATCHES) $(OPENROAD) -log $(SPARE_FLOW)/route/splice_ties_$$round.log \
	      spare/splice_ties.tcl | grep '^\(splice ties\|\[ERROR\|Error\)' || exit 1; \
	    if FLOW_DIR=$(SPARE_FLOW) openroad -no_init -no_splash -exit -log $(SPARE_FLOW)/route/check_ties_$$round.log \
	      spare/check_ties.tcl | grep '^\(check ties\|\[ERROR\|Error\)'; then exit 0; fi; \
	  fi; \
	  [ -s $(SPARE_FLOW)/route/avoid.txt ] || exit 1; \
	  cat $(SPARE_FLOW)/route/avoid.txt >> $(SPARE_FLOW)/avoid.txt; \
	done; \
	echo "spare stage: tie nets not routed and checked clean in $(SPARE_ROUNDS) rounds"; \
	exit 1

$(SPARE_FLOW)/place/wave_packer.def: $(SPARE_FLOW)/route/wave_packer.odb ;

# Extract, and pass the routed database on without a timing ECO
$(SPARE_FLOW)/eco/wave_packer.odb: $(SPARE_FLOW)/route/wave_packer.odb flow/extract.tcl flow/setup.tcl
	mkdir -p $(@D)
	STAGE=route FLOW_DIR=$(SPARE_FLOW) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	cp $< $@

# Final database, DEF and layout stream
$(SPARE_FLOW)/final/wave_packer.odb: $(SPARE_FLOW)/eco/wave_packer.odb flow/fill.tcl flow/setup.tcl flow/checks.tcl
	mkdir -p $(@D)
	FLOW_DIR=$(SPARE_FLOW) $(OPENROAD) -log $(@D)/fill.log flow/fill.tcl

$(SPARE_FLOW)/final/wave_packer.def: $(SPARE_FLOW)/final/wave_packer.odb ;

$(SPARE_FLOW)/final/wave_packer.gds: $(SPARE_FLOW)/final/wave_packer.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd gds=$@ | tee $(@D)/gds.log

# Extracted timing of release 1.1 and release 1.2 at both corners
# The start database is linked into a folder of its own, because the report
# writes its SPEF beside the database.
spare-report: $(SPARE_FINAL) $(SPARE_START)
	mkdir -p $(SPARE)/before/final
	ln -sf $(abspath $(SPARE_START)) $(SPARE)/before/final/wave_packer.odb
	for flow in $(SPARE)/before $(SPARE_FLOW); do \
	  script=flow/report.tcl; [ $$flow = $(SPARE)/before ] || script=spare/report.tcl; \
	  for corner in slow fast; do \
	    CORNER=$$corner FLOW_DIR=$$flow $(OPENROAD) -log $$flow/final/report_$$corner.log $$script > /dev/null; \
	    echo "spare-report: $$flow"; grep -E '^(report|slvt share|clock )' $$flow/final/report_$$corner.log; \
	  done; \
	done

# Failing input of the release 1.2 report's constraint check: the copy of
# spare-checks-bad with one spare flop's CLK on a clock leaf
.PHONY: spare-report-bad
spare-report-bad: spare-checks-bad
	rm -rf $(SPARE)/checks/report_bad
	mkdir -p $(SPARE)/checks/report_bad/final
	cp $(SPARE_BAD)/clock.odb $(SPARE)/checks/report_bad/final/wave_packer.odb
	! CORNER=slow FLOW_DIR=$(SPARE)/checks/report_bad $(OPENROAD) -log $(SPARE)/checks/report_bad/report.log \
	  spare/report.tcl > /dev/null
	grep -q 'FLW-0108' $(SPARE)/checks/report_bad/report.log
	@echo "spare-report-bad: the spare flop on a clock leaf was caught"

# Release 1.2 hand-off views
# The same rules as release 1.0's, run on the spare stage's final database,
# and the spare cell table. The abstract, the pin table and the bump table
# must equal release 1.1's, header lines aside.
HANDOFF_SPARE := build/handoff_1.2
SPARE_MADE := -o $(SPARE_FLOW)/eco/wave_packer.odb

handoff-1.2: $(SPARE_FLOW)/final/wave_packer.gds $(ECO)/design.json handoff-1.1
	DESIGN_JSON=$(ECO)/design.json $(MAKE) $(SPARE_MADE) handoff-1.0 FLOW=$(SPARE_FLOW) ECO_START=$(ECO_START) \
	  HANDOFF=$(HANDOFF_SPARE) HANDOFF_WORK=$(HANDOFF_SPARE)_work \
	  HANDOFF_BENCH="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["bench"]["files"]))')"
	DATABASE=$(SPARE_FINAL) HANDOFF=$(HANDOFF_SPARE) $(OPENROAD) scripts/handoff_spares.tcl | grep '^handoff-spares'
	status=0; \
	for view in wave_packer.lef wave_packer_pins.csv wave_packer_pins.rst wave_packer_bumps.csv; do \
	  diff -q <(grep -v '^\(#\|COMMENT\)' $(HANDOFF_ECO)/$$view) <(grep -v '^\(#\|COMMENT\)' $(HANDOFF_SPARE)/$$view) > /dev/null \
	    && echo "handoff-1.2: $$view equals release 1.1's" \
	    || { echo "handoff-1.2: $$view differs from release 1.1's"; status=1; }; \
	done; \
	exit $$status

handoff-load-1.2: handoff-1.2
	$(MAKE) $(SPARE_MADE) handoff-load-1.0 FLOW=$(SPARE_FLOW) ECO_START=$(ECO_START) HANDOFF=$(HANDOFF_SPARE) \
	  HANDOFF_WORK=$(HANDOFF_SPARE)_work

# Release 1.2's sign-off run alone
signoff-1.2: $(SPARE_FLOW)/final/wave_packer.gds $(ECO)/design.json build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_2.toml $(SIGNOFF_ARGS) --out build/signoff_1.2

# Spare flops in the floorplan and scan shift checks
# Both checks leave the spare flops out, and fail on a copy with one spare
# flop stitched into chain 3 and on a copy with one spare's CLK on a clock
# leaf.
SPARE_DATABASE ?= $(SPARE_FINAL)
SPARE_BAD := $(SPARE)/checks/spare_bad

.PHONY: spare-checks spare-checks-bad

spare-checks: $(SPARE_DATABASE)
	DATABASE=$< SCAN_DATABASE=$(FLOW)/scan/wave_packer.odb $(OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$< scripts/check_scan_shift.sh

spare-checks-bad: $(SPARE_DATABASE)
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	for fault in chain clock; do \
	  DATABASE=$< BAD_DATABASE=$(SPARE_BAD)/$$fault.odb SPARE_FAULT=$$fault $(OPENROAD) scripts/spare_bad.tcl | grep '^spare-bad' || exit 1; \
	done
	! DATABASE=$(SPARE_BAD)/chain.odb SCAN_DATABASE=$(FLOW)/scan/wave_packer.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(SPARE_BAD)/floorplan_chain.log
	grep -q '^FAIL scan chains: .*spare scan flops on a chain' $(SPARE_BAD)/floorplan_chain.log
	! DATABASE=$(SPARE_BAD)/clock.odb SCAN_DATABASE=$(FLOW)/scan/wave_packer.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(SPARE_BAD)/floorplan_clock.log
	grep -q '^FAIL scan chains: .*spare scan flops with CLK off a tie net' $(SPARE_BAD)/floorplan_clock.log
	! DATABASE=$< scripts/check_scan_shift.sh --spare-fault chain | tee $(SPARE_BAD)/scan_shift_chain.log
	grep -q '^scan-shift: 1 spare scan flops on a chain' $(SPARE_BAD)/scan_shift_chain.log
	! DATABASE=$< scripts/check_scan_shift.sh --spare-fault clock | tee $(SPARE_BAD)/scan_shift_clock.log
	grep -q '^scan-shift: 1 spare scan flops with CLK off a tie net' $(SPARE_BAD)/scan_shift_clock.log
	@echo "spare-checks-bad: the spare flop on a chain and the one on a clock were caught by both checks"

# Spare spread check, and the same check failing on a copy with the groups of
# the core's south-west quarter taken out
.PHONY: spares spares-bad spare-ties-bad spare-picture spare-markers

spares: $(SPARE_DATABASE)
	DATABASE=$< $(OPENROAD) scripts/check_spares.tcl | grep '^spares'

spares-bad: $(SPARE_DATABASE)
	rm -rf $(SPARE)/checks/spares_bad
	mkdir -p $(SPARE)/checks/spares_bad
	DATABASE=$< BAD_DATABASE=$(SPARE)/checks/spares_bad/wave_packer.odb $(OPENROAD) scripts/spare_cut.tcl \
	  | grep '^spare-cut'
	! DATABASE=$(SPARE)/checks/spares_bad/wave_packer.odb $(OPENROAD) scripts/check_spares.tcl \
	  | tee $(SPARE)/checks/spares_bad/check.log | grep '^spares: \(FAIL\|PASS\|farthest\)'
	grep -q '^spares: FAIL (.*logic cells beyond reach' $(SPARE)/checks/spares_bad/check.log
	@echo "spares-bad: the south-west quarter without groups was caught"

# Every marker of the tie check's report, those between existing nets too,
# checked again in a 2 um box around it
spare-markers: $(SPARE_FLOW)/route/wave_packer.odb
	mkdir -p $(SPARE)/markers
	DATABASE=$< REPORT=$(SPARE_FLOW)/route/check_ties.rpt OUT=$(SPARE)/markers/markers_again.txt FLOW_DIR=$(SPARE_FLOW) \
	  openroad -no_init -no_splash -exit -log $(SPARE)/markers/markers_again.log scripts/spare_markers_again.tcl > /dev/null
	grep '^markers again: \([0-9]* markers\|found\)' $(SPARE)/markers/markers_again.log
	grep -q '^markers again: [0-9]* markers checked' $(SPARE)/markers/markers_again.log

# Failing input of the spare stage's tie check: spare_g00_sdfh_0 moved onto a
# logic scan flop in a copy of the spliced database
spare-ties-bad: $(SPARE_FLOW)/route/wave_packer.odb
	rm -rf $(SPARE)/checks/ties_bad
	mkdir -p $(SPARE)/checks/ties_bad
	DATABASE=$< BAD_DATABASE=$(SPARE)/checks/ties_bad/wave_packer.odb $(OPENROAD) scripts/spare_ties_bad.tcl \
	  | grep '^spare-ties-bad'
	! FLOW_DIR=$(SPARE_FLOW) DATABASE=$(SPARE)/checks/ties_bad/wave_packer.odb REPORT=$(SPARE)/checks/ties_bad/check.rpt \
	  AVOID_OUT=$(SPARE)/checks/ties_bad/avoid.txt CHECK_GROUPS='^spare_g00$$' openroad -no_init -no_splash -exit \
	  spare/check_ties.tcl | tee $(SPARE)/checks/ties_bad/check.log | grep '^check ties: [0-9]* markers'
	grep -q 'checker markers name a spare cell or tie net' $(SPARE)/checks/ties_bad/check.log
	grep -A1 '^violation type: Short' $(SPARE)/checks/ties_bad/check.rpt | grep -q 'spare_g00_'
	@echo "spare-ties-bad: the spare flop moved onto a logic flop was caught as a short"

# Whole die with the spare groups over the placed cells, and a close-up
spare-picture: $(SPARE_FLOW)/final/wave_packer.def
	mkdir -p build/picture
	klayout -zz -r scripts/layout_picture.py -rd def_file=$< -rd png=build/picture/spares.png -rd style=spares
	klayout -zz -r scripts/layout_picture.py -rd def_file=$< -rd png=build/picture/spares_detail.png -rd style=spares \
	  -rd box=20,20,80,80 -rd size=800x800

# Release 1.2's project checks, each with its failing input
# The layout checks read release 1.2's final database, the simulation checks
# the sources of release 1.1, which release 1.2 keeps. The bump map is
# written to the build folder and compared with the committed one, header
# aside.
checks-1.2: $(SPARE_FLOW)/final/wave_packer.gds $(ECO)/design.json
	status=0; \
	for check in check-floorplan check-floorplan-bad clock-tree clock-tree-bad scan-shift scan-shift-bad slvt slvt-bad \
	  slvt-spares-bad spare-checks-bad spares spares-bad spare-ties-bad bumps-bad; do \
	  $(MAKE) $$check FINAL_DATABASE=$(SPARE_FINAL) FLOORPLAN_DATABASE=$(SPARE_FINAL) SCAN_DATABASE=$(SPARE_FINAL) \
	    SLVT_BAD_DATABASE=$(SPARE_FINAL) BUMPS_DATABASE=$(SPARE_FINAL) || { echo "checks-1.2: $$check failed"; status=1; }; \
	done; \
	for check in fourstate fourstate-bad close-latency close-latency-bad clock-gates clock-gates-bad; do \
	  DESIGN_JSON=$(ECO)/design.json CHECK_DIR=$(SPARE)/checks/$$check $(MAKE) $$check || { echo "checks-1.2: $$check failed"; status=1; }; \
	done; \
	BUMPS_OUT=$(SPARE)/checks/bumps DATABASE=$(SPARE_FINAL) $(OPENROAD) scripts/bump_map.tcl || status=1; \
	for file in wave_packer.bumps.toml:signoff bump_map.rst:doc; do \
	  diff <(tail -n +2 $(SPARE)/checks/bumps/$${file%%:*}) <(tail -n +2 $${file##*:}/$${file%%:*}) > /dev/null \
	    && echo "checks-1.2: $${file%%:*} equals the committed one" \
	    || { echo "checks-1.2: $${file%%:*} differs from the committed one"; status=1; }; \
	done; \
	exit $$status

# Release 1.3
# ID.VERSION 0x03 and STATUS.MEMORY_TEST_BUSY, made on release 1.2's final
# database with its spare cells and new wires alone. The patches in
# eco/release_1_3 apply to a copy of release 1.1's patched sources.
R13 := build/release_1.3
R13_SRC := $(R13)/src
R13_PATCHES := $(sort $(wildcard eco/release_1_3/*.patch))

.PHONY: sources-1.3 synth-1.3 function-1.3

synth-1.3: $(R13)/synth/wave_packer.v

sources-1.3: $(R13)/design.json

$(R13)/design.json: $(ECO)/design.json $(R13_PATCHES) eco/design_json.py
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(ECO_SRC)/. $(R13_SRC)/
	for patch in $(R13_PATCHES); do echo "release 1.3: applying $$patch"; patch -s -p1 -d $(R13_SRC) < $$patch; done
	python3 eco/design_json.py $(R13_SRC) $@

# Synthesize the patched copy with the flow's own settings
# Only the RTL patch and release 1.1's sources decide the netlist, so a
# change of the bench patch alone does not synthesize again.
$(R13)/synth/wave_packer.v: $(ECO)/design.json eco/release_1_3/rtl.patch $(SDC) flow/config.mk | $(R13)/design.json
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(R13)/orfs VERILOG_FILES="$(addprefix $(CURDIR)/$(R13_SRC)/,$(RTL))" \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=4 synth
	mkdir -p $(@D)
	cp $(R13)/orfs/results/asap7/wave_packer/base/1_2_yosys.v $@
	cp $(R13)/orfs/reports/asap7/wave_packer/base/synth_stat.txt $(@D)/synth_stat.txt

# Release 1.3's bench on its patched sources, as CI runs it
function-1.3: $(R13)/design.json build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_3.toml --only bench -j 4 --out build/signoff_function_1.3

# Metal-only change on release 1.2's final database
# The plan names every pin that changes. The stage rewires the spares and
# the loads, routes the changed nets in a session of their own with every
# other net held, splices their wires into the edited database, and checks
# around the change with the router's checker. The flow's extraction and
# final stage follow in the stage's own folder, with no timing repair.
R13_FLOW := $(R13)/flow
R13_START ?= $(SPARE_FINAL)
R13_FINAL := $(R13_FLOW)/final/wave_packer.odb
R13_STAGE := eco/release_1_3/plan.csv eco/release_1_3/rewire.tcl eco/release_1_3/route.tcl eco/release_1_3/splice.tcl \
  eco/release_1_3/check.tcl

.PHONY: route-1.3 gds-1.3

route-1.3: $(R13_FLOW)/route/wave_packer.odb
gds-1.3: $(R13_FLOW)/final/wave_packer.gds

$(R13_FLOW)/place/wave_packer.odb $(R13_FLOW)/route/wave_packer.odb &: $(R13_START) $(R13_STAGE) $(STAGE_DEPS)
	mkdir -p $(R13_FLOW)/place $(R13_FLOW)/route
	rm -f $(R13_FLOW)/route/*
	FLOW_DIR=$(R13_FLOW) START_DB=$(R13_START) $(OPENROAD) -log $(R13_FLOW)/place/rewire.log eco/release_1_3/rewire.tcl \
	  | grep '^\(rewire\|\[ERROR\|Error\)'
	FLOW_DIR=$(R13_FLOW) openroad -no_init -no_splash -exit -log $(R13_FLOW)/route/route.log eco/release_1_3/route.tcl \
	  | grep '^\(route\|\[ERROR\|Error\)'
	FLOW_DIR=$(R13_FLOW) $(OPENROAD) -log $(R13_FLOW)/route/splice.log eco/release_1_3/splice.tcl \
	  | grep '^\(splice\|\[ERROR\|Error\)'
	FLOW_DIR=$(R13_FLOW) openroad -no_init -no_splash -exit -log $(R13_FLOW)/route/check.log eco/release_1_3/check.tcl \
	  | grep '^\(check change\|\[ERROR\|Error\)'

# Extract, and pass the routed database on without a timing ECO
$(R13_FLOW)/eco/wave_packer.odb: $(R13_FLOW)/route/wave_packer.odb flow/extract.tcl flow/setup.tcl
	mkdir -p $(@D)
	STAGE=route FLOW_DIR=$(R13_FLOW) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	cp $< $@

# Final database, DEF and layout stream
$(R13_FLOW)/final/wave_packer.odb: $(R13_FLOW)/eco/wave_packer.odb flow/fill.tcl flow/setup.tcl flow/checks.tcl
	mkdir -p $(@D)
	FLOW_DIR=$(R13_FLOW) $(OPENROAD) -log $(@D)/fill.log flow/fill.tcl

$(R13_FLOW)/final/wave_packer.def: $(R13_FLOW)/final/wave_packer.odb ;

$(R13_FLOW)/final/wave_packer.gds: $(R13_FLOW)/final/wave_packer.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd gds=$@ | tee $(@D)/gds.log

# Failing input of the change check: spare_g74_xor2_0 moved onto a logic
# cell in a copy of the spliced database
.PHONY: change-check-bad-1.3 report-1.3

change-check-bad-1.3: $(R13_FLOW)/route/wave_packer.odb
	rm -rf $(R13)/checks/change_bad
	mkdir -p $(R13)/checks/change_bad
	DATABASE=$< BAD_DATABASE=$(R13)/checks/change_bad/wave_packer.odb $(OPENROAD) scripts/change_check_bad.tcl \
	  | grep '^change-check-bad'
	! FLOW_DIR=$(R13_FLOW) DATABASE=$(R13)/checks/change_bad/wave_packer.odb REPORT=$(R13)/checks/change_bad/check.rpt \
	  openroad -no_init -no_splash -exit eco/release_1_3/check.tcl | tee $(R13)/checks/change_bad/check.log \
	  | grep '^check change: [0-9]* markers'
	grep -q 'checker markers at the change' $(R13)/checks/change_bad/check.log
	@echo "change-check-bad-1.3: the spare moved onto a logic cell was caught"

# Timing of the changed paths before and after the change at each corner
# The start database is linked into a folder of its own, because the report
# writes its SPEF beside the database.
report-1.3: $(R13_FINAL) $(R13_START)
	mkdir -p $(R13)/before/final
	ln -sf $(abspath $(R13_START)) $(R13)/before/final/wave_packer.odb
	for flow in $(R13)/before $(R13_FLOW); do \
	  for corner in slow typical fast; do \
	    CORNER=$$corner FLOW_DIR=$$flow $(OPENROAD) -log $$flow/final/paths_$$corner.log eco/release_1_3/report.tcl > /dev/null \
	      || { echo "report-1.3: the report of $$flow at $$corner failed"; exit 1; }; \
	    echo "report-1.3: $$flow"; grep '^report-1.3' $$flow/final/paths_$$corner.log; \
	  done; \
	done

# Release 1.3 spread check of the spares that are still free
# It fails on a spare outside the plan with an input off its tie net or an
# output connected, on a planned spare still tied, and on a moved spare. The
# logic cells that have no complete group within reach are listed in the
# check's folder.
.PHONY: spares-1.3 spares-1.3-bad handoff-1.3 handoff-load-1.3 checks-1.3 signoff-run-1.3 signoff-1.3 bench-1.3-bad

spares-1.3: $(R13_FINAL) $(R13_START)
	mkdir -p $(R13)/checks
	DATABASE=$(R13_FINAL) START_DATABASE=$(R13_START) LIST_OUT=$(R13)/checks/uncovered.csv \
	  $(OPENROAD) scripts/check_spares_1_3.tcl | grep '^spares-1.3'

# Failing input: a copy with spare_g74_buf_0/A, which the plan leaves free,
# taken off its tie net
spares-1.3-bad: $(R13_FINAL) $(R13_START)
	rm -rf $(R13)/checks/spares_bad
	mkdir -p $(R13)/checks/spares_bad
	DATABASE=$(R13_FINAL) BAD_DATABASE=$(R13)/checks/spares_bad/wave_packer.odb $(OPENROAD) scripts/spare_bad_1_3.tcl \
	  | grep '^spare-bad-1.3'
	! DATABASE=$(R13)/checks/spares_bad/wave_packer.odb START_DATABASE=$(R13_START) $(OPENROAD) scripts/check_spares_1_3.tcl \
	  | tee $(R13)/checks/spares_bad/check.log | grep '^spares-1.3: \(FAIL\|PASS\)'
	grep -q '^spares-1.3: FAIL (free spare pins off .*spare_g74_buf_0/A on spare_bad_input' $(R13)/checks/spares_bad/check.log
	@echo "spares-1.3-bad: the free spare taken off its tie net was caught"

# Release 1.3's bench on release 1.1's sources must fail
# Release 1.1 reads VERSION 0x02 and STATUS bit 3 as 0. The whole bench
# fails there on the version read at start-up. The runs that check
# MEMORY_TEST_BUSY in a test (bist, reset_core, reset_ahb) are then run
# again with +id_version=2, which expects release 1.1's version, so that
# their STATUS checks are seen to fail too.
BENCH_13_BAD := $(R13)/bench_bad
bench-1.3-bad: $(R13)/design.json $(ECO)/design.json build/views/fakeregfile_32x46.lib
	mkdir -p $(BENCH_13_BAD)
	python3 -c 'import json; d = json.load(open("$(ECO)/design.json")); r = json.load(open("$(R13)/design.json")); \
	  d["bench"] = r["bench"]; d["model"] = r["model"]; json.dump(d, open("$(BENCH_13_BAD)/design.json", "w"), indent=2); \
	  d["bench"]["plusargs"] = ["+test=%s +id_version=2" % t for t in ("bist", "reset_core", "reset_ahb")]; \
	  json.dump(d, open("$(BENCH_13_BAD)/design_busy.json", "w"), indent=2)'
	for design in design design_busy; do \
	  sed -e "s|^design = .*|design = \"$(BENCH_13_BAD)/$$design.json\"|" \
	    -e 's|^# Release 1.3:.*|# Generated by make bench-1.3-bad from signoff/wave_packer_1_3.toml|' \
	    signoff/wave_packer_1_3.toml > $(BENCH_13_BAD)/$$design.toml; \
	  grep -q "^design = \"$(BENCH_13_BAD)/$$design.json\"" $(BENCH_13_BAD)/$$design.toml || exit 1; \
	done
	! signoff run $(BENCH_13_BAD)/design.toml --only bench -j 4 --out build/signoff_bench_1.3_bad \
	  | tee $(BENCH_13_BAD)/bench.log
	grep -q 'SIGNOFF FAIL' $(BENCH_13_BAD)/bench.log
	! signoff run $(BENCH_13_BAD)/design_busy.toml --only bench -j 4 --out build/signoff_bench_1.3_bad_busy \
	  | tee $(BENCH_13_BAD)/bench_busy.log
	for test in bist reset_core reset_ahb; do \
	  grep "fail run/test=$$test,id_version=2: BENCH FAIL .*STATUS" $(BENCH_13_BAD)/bench_busy.log \
	    || { echo "bench-1.3-bad: run $$test did not fail on STATUS"; exit 1; }; \
	done
	@echo "bench-1.3-bad: release 1.3's bench failed on release 1.1's sources, on the version and on STATUS"

# Release 1.3 hand-off views
# The same rules as release 1.0's, run on release 1.3's final database, and
# the spare table with each spare free or used. The abstract, the pin table
# and the bump table must equal release 1.2's, header lines aside.
HANDOFF_R13 := build/handoff_1.3
R13_MADE := -o $(R13_FLOW)/eco/wave_packer.odb

handoff-1.3: $(R13_FLOW)/final/wave_packer.gds $(R13)/design.json handoff-1.2
	DESIGN_JSON=$(R13)/design.json $(MAKE) $(R13_MADE) handoff-1.0 FLOW=$(R13_FLOW) ECO_START=$(ECO_START) \
	  HANDOFF=$(HANDOFF_R13) HANDOFF_WORK=$(HANDOFF_R13)_work \
	  HANDOFF_BENCH="$$(python3 -c 'import json; print(" ".join(json.load(open("$(R13)/design.json"))["bench"]["files"]))')"
	DATABASE=$(R13_FINAL) HANDOFF=$(HANDOFF_R13) $(OPENROAD) scripts/handoff_spares_1_3.tcl | grep '^handoff-spares'
	status=0; \
	for view in wave_packer.lef wave_packer_pins.csv wave_packer_pins.rst wave_packer_bumps.csv; do \
	  diff -q <(grep -v '^\(#\|COMMENT\)' $(HANDOFF_SPARE)/$$view) <(grep -v '^\(#\|COMMENT\)' $(HANDOFF_R13)/$$view) > /dev/null \
	    && echo "handoff-1.3: $$view equals release 1.2's" \
	    || { echo "handoff-1.3: $$view differs from release 1.2's"; status=1; }; \
	done; \
	exit $$status

handoff-load-1.3: handoff-1.3
	$(MAKE) $(R13_MADE) handoff-load-1.0 FLOW=$(R13_FLOW) ECO_START=$(ECO_START) HANDOFF=$(HANDOFF_R13) \
	  HANDOFF_WORK=$(HANDOFF_R13)_work

# Release 1.3's sign-off run
signoff-run-1.3: $(R13_FLOW)/final/wave_packer.gds $(R13)/design.json $(R13)/synth/wave_packer.v build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_3.toml $(SIGNOFF_ARGS) --out build/signoff_1.3 > build/signoff_1.3.log 2>&1; \
	  echo $$? > build/signoff_1.3.status

signoff-1.3: $(R13_FLOW)/final/wave_packer.gds $(R13)/design.json $(R13)/synth/wave_packer.v build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer_1_3.toml $(SIGNOFF_ARGS) --out build/signoff_1.3

# Release 1.3's project checks, each with its failing input
# The layout checks read release 1.3's final database, the simulation checks
# release 1.3's sources. Release 1.2's spread check fails on any used spare
# and is not run here; spares-1.3 stands in its place. The bump map is
# written to the build folder and compared with the committed one, header
# aside.
checks-1.3: $(R13_FLOW)/final/wave_packer.gds $(R13)/design.json
	status=0; \
	for check in check-floorplan check-floorplan-bad clock-tree clock-tree-bad scan-shift scan-shift-bad slvt slvt-bad \
	  slvt-spares-bad spare-checks-bad bumps-bad; do \
	  $(MAKE) $$check FINAL_DATABASE=$(R13_FINAL) FLOORPLAN_DATABASE=$(R13_FINAL) SCAN_DATABASE=$(R13_FINAL) \
	    SLVT_BAD_DATABASE=$(R13_FINAL) BUMPS_DATABASE=$(R13_FINAL) SPARE_DATABASE=$(R13_FINAL) \
	    SPARE_BAD=$(R13)/checks/spare_bad || { echo "checks-1.3: $$check failed"; status=1; }; \
	done; \
	for check in spares-1.3 spares-1.3-bad change-check-bad-1.3 bench-1.3-bad m1-change-1.3 m1-change-1.3-bad; do \
	  $(MAKE) $$check || { echo "checks-1.3: $$check failed"; status=1; }; \
	done; \
	for check in fourstate fourstate-bad close-latency close-latency-bad clock-gates clock-gates-bad; do \
	  DESIGN_JSON=$(R13)/design.json CHECK_DIR=$(R13)/checks/$$check $(MAKE) $$check || { echo "checks-1.3: $$check failed"; status=1; }; \
	done; \
	BUMPS_OUT=$(R13)/checks/bumps DATABASE=$(R13_FINAL) $(OPENROAD) scripts/bump_map.tcl || status=1; \
	for file in wave_packer.bumps.toml:signoff bump_map.rst:doc; do \
	  diff <(tail -n +2 $(R13)/checks/bumps/$${file%%:*}) <(tail -n +2 $${file##*:}/$${file%%:*}) > /dev/null \
	    && echo "checks-1.3: $${file%%:*} equals the committed one" \
	    || { echo "checks-1.3: $${file%%:*} differs from the committed one"; status=1; }; \
	done; \
	exit $$status

# Pictures of release 1.3: the whole routed die, and the change area with the
# plan's spares, loads and wires marked
.PHONY: pictures-1.3
pictures-1.3: $(R13_FLOW)/final/wave_packer.def eco/release_1_3/plan.csv scripts/layout_picture.py scripts/change_picture.py
	mkdir -p build/picture
	klayout -zz -r scripts/layout_picture.py -rd def_file=$< -rd png=build/picture/routed_1.3.png -rd style=routed
	klayout -zz -r scripts/change_picture.py -rd def_file=$< -rd plan=eco/release_1_3/plan.csv \
	  -rd png=build/picture/change_1.3.png -rd box=42,138,66,158 -rd size=900x750

# Release 1.3's M1 changes
# Sign-off's frozen check counts the routing shapes on M1 that the change
# adds or removes (signoff/pending). This check shows where they are: every
# one must be on a net of the plan, inside a cell on that net, and the supply
# and fill wiring must be equal. Its failing input is a copy of the final
# DEF with one V1 via added to the first routed net, which is not the plan's.
.PHONY: m1-change-1.3 m1-change-1.3-bad
m1-change-1.3: $(R13_FLOW)/final/wave_packer.def $(SPARE_FLOW)/final/wave_packer.def eco/release_1_3/plan.csv
	python3 scripts/m1_change_check.py $(SPARE_FLOW)/final/wave_packer.def $< eco/release_1_3/plan.csv

m1-change-1.3-bad: $(R13_FLOW)/final/wave_packer.def $(SPARE_FLOW)/final/wave_packer.def eco/release_1_3/plan.csv
	mkdir -p $(R13)/checks/m1_bad
	python3 -c 'import re, sys; lines = open(sys.argv[1]).readlines(); \
	  i = next(i for i, l in enumerate(lines) if re.match(r"\s+\+ ROUTED M2 \( \d+ \d+", l)); \
	  x, y = re.match(r"\s+\+ ROUTED M2 \( (\d+) (\d+)", lines[i]).groups(); \
	  lines.insert(i + 1, "      NEW M1 ( %s %s ) VIA12\n" % (x, y)); open(sys.argv[2], "w").writelines(lines)' \
	  $< $(R13)/checks/m1_bad/wave_packer.def
	! python3 scripts/m1_change_check.py $(SPARE_FLOW)/final/wave_packer.def $(R13)/checks/m1_bad/wave_packer.def \
	  eco/release_1_3/plan.csv | tee $(R13)/checks/m1_bad/check.log
	grep -q '^m1-change: FAIL (1 M1 shape changes off the plan' $(R13)/checks/m1_bad/check.log
	@echo "m1-change-1.3-bad: the V1 via added off the plan was caught"
