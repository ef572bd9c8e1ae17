# Top flow

FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PLATFORM_MK
include $(FLOW_ROOT)/flow/platform.mk
endif

NUM_CORES ?= 4
export NUM_CORES
# Threads for the top's stages, apart from the partition's; the top's stamps hold the count, as the partition's hold NUM_CORES
TOP_NUM_CORES ?= $(NUM_CORES)
export TOP_NUM_CORES

TOP_BUILD := build/fhr_top
TOP_RTL = $(shell cd $(FLOW_ROOT) && python3 flow/common/rtl_files.py fhr_top --rtl rtl)
TOP_STAGE = cd $(FLOW_ROOT) && python3 flow/common/stage.py --name $@ --log $(TOP_BUILD)/logs/$@.log

# Partition views, from the routed partition unless PORT_VIEWS is given
PORT_DB ?= build/fhr_port/final.odb
PORT_SPEF ?= build/fhr_port/final.spef
PORT_VIEWS ?= $(TOP_BUILD)/views
PORT_VIEW_FILES = $(PORT_VIEWS)/fhr_port.lef $(PORT_VIEWS)/fhr_port_slow.lib $(PORT_VIEWS)/fhr_port_fast.lib \
  $(PORT_VIEWS)/fhr_port_typical.lib

# Tcl stages read these
TOP_ENV = FLOW_ROOT=$$PWD PLATFORM_DIR=$$PWD/$(PLATFORM_COPY) TOP_BUILD=$(TOP_BUILD) \
  PORT_VIEWS=$(PORT_VIEWS) FUNC_SDC=constraints/fhr_top.func.sdc
TOP_OPENROAD = openroad -no_init -threads $$TOP_NUM_CORES -exit

.PHONY: top-synth top-views top-floorplan top-pdn top-place check-floorplan check-floorplan-selftest

# Synthesis in ORFS, partition as a black box
# Bar DFFHQx4 on the command line, because it has no scan twin and the platform sets the list.
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/fhr_top/base
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$$PWD/flow/fhr_top/config.mk WORK_HOME=$$PWD/$(TOP_BUILD)/orfs \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

top-synth: platform
	$(TOP_STAGE) --stamp $(TOP_BUILD)/1_synth.stamp \
	  --inputs $(TOP_RTL) flow/fhr_top/config.mk constraints/fhr_top.func.sdc flow/common/rtl_files.py $(PLATFORM_STAMP) \
	  --outputs $(TOP_BUILD)/synth.v -- \
	  "$(TOP_ORFS) clean_synth && $(TOP_ORFS) do-yosys-canonicalize do-yosys \
	  && cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v \
	  && awk '/=== design hierarchy ===/ {on = 1} on && /^$$/ && blank++ >= 1 {exit} on' \
	  $(TOP_BUILD)/orfs/reports/asap7/fhr_top/base/synth_stat.txt | grep -v fhr_clock_gate"

# Partition views, one session per corner
# The clock pins' slew in ps at each corner, which the top's pin buffers deliver. On placement's wires
# they gave 18 to 27 ps at SS in run trial22c.
PORT_CLOCK_SLEW := slow 22 fast 13 typical 16

ifeq ($(origin PORT_VIEWS),command line)
top-views:
	cd $(FLOW_ROOT) && ls $(PORT_VIEW_FILES)
else
top-views: platform
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/fhr_port.mk port-finish
	$(TOP_STAGE) --stamp $(TOP_BUILD)/views.stamp \
	  --inputs $(PORT_DB) $(PORT_SPEF) flow/common/views.tcl flow/fhr_port/views.sdc flow/common/session.tcl \
	  $(PLATFORM_STAMP) \
	  --outputs $(PORT_VIEW_FILES) -- \
	  "mkdir -p $(PORT_VIEWS) && for corner in abstract slow fast typical; do \
	  $(TOP_ENV) VIEW_DESIGN=fhr_port VIEW_DB=$(PORT_DB) VIEW_SPEF=$(PORT_SPEF) VIEW_SDC=flow/fhr_port/views.sdc \
	  VIEW_CLOCK_SLEW='$(PORT_CLOCK_SLEW)' VIEW_DIR=$(PORT_VIEWS) VIEW_CORNER=\$$corner \
	  $(TOP_OPENROAD) flow/common/views.tcl || exit 1; done"
