# Wave packer build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW ?= build/flow
export FLOW_DIR := $(FLOW)
ORFS := $(FLOW)/orfs

# Build folder of the spare stage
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
  ci test model-test fourstate fourstate-bad function coverage views picture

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
# Every view comes from a final database, that of the spare stage for make
# handoff. The netlist and its SPEF are written first, and the timing models
# and constraints read that SPEF, one mode and corner in each session.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
FINAL_DB := $(FLOW)/final/wave_packer.odb
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(HANDOFF)/wave_packer_$(mode)_$(corner).lib))
VIEW_SDCS := $(HANDOFF)/wave_packer_func.sdc $(HANDOFF)/wave_packer_shift.sdc
HANDOFF_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: handoff-load handoff-views handoff-load-views

handoff-views: $(HANDOFF)/wave_packer.gds $(HANDOFF)/wave_packer.lef $(HANDOFF)/wave_packer.v $(HANDOFF)/wave_packer.spef \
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
handoff-load-views: $(HANDOFF)/wave_packer.lef $(HANDOFF)/wave_packer.v $(HANDOFF)/wave_packer.spef $(VIEW_LIBS) $(VIEW_SDCS)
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
# make checks passes the spare stage's final database.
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
# make checks passes the spare stage's final database, with the flow's scan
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
# make checks runs both on the spare stage's final database. Neither runs in
# CI, which stops at global placement.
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
# make signoff builds the block from the RTL to the spare stage's GDS, runs
# the sign-off command on it and every project check with its failing input
# (make checks), and fails at the end if any of them failed. SIGNOFF OPEN
# (exit 0) means that every miss stands in signoff/pending. SIGNOFF_ARGS can
# add --record, which writes the run's figures to runs/, or --release.
SIGNOFF_ARGS ?= -j 7
.PHONY: signoff-run checks handoff bench-unmended-bad handshake-sweep handshake-sweep-bad handshake-sweep-slow-ahb-reset

signoff-run: $(SPARE_FLOW)/final/wave_packer.gds build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer.toml $(SIGNOFF_ARGS) --out build/signoff_full > build/signoff_full.log 2>&1; \
	  echo $$? > build/signoff_full.status

signoff: signoff-run
	status=0; \
	cat build/signoff_full.log; \
	[ "$$(cat build/signoff_full.status)" = 0 ] || { echo "signoff: the sign-off run exited $$(cat build/signoff_full.status)"; status=1; }; \
	$(MAKE) checks || status=1; \
	exit $$status

