# Top synthesis settings

top_root := $(abspath $(dir $(DESIGN_CONFIG))../..)

# Design
export DESIGN_NAME = fhr_top
export DESIGN_NICKNAME = fhr_top
export PLATFORM = asap7
export PLATFORM_DIR = $(top_root)/build/platform/asap7

# Sources, with the partition as a black box
export VERILOG_FILES := $(shell python3 $(top_root)/flow/common/rtl_files.py fhr_top --rtl $(top_root)/rtl)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = fhr_port
export SDC_FILE = $(top_root)/constraints/fhr_top.func.sdc

# Read the SRAM Liberty for the partition's wrappers
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner, RVT first for flops, ties and clock buffers
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Keep the hierarchy
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Keep the default mapping, because ABC_AREA = 1 made the top 49,600 cells against 37,200 at about
# the same slack before placement.
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