endif

top-floorplan: top-synth top-views
	$(TOP_STAGE) --stamp $(TOP_BUILD)/2_floorplan.stamp \
	  --inputs $(TOP_BUILD)/1_synth.stamp $(PORT_VIEW_FILES) flow/fhr_top/floorplan.tcl flow/common/session.tcl \
	  flow/fhr_port/scan_flops.tcl \
	  --outputs $(TOP_BUILD)/2_floorplan.odb -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/floorplan.tcl"

top-pdn: top-floorplan
	$(TOP_STAGE) --stamp $(TOP_BUILD)/3_pdn.stamp \
	  --inputs $(TOP_BUILD)/2_floorplan.stamp flow/fhr_top/pdn.tcl \
	  --outputs $(TOP_BUILD)/3_pdn.odb -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/pdn.tcl"

top-place: top-pdn
	$(TOP_STAGE) --stamp $(TOP_BUILD)/4_place.stamp \
	  --inputs $(TOP_BUILD)/3_pdn.stamp $(PORT_VIEW_FILES) flow/fhr_top/place.tcl flow/fhr_top/image.tcl \
	  flow/common/session.tcl flow/common/checks.tcl constraints/fhr_top.func.sdc \
	  --outputs $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.png -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/place.tcl \
	  && $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/fhr_top/image.tcl"

# Floorplan and scan targets
check-floorplan: top-place
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/fhr_port.mk port-gp
	cd $(FLOW_ROOT) && python3 scripts/check_floorplan.py --level port --db build/fhr_port/4_1_global_place.odb \
	  --flow flow/common/session.tcl flow/fhr_port/config.mk; port=$$?; \
	  python3 scripts/check_floorplan.py --level top --db $(TOP_BUILD)/4_place.odb --flow flow/fhr_top/place.tcl; \
	  top=$$?; test $$port -eq 0 && test $$top -eq 0

# Bad case with lane0_tdata[0] on the west edge
check-floorplan-selftest: platform
	cd $(FLOW_ROOT) && mkdir -p $(TOP_BUILD)/logs && python3 scripts/check_floorplan.py --level top \
	  --def tests/cases/top_lane_pin_west.def --lef $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	  --flow flow/fhr_top/place.tcl > $(TOP_BUILD)/logs/check-floorplan-selftest.log; \
	  status=$$?; cat $(TOP_BUILD)/logs/check-floorplan-selftest.log; test $$status -eq 1
	cd $(FLOW_ROOT) && grep -q 'FAIL  pin sides: lane0_tdata\[0\] on west, expected east' \
	  $(TOP_BUILD)/logs/check-floorplan-selftest.log
	@echo "check-floorplan-selftest: the check failed on the bad case, as it must"

.PHONY: top-scan

# Scan stitching
top-scan: top-place
	$(TOP_STAGE) --stamp $(TOP_BUILD)/5_scan.stamp \
	  --inputs $(TOP_BUILD)/4_place.stamp $(PORT_VIEW_FILES) flow/fhr_top/scan_stitch.tcl flow/common/session.tcl \
	  constraints/fhr_top.func.sdc \
	  --outputs $(TOP_BUILD)/5_scan.odb $(TOP_BUILD)/scan_chains.txt -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/scan_stitch.tcl"

.PHONY: top-cts top-tree-parasitics top-global-route top-route top-eco top-eco-hold top-finish

# Clock tree and repair
TOP_CORNER_FILES = flow/fhr_top/corners.tcl flow/fhr_port/corners.tcl flow/common/session.tcl constraints/fhr_top.func.sdc

