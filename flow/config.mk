# Wave packer synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = wave_packer
export PLATFORM = asap7

# Design files, as listed in design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wave_packer_func.sdc

# Results under the build folder
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/orfs

# Library
# Synthesis maps at the slow corner. The platform's own default is the fast one.
export CORNER = WC
# LVT comes first, so the flops, ties and fill are LVT. SLVT is left out here
# and is only brought in by timing repair later, to stay below its share.
export ASAP7_USE_VT = LVT RVT

# Memories
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow corner,
# so adders are left to ABC. Skipping the generic ABC pass of the coarse script
# has the same reason.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the speed script (ABC_AREA = 0). The area script maps tighter for delay
# but adds about half again the area and pushes repair into SLVT beyond its
# limit, which a 1111 ps period does not need.
export ABC_AREA = 0
