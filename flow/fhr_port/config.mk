# Port partition synthesis

PORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_RTL_DIR ?= $(PORT_ROOT)/rtl

# Design
export DESIGN_NAME = fhr_port
export DESIGN_NICKNAME = fhr_port
export PLATFORM = asap7
export PLATFORM_DIR = $(PORT_ROOT)/build/platform/asap7

export VERILOG_FILES := $(shell python3 $(PORT_ROOT)/flow/common/rtl_files.py fhr_port --rtl $(abspath $(PORT_RTL_DIR)))
export SDC_FILE = $(PORT_ROOT)/constraints/fhr_port.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Slow corner, RVT first for flops, ties and clock buffers
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Keep the hierarchy
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for delay with the area script, and let ABC build the adders
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