top-cts: top-scan
	$(TOP_STAGE) --stamp $(TOP_BUILD)/6_cts.stamp \
	  --inputs $(TOP_BUILD)/5_scan.stamp $(PORT_VIEW_FILES) flow/fhr_top/cts.tcl flow/fhr_top/cts_partitions.tcl \
	  $(TOP_CORNER_FILES) \
	  --outputs $(TOP_BUILD)/6_cts.odb -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/cts.tcl && $(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/cts_partitions.tcl"

# Tree stage parasitics for flat timing
top-tree-parasitics: top-cts
	$(TOP_STAGE) --stamp $(TOP_BUILD)/6_cts_parasitics.stamp \
	  --inputs $(TOP_BUILD)/6_cts.stamp flow/fhr_top/tree_parasitics.tcl $(TOP_CORNER_FILES) \
	  --outputs $(TOP_BUILD)/6_cts.v $(TOP_BUILD)/6_cts_slow.spef -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/tree_parasitics.tcl"

# Global route and repair
# The stage stops on overflow, and on timing too far off unless ROUTE_DIRTY is 1. Pass ROUTE_DIRTY
# through the environment to keep it out of the stamp, or a later make without it starts global
# route again.
ROUTE_DIRTY ?= 0
export ROUTE_DIRTY

top-global-route: top-cts
	$(TOP_STAGE) --stamp $(TOP_BUILD)/7_1_global_route.stamp \
	  --inputs $(TOP_BUILD)/6_cts.stamp flow/fhr_top/global_route.tcl $(TOP_CORNER_FILES) \
	  --outputs $(TOP_BUILD)/7_1_global_route.odb -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/global_route.tcl"

# Detailed route
top-route: top-global-route
	$(TOP_STAGE) --stamp $(TOP_BUILD)/7_2_route.stamp \
	  --inputs $(TOP_BUILD)/7_1_global_route.stamp flow/fhr_top/detail_route.tcl flow/common/session.tcl \
	  --outputs $(TOP_BUILD)/7_2_route.odb -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/detail_route.tcl"

# LVT swap ECO on the routed database
# Extract in a session of its own and choose the swaps in a second, neither of them saved, and apply
# the swaps through OpenDB in a third, so that every wire stays as the router left it.
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_GUARD := 10

top-eco: top-route
	$(TOP_STAGE) --stamp $(TOP_BUILD)/7_3_eco.stamp \
	  --inputs $(TOP_BUILD)/7_2_route.stamp flow/fhr_top/eco_extract.tcl flow/fhr_top/eco_swaps.tcl \
	  flow/fhr_top/eco_apply.tcl $(TOP_CORNER_FILES) \
	  --outputs $(TOP_BUILD)/7_3_eco.odb $(TOP_BUILD)/7_3_eco_swaps.txt -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/eco_extract.tcl \
	  && TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD) $(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/eco_swaps.tcl \
	  && $(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/eco_apply.tcl"

# Hold and slew ECO after the swaps, 5 ps of hold margin at every corner
# The stage is not in the chain to the final stage. In run pass6 its detailed route took up the
# whole top (1.47 million violations 30% into the first pass) and was stopped, because the session
# had extracted the wires itself and so dropped the router's patches. It now times on the swap
# stage's extraction, and has not yet routed a top.
TOP_ECO_HOLD_MARGIN := 5

top-eco-hold: top-eco
	$(TOP_STAGE) --stamp $(TOP_BUILD)/7_4_eco_hold.stamp \
	  --inputs $(TOP_BUILD)/7_3_eco.stamp flow/fhr_top/eco_hold.tcl $(TOP_CORNER_FILES) \
	  --outputs $(TOP_BUILD)/7_4_eco_hold.odb -- \
	  "TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/eco_hold.tcl"

# Final database and GDS
TOP_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(PLATFORM_COPY)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_COPY)/lef/fakeram7_256x32.lef \
  $(PLATFORM_COPY)/lef/fakeram_256x64.lef $(PORT_VIEWS)/fhr_port.lef
TOP_GDS = $(PLATFORM_COPY)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_COPY)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PORT_GDS_FILE)
PORT_GDS_FILE ?= build/fhr_port/final.gds

