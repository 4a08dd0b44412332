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

.PHONY: synth floorplan scan place dplace cts grt route fill gds final report early check-floorplan check-floorplan-bad clean-flow \
  ci test model-test fourstate fourstate-bad function views picture

synth: $(FLOW)/synth/wave_packer.v
floorplan: $(FLOW)/floorplan/wave_packer.odb
scan: $(FLOW)/scan/wave_packer.odb
place: $(FLOW)/place/wave_packer.odb
dplace: $(FLOW)/dplace/wave_packer.odb
cts: $(FLOW)/cts/wave_packer.odb
grt: $(FLOW)/grt/wave_packer.odb
route: $(FLOW)/route/wave_packer.odb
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
$(FLOW)/route/wave_packer.odb: $(FLOW)/grt/wave_packer.odb flow/detail_route.tcl flow/setup.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/route.log flow/detail_route.tcl

# Fill, final database and DEF
$(FLOW)/final/wave_packer.odb: $(FLOW)/route/wave_packer.odb flow/fill.tcl flow/setup.tcl flow/checks.tcl
	mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/fill.log flow/fill.tcl

$(FLOW)/final/wave_packer.def: $(FLOW)/final/wave_packer.odb ;

# Layout stream
# The memories have no layout and stay empty cells.
$(FLOW)/final/wave_packer.gds: $(FLOW)/final/wave_packer.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd gds=$@ | tee $(@D)/gds.log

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

# Continuous integration
ci: model-test fourstate fourstate-bad
	$(MAKE) -j 2 function dplace
	$(MAKE) early check-floorplan check-floorplan-bad

test: ci

# Placement picture for the README
picture: $(FLOW)/dplace/wave_packer.odb
	mkdir -p build/picture
	echo 'read_db $(FLOW)/dplace/wave_packer.odb; write_def build/picture/placed.def' | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/placed.def -rd png=build/picture/placement.png
