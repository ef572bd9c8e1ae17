# Port partition flow

FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PLATFORM_MK
include $(FLOW_ROOT)/flow/platform.mk
endif

NUM_CORES ?= 4
export NUM_CORES

PORT_BUILD := build/fhr_port
PORT_RTL_DIR ?= rtl
PORT_RTL = $(shell cd $(FLOW_ROOT) && python3 flow/common/rtl_files.py fhr_port --rtl $(PORT_RTL_DIR))
PORT_STAGE = cd $(FLOW_ROOT) && python3 flow/common/stage.py --name $@ --log $(PORT_BUILD)/logs/$@.log

# Tcl stages read these
PORT_ENV = FLOW_ROOT=$$PWD PLATFORM_DIR=$$PWD/$(PLATFORM_COPY) BUILD_DIR=$(PORT_BUILD) \
  PORT_SDC=constraints/fhr_port.func.sdc
PORT_OPENROAD = openroad -no_init -threads $$NUM_CORES -exit

# Synthesis in ORFS. DFFHQx4 is barred on the command line, because the platform sets the list
# and that flop has no scan twin.
PORT_RESULTS := $(PORT_BUILD)/orfs/results/asap7/fhr_port/base
PORT_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$$PWD/flow/fhr_port/config.mk WORK_HOME=$$PWD/$(PORT_BUILD)/orfs \
  PORT_RTL_DIR=$$PWD/$(PORT_RTL_DIR) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: port-synth port-floorplan port-pdn port-gp port-place

port-synth: platform
	$(PORT_STAGE) --stamp $(PORT_BUILD)/1_synth.stamp \
	  --inputs $(PORT_RTL) flow/fhr_port/config.mk constraints/fhr_port.func.sdc flow/common/rtl_files.py $(PLATFORM_STAMP) \
	  --outputs $(PORT_BUILD)/synth.v $(PORT_BUILD)/1_synth.odb -- \
	  "$(PORT_ORFS) clean_synth && $(PORT_ORFS) synth \
	  && cp $(PORT_RESULTS)/1_2_yosys.v $(PORT_BUILD)/synth.v \
	  && cp $(PORT_RESULTS)/1_synth.odb $(PORT_BUILD)/1_synth.odb \
	  && awk '/=== design hierarchy ===/ {on = 1} on && /^$$/ && blank++ >= 1 {exit} on' $(PORT_BUILD)/orfs/reports/asap7/fhr_port/base/synth_stat.txt"

port-floorplan: port-synth
	$(PORT_STAGE) --stamp $(PORT_BUILD)/2_floorplan.stamp \
	  --inputs $(PORT_BUILD)/1_synth.stamp flow/fhr_port/floorplan.tcl flow/fhr_port/scan_flops.tcl \
	  flow/common/session.tcl constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/2_floorplan.odb -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/floorplan.tcl"

port-pdn: port-floorplan
	$(PORT_STAGE) --stamp $(PORT_BUILD)/3_pdn.stamp \
	  --inputs $(PORT_BUILD)/2_floorplan.stamp flow/fhr_port/pdn.tcl flow/common/session.tcl constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/3_pdn.odb -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/pdn.tcl"

# Global placement ends with the checks that CI holds the partition to
port-gp: port-pdn
	$(PORT_STAGE) --stamp $(PORT_BUILD)/4_1_global_place.stamp \
	  --inputs $(PORT_BUILD)/3_pdn.stamp flow/fhr_port/global_place.tcl flow/common/checks.tcl \
	  flow/common/session.tcl constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/4_1_global_place.odb -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/global_place.tcl"

port-place: port-gp
	$(PORT_STAGE) --stamp $(PORT_BUILD)/4_place.stamp \
	  --inputs $(PORT_BUILD)/4_1_global_place.stamp flow/fhr_port/place.tcl flow/common/session.tcl \
	  flow/common/layout_image.py constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/4_place.odb $(PORT_BUILD)/4_place.png -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/place.tcl \
	  && $(PORT_ENV) python3 flow/common/layout_image.py $(PORT_BUILD)/4_place.def $(PORT_BUILD)/4_place.png"