top-finish: top-eco
	$(TOP_STAGE) --stamp $(TOP_BUILD)/final.stamp \
	  --inputs $(TOP_BUILD)/7_3_eco.stamp $(PORT_GDS_FILE) flow/fhr_top/finish.tcl $(TOP_CORNER_FILES) \
	  --outputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
	  $(TOP_BUILD)/final.gds -- \
	  "$(TOP_ENV) $(TOP_OPENROAD) flow/fhr_top/finish.tcl \
	  && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) \
	  && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fhr_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files='$(TOP_GDS)' -rd seal_file= -rd out_file=$(TOP_BUILD)/final.gds \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py"

.PHONY: top-handoff-views

# Hand-off views, one session per corner
HANDOFF := build/views
TOP_HANDOFF_FILES = $(HANDOFF)/fhr_top/fhr_top.lef $(HANDOFF)/fhr_top/fhr_top_slow.lib \
  $(HANDOFF)/fhr_top/fhr_top_fast.lib $(HANDOFF)/fhr_top/fhr_top_typical.lib

top-handoff-views: top-finish
	$(TOP_STAGE) --stamp $(HANDOFF)/fhr_top.stamp \
	  --inputs $(TOP_BUILD)/final.stamp $(PORT_VIEW_FILES) flow/common/views.tcl flow/fhr_top/views.sdc \
	  flow/common/session.tcl \
	  --outputs $(TOP_HANDOFF_FILES) -- \
	  "mkdir -p $(HANDOFF)/fhr_top && for corner in abstract slow fast typical; do \
	  $(TOP_ENV) VIEW_DESIGN=fhr_top VIEW_DB=$(TOP_BUILD)/final.odb VIEW_SPEF=$(TOP_BUILD)/final.spef \
	  VIEW_SDC=flow/fhr_top/views.sdc VIEW_MACROS=$(PORT_VIEWS) VIEW_DIR=$(HANDOFF)/fhr_top VIEW_CORNER=\$$corner \
	  $(TOP_OPENROAD) flow/common/views.tcl || exit 1; done"

.PHONY: top-scan-shift top-scan-shift-selftest

# Shift the top's chains 32 to 49 and check the partition links
TOP_SCAN_DB ?= $(TOP_BUILD)/final.odb
ifeq ($(origin TOP_SCAN_DB),command line)
top-scan-shift: platform
else
top-scan-shift: top-finish
endif
	cd $(FLOW_ROOT) && python3 scripts/scan_shift_sim.py --odb $(TOP_SCAN_DB) --top fhr_top \
	  --first-chain 32 --chains 18 --partition fhr_port --lef $(PORT_VIEWS)/fhr_port.lef \
	  --manifest $(TOP_BUILD)/scan_chains.txt --work build/scan_shift/fhr_top

# Bad case with one partition chain through a NAND gate and another left open
top-scan-shift-selftest: platform
	cd $(FLOW_ROOT) && mkdir -p $(TOP_BUILD)/logs && python3 scripts/scan_shift_sim.py \
	  --netlist tests/cases/scan_shift_top_link_through_nand.v --top scan_shift_top_case \
	  --first-chain 4 --chains 2 --partition scan_case_partition --lef tests/cases/scan_shift_case_partition.lef \
	  --work build/scan_shift/top_selftest > $(TOP_BUILD)/logs/top-scan-shift-selftest.log; \
	  status=$$?; cat $(TOP_BUILD)/logs/top-scan-shift-selftest.log; test $$status -eq 1
	cd $(FLOW_ROOT) && log=$(TOP_BUILD)/logs/top-scan-shift-selftest.log \
	  && grep -q 'link scan_in\[2\] -> u_port1/scan_in\[0\]: FAIL, .*NAND2' $$log \
	  && grep -q 'link u_port1/scan_out\[1\] -> scan_out\[3\]: FAIL' $$log \
	  && grep -q 'link u_port0/scan_out\[1\] -> scan_out\[1\]: PASS, stages 1, inversions 1' $$log \
	  && grep -q '8 links checked: 2 broken' $$log \
	  && grep -q 'chain 4: PASS' $$log && grep -q 'chain 5: PASS' $$log
	@echo "top-scan-shift-selftest: the link check failed the two bad links and passed the rest, as it must"
