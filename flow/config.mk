# Synthesis settings for plainsong_hdm

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = asap7
export DESIGN_NAME = plainsong_hdm
export DESIGN_NICKNAME = plainsong_hdm

# RTL list
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Slow corner and threshold order
# The first Vt named gives the flops and clock buffers, so LVT comes first.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for 1 GHz
# The stock adder map and the coarse ABC pass give slow ripple logic at this
# size, so both are left out and the ORFS speed script maps the whole design.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# Register arrays
# The RwD data queue holds ten 576-bit entries in flops (5,760 bits), above
# the ORFS default limit of 4,096 bits for an inferred memory.
export SYNTH_MEMORY_MAX_BITS = 8192

# Flow settings
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
