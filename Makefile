# Wave packer build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW ?= build/flow
export FLOW_DIR := $(FLOW)
ORFS := $(FLOW)/orfs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD := openroad -no_init -no_splash -exit -threads 4
STAGE_DEPS := flow/setup.tcl flow/checks.tcl $(SDC)

.PHONY: synth floorplan scan place dplace cts grt route eco fill gds final report early check-floorplan check-floorplan-bad clean-flow handoff \
  clock-tree clock-tree-bad signoff slvt slvt-bad close-latency close-latency-bad bumps bumps-bad \
  scan-shift scan-shift-bad congestion routed-picture paths \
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
$(FLOW)/synth/wave_packer.v: $(RTL) $(SDC) flow/config.mk design.json
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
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
# Each mode and corner is written in a session of its own.
HANDOFF := build/handoff
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(HANDOFF)/wave_packer_$(mode)_$(corner).lib))

handoff: $(HANDOFF)/wave_packer.gds $(VIEW_LIBS)

$(HANDOFF)/wave_packer.gds: $(FLOW)/final/wave_packer.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wave_packer_%.lib: $(FLOW)/final/wave_packer.odb flow/views.tcl $(STAGE_DEPS)
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(@D)/views_$*.log flow/views.tcl > /dev/null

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

# Clock tree targets at both corners
clock-tree: $(FLOW)/final/wave_packer.odb
	mkdir -p build/clock_tree
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$< $(OPENROAD) -log build/clock_tree/$$corner.log scripts/check_clock_tree.tcl \
	    > /dev/null || { grep '^clock-tree' build/clock_tree/$$corner.log; exit 1; }; \
	  grep '^clock-tree' build/clock_tree/$$corner.log; \
	done

# Show the check failing with one memory clock pin moved to the clock port
clock-tree-bad: $(FLOW)/final/wave_packer.odb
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

# Early sign-off on the placed database
early: $(FLOW)/dplace/wave_packer.odb build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer.toml --early $< --out build/signoff_early

# Floorplan and scan targets
check-floorplan: $(FLOW)/dplace/wave_packer.odb $(FLOW)/scan/wave_packer.odb
	DATABASE=$(FLOW)/dplace/wave_packer.odb SCAN_DATABASE=$(FLOW)/scan/wave_packer.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Show the check failing on a copy with one memory mirrored
check-floorplan-bad: $(FLOW)/dplace/wave_packer.odb $(FLOW)/scan/wave_packer.odb
	rm -rf $(FLOW)/check_bad
	mkdir -p $(FLOW)/check_bad
	echo 'read_db $(FLOW)/dplace/wave_packer.odb; set bank [[ord::get_db_block] findInst u_index_bank_0.u_macro];' \
	  '$$bank setPlacementStatus PLACED; $$bank setOrient MY; $$bank setPlacementStatus FIRM;' \
	  'write_db $(FLOW)/check_bad/wave_packer.odb' | openroad -no_init -no_splash -exit
	! DATABASE=$(FLOW)/check_bad/wave_packer.odb SCAN_DATABASE=$(FLOW)/scan/wave_packer.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW)/check_bad/check.log
	grep -q '^FAIL macro orientation' $(FLOW)/check_bad/check.log
	@echo "check-floorplan-bad: the mirrored memory was caught"

clean-flow:
	rm -rf $(FLOW)

# Reference model tests
model-test:
	python3 -m pytest -q tests

# Four-state reset simulation, and the same check failing without a core reset
fourstate:
	scripts/check_fourstate.sh

fourstate-bad:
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
slvt: $(FLOW)/final/wave_packer.odb
	DATABASE=$< $(OPENROAD) scripts/check_slvt.tcl

slvt-bad: $(FLOW)/dplace/wave_packer.odb
	mkdir -p build/slvt
	echo 'read_db $<; read_lef -library $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef;' \
	  'set db [ord::get_db]; set seen 0; foreach inst [[ord::get_db_block] getInsts] {' \
	  'if {![regexp {^(.*)_ASAP7_75t_[LR]$$} [[$$inst getMaster] getName] -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $$base]} continue;' \
	  'set twin [$$db findMaster $${base}_ASAP7_75t_SL]; if {$$twin ne "NULL" && [incr seen] % 3 == 0} {$$inst swapMaster $$twin}};' \
	  'write_db build/slvt/bad.odb' | openroad -no_init -no_splash -exit
	! DATABASE=build/slvt/bad.odb $(OPENROAD) scripts/check_slvt.tcl | tee build/slvt/bad.log
	grep -q '^slvt: FAIL (SLVT on' build/slvt/bad.log
	@echo "slvt-bad: the SLVT share over 32% was caught"

# Close latency in the bench, and the same check failing with both outputs held after each last index beat
close-latency:
	scripts/check_close_latency.sh

close-latency-bad:
	mkdir -p build/latency
	! scripts/check_close_latency.sh +close_stall=16 > build/latency/bad.log 2>&1
	grep -q '^close-latency: FAIL ([0-9]* cycles, limit 10' build/latency/bad.log
	@echo "close-latency-bad: the late first vertex beat was caught"

# Bump map, sign-off feed points and its guide page, and the check failing on a pad moved to VSS
bumps: $(FLOW)/floorplan/wave_packer.odb
	DATABASE=$< $(OPENROAD) scripts/bump_map.tcl

bumps-bad: $(FLOW)/floorplan/wave_packer.odb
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
# Every check runs, and the target fails at the end if any of them failed.
# SIGNOFF OPEN (exit 0) means that every miss stands in signoff/pending.
# SIGNOFF_ARGS can add --record, which writes the run's figures to runs/.
SIGNOFF_ARGS ?= -j 10
signoff: gds handoff build/views/fakeregfile_32x46.lib
	status=0; \
	signoff run signoff/wave_packer.toml $(SIGNOFF_ARGS) --out build/signoff_full 2>&1 | tee build/signoff_full.log || status=1; \
	for check in check-floorplan check-floorplan-bad clock-tree clock-tree-bad scan-shift scan-shift-bad \
	  slvt slvt-bad close-latency close-latency-bad fourstate fourstate-bad bumps-bad; do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Coverage of the RTL by all bench runs, held from RTL freeze on
coverage: build/views/fakeregfile_32x46.lib
	signoff run signoff/wave_packer.toml --only coverage -j 4 --out build/signoff_coverage

# Continuous integration
ci: model-test fourstate fourstate-bad
	$(MAKE) -j 3 function coverage dplace
	$(MAKE) early check-floorplan check-floorplan-bad slvt-bad bumps-bad close-latency close-latency-bad
	$(MAKE) scan-shift scan-shift-bad SCAN_DATABASE=$(FLOW)/dplace/wave_packer.odb

test: ci

# Placement picture for the README
picture: $(FLOW)/dplace/wave_packer.odb
	mkdir -p build/picture
	echo 'read_db $(FLOW)/dplace/wave_packer.odb; write_def build/picture/placed.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/placed.def -rd png=build/picture/placement.png