# The project's own checks, each with its failing input
# The layout checks read the spare stage's final database, and the floorplan
# check also the flow's scan database, which holds the flops before
# stitching. The bump map is written to the build folder and compared with
# the committed one, header aside.
checks: $(SPARE_FLOW)/final/wave_packer.gds
	status=0; \
	for check in check-floorplan check-floorplan-bad clock-tree clock-tree-bad scan-shift scan-shift-bad slvt slvt-bad \
	  slvt-spares-bad spare-checks-bad spares spares-bad spare-ties-bad bumps-bad; do \
	  $(MAKE) $(SPARE_MADE) $$check FINAL_DATABASE=$(SPARE_FINAL) FLOORPLAN_DATABASE=$(SPARE_FINAL) SCAN_DATABASE=$(SPARE_FINAL) \
	    SLVT_BAD_DATABASE=$(SPARE_FINAL) BUMPS_DATABASE=$(SPARE_FINAL) || { echo "checks: $$check failed"; status=1; }; \
	done; \
	for check in fourstate fourstate-bad close-latency close-latency-bad clock-gates clock-gates-bad \
	  handshake-sweep handshake-sweep-bad bench-unmended-bad; do \
	  $(MAKE) $$check || { echo "checks: $$check failed"; status=1; }; \
	done; \
	if $(MAKE) handshake-sweep-slow-ahb-reset; then \
	  echo "checks: handshake-sweep-slow-ahb-reset passed, so its row in signoff/pending must go"; status=1; \
	elif grep -q '^handshake_sweep_slow_ahb_reset ' signoff/pending; then \
	  echo "checks: handshake-sweep-slow-ahb-reset failed, a listed miss in signoff/pending"; \
	else echo "checks: handshake-sweep-slow-ahb-reset failed"; status=1; fi; \
	BUMPS_OUT=$(SPARE)/checks/bumps DATABASE=$(SPARE_FINAL) $(OPENROAD) scripts/bump_map.tcl || status=1; \
	for file in wave_packer.bumps.toml:signoff bump_map.rst:doc; do \
	  diff <(tail -n +2 $(SPARE)/checks/bumps/$${file%%:*}) <(tail -n +2 $${file##*:}/$${file%%:*}) > /dev/null \
	    && echo "checks: $${file%%:*} equals the committed one" \
	    || { echo "checks: $${file%%:*} differs from the committed one"; status=1; }; \
	done; \
	exit $$status

# Hand-off views of the block
# The view rules above, run on the spare stage's final database, and the
# spare cell table. The spare stage's timing ECO database counts as made
# (-o), so that make does not look for the flow's earlier stages in the spare
# stage's folder.
SPARE_MADE := -o $(SPARE_FLOW)/eco/wave_packer.odb

handoff: $(SPARE_FLOW)/final/wave_packer.gds
	$(MAKE) $(SPARE_MADE) handoff-views FLOW=$(SPARE_FLOW) SPARE_START=$(SPARE_START)
	DATABASE=$(SPARE_FINAL) HANDOFF=$(HANDOFF) $(OPENROAD) scripts/handoff_spares.tcl | grep '^handoff-spares'

handoff-load: handoff
	$(MAKE) $(SPARE_MADE) handoff-load-views FLOW=$(SPARE_FLOW) SPARE_START=$(SPARE_START)

# Core reset handshakes
# tests/cases/core_reset_unmended.patch takes back the repair of the CONTROL,
# snapshot and status handshakes at a core reset, and is the failing input of
# both checks below.
UNMENDED := build/unmended

$(UNMENDED)/src/rtl/wpk_ahb_regs.v: $(RTL) tests/cases/core_reset_unmended.patch
	rm -rf $(UNMENDED)/src
	mkdir -p $(UNMENDED)/src
	cp -r rtl $(UNMENDED)/src/
	patch -s -p1 -d $(UNMENDED)/src < tests/cases/core_reset_unmended.patch

# Sweep the handshakes across clock ratios, phases and core resets
# The core periods are 1.111, 1.112, 1.43 and 3.33 ns. AHB resets alone are
# swept at the first three. At 3.33 ns an AHB reset alone breaks the CONTROL
# handshake, a listed miss in signoff/pending that make checks runs apart.
handshake-sweep:
	scripts/check_handshake_sweep.sh rtl build/handshake_sweep/mended +ahb_reset_last=2

handshake-sweep-bad: $(UNMENDED)/src/rtl/wpk_ahb_regs.v
	mkdir -p build/handshake_sweep
	! scripts/check_handshake_sweep.sh $(UNMENDED)/src/rtl build/handshake_sweep/unmended +ahb_reset_last=2 \
	  | tee build/handshake_sweep/unmended.log
	grep -q '^handshake-sweep: FAIL (rule' build/handshake_sweep/unmended.log
	@echo "handshake-sweep-bad: the unmended handshakes were caught"

# AHB resets alone at a core period of 3.33 ns
handshake-sweep-slow-ahb-reset:
	scripts/check_handshake_sweep.sh rtl build/handshake_sweep/slow_ahb_reset +ahb_reset_only +first_period=3 +last_period=3

# Run the bench's core reset run on the unmended sources
bench-unmended-bad: $(UNMENDED)/src/rtl/wpk_ahb_regs.v build/views/fakeregfile_32x46.lib
	python3 -c 'import json; d = json.load(open("design.json")); \
	  d["files"] = ["$(UNMENDED)/src/" + name for name in d["files"]]; d["bench"]["plusargs"] = ["+test=reset_core"]; \
	  json.dump(d, open("$(UNMENDED)/design.json", "w"), indent=2)'
	sed -e 's|^design = .*|design = "$(UNMENDED)/design.json"|' signoff/wave_packer.toml > $(UNMENDED)/wave_packer.toml
	grep -q '^design = "$(UNMENDED)/design.json"' $(UNMENDED)/wave_packer.toml
	! signoff run $(UNMENDED)/wave_packer.toml --only bench -j 4 --out build/signoff_unmended | tee $(UNMENDED)/bench.log
	grep -q 'fail run/test=reset_core: BENCH FAIL .*an aborted START must never start a test' $(UNMENDED)/bench.log
	@echo "bench-unmended-bad: the core reset run failed on the unmended sources"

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
	PLACE_OVERFLOW=0.7 $(MAKE) -j 15 model-test fourstate-bad clock-gates-bad function coverage close-latency-bad \
	  handshake-sweep handshake-sweep-bad bench-unmended-bad early check-floorplan check-floorplan-bad slvt-bad bumps-bad

test: ci

# Placement picture for the README
picture: $(FLOW)/dplace/wave_packer.odb
	mkdir -p build/picture
	echo 'read_db $(FLOW)/dplace/wave_packer.odb; write_def build/picture/placed.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/placed.def -rd png=build/picture/placement.png

# Spare cells
# The flow's final database takes spare cell groups for later changes in
# metal alone. The stage places them in the fill beside each group point,
# routes their tie nets in a session of its own with every other net held,
# and splices the tie wires into the database. The flow's extraction and
# final stage follow in the stage's own folder. The flow's timing ECO is left
# out, because it would change existing cells. The spare stage's final
# database is the block's final database.
SPARE_START ?= $(FLOW)/final/wave_packer.odb
SPARE_FINAL := $(SPARE_FLOW)/final/wave_packer.odb

.PHONY: spare-route spare-gds spare-report

spare-route: $(SPARE_FLOW)/route/wave_packer.odb
spare-gds: $(SPARE_FLOW)/final/wave_packer.gds

# Place the spare groups and route their tie nets, in up to three rounds
# Each round places and ties the groups on the start database, fills the
# gaps beside them, routes the tie nets with every other net held, splices
# their wiring into the placed database, and runs the router's checker on
# the whole spliced database. A round whose routing or check leaves markers
# at the spares adds their boxes to the places to avoid, and the next round
# starts again from the start database. The first round starts from the
# boxes in SPARE_AVOID, which holds those that earlier rounds found on this
# layout.
SPARE_ROUNDS := 3
SPARE_AVOID := spare/avoid_1_4.txt
# The tie nets can be routed in several sessions of a share of the groups
# each, to bound the router's memory; one session holds all 77 groups
SPARE_BATCHES := 1

$(SPARE_FLOW)/place/wave_packer.odb $(SPARE_FLOW)/route/wave_packer.odb &: $(SPARE_START) \
  spare/spare_cells.tcl spare/mix.tcl spare/route_ties.tcl spare/splice_ties.tcl spare/check_ties.tcl $(SPARE_AVOID) \
  $(STAGE_DEPS)
	mkdir -p $(SPARE_FLOW)/place $(SPARE_FLOW)/route
	rm -f $(SPARE_FLOW)/route/wave_packer.odb
	grep -v '^#' $(SPARE_AVOID) > $(SPARE_FLOW)/avoid.txt || true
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

# Extracted timing before and after the spare stage at both corners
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

# Failing input of the spare stage report's constraint check: the copy of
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
