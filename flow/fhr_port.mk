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

# Synthesis in ORFS
# Bar DFFHQx4 on the command line, because it has no scan twin and the platform sets the list.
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

# Global placement and CI checks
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

.PHONY: port-scan

# Scan stitching
port-scan: port-place
	$(PORT_STAGE) --stamp $(PORT_BUILD)/5_scan.stamp \
	  --inputs $(PORT_BUILD)/4_place.stamp flow/fhr_port/scan_stitch.tcl flow/common/session.tcl \
	  constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/5_scan.odb $(PORT_BUILD)/scan_chains.txt -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/scan_stitch.tcl"

.PHONY: port-cts

# Clock tree and repair
port-cts: port-scan
	$(PORT_STAGE) --stamp $(PORT_BUILD)/6_cts.stamp \
	  --inputs $(PORT_BUILD)/5_scan.stamp flow/fhr_port/cts.tcl flow/fhr_port/corners.tcl flow/common/clock_tree.tcl flow/common/session.tcl \
	  constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/6_cts.odb -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/cts.tcl"

.PHONY: port-global-route

# Global route and repair
port-global-route: port-cts
	$(PORT_STAGE) --stamp $(PORT_BUILD)/7_1_global_route.stamp \
	  --inputs $(PORT_BUILD)/6_cts.stamp flow/fhr_port/global_route.tcl flow/fhr_port/corners.tcl \
	  flow/common/session.tcl constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/7_1_global_route.odb -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/global_route.tcl"

.PHONY: port-route

# Detailed route
port-route: port-global-route
	$(PORT_STAGE) --stamp $(PORT_BUILD)/7_2_route.stamp \
	  --inputs $(PORT_BUILD)/7_1_global_route.stamp flow/fhr_port/detail_route.tcl flow/common/session.tcl \
	  --outputs $(PORT_BUILD)/7_2_route.odb -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/detail_route.tcl"

.PHONY: port-eco port-finish

# LVT swap ECO on the routed database
# Apply the swaps through OpenDB in a second session, so that the routing stays as it is.
port-eco: port-route
	$(PORT_STAGE) --stamp $(PORT_BUILD)/7_3_eco.stamp \
	  --inputs $(PORT_BUILD)/7_2_route.stamp flow/fhr_port/eco.tcl flow/fhr_port/eco_apply.tcl flow/fhr_port/corners.tcl \
	  flow/common/session.tcl constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/7_3_eco.odb -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/eco.tcl && $(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/eco_apply.tcl"

# Final database and GDS
# Allow empty SRAM cells, because the kit has no layout for them.
PORT_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(PLATFORM_COPY)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_COPY)/lef/fakeram7_256x32.lef \
  $(PLATFORM_COPY)/lef/fakeram_256x64.lef
PORT_GDS = $(PLATFORM_COPY)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_COPY)/gds/asap7sc7p5t_28_L_220121a.gds

port-finish: port-eco
	$(PORT_STAGE) --stamp $(PORT_BUILD)/final.stamp \
	  --inputs $(PORT_BUILD)/7_3_eco.stamp flow/fhr_port/finish.tcl flow/fhr_port/corners.tcl \
	  flow/common/session.tcl constraints/fhr_port.func.sdc \
	  --outputs $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.def $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef \
	  $(PORT_BUILD)/final.gds -- \
	  "$(PORT_ENV) $(PORT_OPENROAD) flow/fhr_port/finish.tcl \
	  && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  --output $(PORT_BUILD)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(PORT_BUILD) \
	  && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fhr_port -rd in_def=$(PORT_BUILD)/final.def \
	  -rd in_files='$(PORT_GDS)' -rd seal_file= -rd out_file=$(PORT_BUILD)/final.gds \
	  -rd tech_file=$(PORT_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py"

.PHONY: port-scan-shift port-scan-shift-selftest

# Scan shift simulation
port-scan-shift: port-finish
	cd $(FLOW_ROOT) && python3 scripts/scan_shift_sim.py --odb $(PORT_BUILD)/final.odb \
	  --manifest $(PORT_BUILD)/scan_chains.txt --work build/scan_shift/fhr_port

# Bad case with a scan enable tied low
port-scan-shift-selftest: platform
	cd $(FLOW_ROOT) && mkdir -p $(PORT_BUILD)/logs && python3 scripts/scan_shift_sim.py \
	  --netlist tests/cases/scan_shift_enable_tied_low.v --top scan_shift_case --chains 2 \
	  --work build/scan_shift/selftest > $(PORT_BUILD)/logs/port-scan-shift-selftest.log; \
	  status=$$?; cat $(PORT_BUILD)/logs/port-scan-shift-selftest.log; test $$status -eq 1
	cd $(FLOW_ROOT) && grep -q 'chain 1: FAIL' $(PORT_BUILD)/logs/port-scan-shift-selftest.log \
	  && grep -q 'chain 0: PASS' $(PORT_BUILD)/logs/port-scan-shift-selftest.log
	@echo "port-scan-shift-selftest: the simulation failed the bad chain and passed the good one, as it must"
