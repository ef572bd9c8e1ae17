# Project sign-off checks

CHECK_LOGS := build/checks/logs

.PHONY: four-state four-state-selftest vt-share vt-share-selftest flat-timing flat-timing-tree flat-timing-selftest \
  scan-shift-clock-selftest clock-spread clock-spread-selftest

# Four-state reset simulation
four-state:
	python3 scripts/four_state_sim.py --design designs/fhr_top.json --work build/four_state/fhr_top

# Bad case with a valid from unwritten SRAM
four-state-selftest:
	mkdir -p $(CHECK_LOGS)
	if python3 scripts/four_state_sim.py --design tests/cases/four_state_unknown_valid.json --cycles 200 \
	  --work build/four_state/selftest > $(CHECK_LOGS)/four-state-selftest.log; then status=0; else status=$$?; fi; \
	  cat $(CHECK_LOGS)/four-state-selftest.log; test $$status -eq 1
	grep -q 'out_valid (control, 1 outputs): FAIL' $(CHECK_LOGS)/four-state-selftest.log
	grep -q 'ack_valid (control, 1 outputs): PASS' $(CHECK_LOGS)/four-state-selftest.log
	@echo "four-state-selftest: the simulation failed the unknown valid and passed the reset one, as it must"

# Threshold voltage share
vt-share: platform
	python3 scripts/vt_share.py build/fhr_port/final.v build/fhr_top/final.v

# Bad case with one SLVT hold buffer
vt-share-selftest: platform
	mkdir -p $(CHECK_LOGS)
	if python3 scripts/vt_share.py tests/cases/vt_share_one_slvt.v > $(CHECK_LOGS)/vt-share-selftest.log; \
	  then status=0; else status=$$?; fi; cat $(CHECK_LOGS)/vt-share-selftest.log; test $$status -eq 1
	grep -q 'SLVT FAIL, 1 instances: u_core/u_hold' $(CHECK_LOGS)/vt-share-selftest.log
	grep -q 'RVT share PASS' $(CHECK_LOGS)/vt-share-selftest.log
	@echo "vt-share-selftest: the count failed the SLVT cell, as it must"

# Flat timing of the routed hierarchy
FLAT_TOP_NETLIST ?= build/fhr_top/final.v
FLAT_TOP_SPEF ?= build/fhr_top/final.spef
FLAT_PORT_NETLIST ?= build/fhr_port/final.v
FLAT_PORT_SPEF ?= build/fhr_port/final.spef

flat-timing: platform
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --block-netlist $(FLAT_PORT_NETLIST) --block-spef $(FLAT_PORT_SPEF) --jobs $(NUM_CORES) \
	  --work build/flat_timing/fhr_top

# Flat timing of the tree stage
flat-timing-tree: platform
	$(MAKE) --no-print-directory -f flow/fhr_top.mk top-tree-parasitics
	python3 scripts/flat_timing.py --top-netlist build/fhr_top/6_cts.v --top-spef build/fhr_top/6_cts_slow.spef \
	  --block-netlist $(FLAT_PORT_NETLIST) --block-spef $(FLAT_PORT_SPEF) --jobs $(NUM_CORES) \
	  --work build/flat_timing/fhr_top_tree

# Bad cases of flat timing
# The small top over two partition copies must pass as written, and fail on a stale partition SPEF,
# on an SDC without its clock and without the partition's model.
# The partition's model is written by sta from the case itself.
FLAT_CASE_MODEL = build/flat_timing/selftest_model/flat_case_block_slow.lib
FLAT_CASE = python3 scripts/flat_timing.py --top flat_case_top --top-netlist tests/cases/flat_case_top.v \
  --top-spef tests/cases/flat_case_top.spef --block flat_case_block --block-netlist tests/cases/flat_case_block.v \
  --instances u_block0 u_block1 --rename --corners slow=SS \
  --block-liberty build/flat_timing/selftest_model/flat_case_block_{corner}.lib

flat-timing-selftest: platform
	mkdir -p $(CHECK_LOGS) $(dir $(FLAT_CASE_MODEL))
	FLAT_CASE_PLATFORM=build/platform/asap7 FLAT_CASE_MODEL=$(FLAT_CASE_MODEL) \
	  sta -no_init -no_splash -exit tests/cases/flat_case_block_model.tcl
	test -s $(FLAT_CASE_MODEL)
	$(FLAT_CASE) --block-spef tests/cases/flat_case_block.spef \
	  --mode func tests/cases/flat_case_top.sdc tests/cases/flat_case_block.sdc --work build/flat_timing/selftest_good
	if $(FLAT_CASE) --block-spef tests/cases/flat_case_block_stale_net.spef \
	  --mode func tests/cases/flat_case_top.sdc tests/cases/flat_case_block.sdc --work build/flat_timing/selftest_spef \
	  > $(CHECK_LOGS)/flat-timing-selftest-spef.log; then status=0; else status=$$?; fi; \
	  cat $(CHECK_LOGS)/flat-timing-selftest-spef.log; test $$status -eq 1
	grep -q 'net n_stale not found' $(CHECK_LOGS)/flat-timing-selftest-spef.log
	grep -q 'func slow: FAIL: .*2 drivers without full parasitics' $(CHECK_LOGS)/flat-timing-selftest-spef.log
	if $(FLAT_CASE) --block-spef tests/cases/flat_case_block.spef \
	  --mode func tests/cases/flat_case_top_no_clock.sdc tests/cases/flat_case_block.sdc \
	  --work build/flat_timing/selftest_clock > $(CHECK_LOGS)/flat-timing-selftest-clock.log; \
	  then status=0; else status=$$?; fi; cat $(CHECK_LOGS)/flat-timing-selftest-clock.log; test $$status -eq 1
	grep -q "func slow: FAIL: .*clock arg 'clk' clock not found" $(CHECK_LOGS)/flat-timing-selftest-clock.log
	if $(FLAT_CASE) --block-spef tests/cases/flat_case_block.spef --block-liberty tests/cases/flat_case_block_{corner}.lib \
	  --mode func tests/cases/flat_case_top.sdc tests/cases/flat_case_block.sdc \
	  --work build/flat_timing/selftest_model_missing > $(CHECK_LOGS)/flat-timing-selftest-model.log; \
	  then status=0; else status=$$?; fi; cat $(CHECK_LOGS)/flat-timing-selftest-model.log; test $$status -eq 1
	grep -q 'missing .*tests/cases/flat_case_block_slow.lib' $(CHECK_LOGS)/flat-timing-selftest-model.log
	@echo "flat-timing-selftest: the good case passed and the three bad ones failed, as they must"

# Bad case with one chain across clocks and one on the wrong MAC clock
SCAN_CLOCK_LOG = $(CHECK_LOGS)/scan-shift-clock-selftest.log

scan-shift-clock-selftest: platform
	mkdir -p $(CHECK_LOGS)
	if python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_shift_chain_clocks.v --top scan_shift_clock_case \
	  --chains 4 --manifest tests/cases/scan_shift_chain_clocks.txt --work build/scan_shift/clock_selftest \
	  > $(SCAN_CLOCK_LOG); then status=0; else status=$$?; fi; cat $(SCAN_CLOCK_LOG); test $$status -eq 1
	grep -q 'chain 1: FAIL, the chain crosses clocks' $(SCAN_CLOCK_LOG)
	grep -q 'FAIL: chain 2 is on mac1_clk in .*, but the netlist clocks it by mac0_clk' $(SCAN_CLOCK_LOG)
	grep -q 'chain 2: FAIL, 2 flops on mac1_clk, .* bits wrong' $(SCAN_CLOCK_LOG)
	grep -q 'chain 0: PASS, 2 flops on mac0_clk' $(SCAN_CLOCK_LOG)
	grep -q 'chain 3: PASS, 2 flops on core_clk' $(SCAN_CLOCK_LOG)
	@echo "scan-shift-clock-selftest: the simulation failed both chains off their clocks and passed the rest, as it must"

# Clock spread on the tree stage
CLOCK_SPREAD_DB ?= build/fhr_top/6_cts.odb
CLOCK_SPREAD_SPEF ?=
CLOCK_SPREAD_VIEWS ?= build/fhr_top/views

clock-spread: platform
	python3 scripts/clock_spread.py --odb $(CLOCK_SPREAD_DB) $(if $(CLOCK_SPREAD_SPEF),--spef $(CLOCK_SPREAD_SPEF)) \
	  --views $(CLOCK_SPREAD_VIEWS) --threads $(NUM_CORES) --work build/clock_spread/fhr_top

# Bad cases with a skewed central register and with no partition views
CLOCK_SPREAD_CASE = python3 scripts/clock_spread.py --def tests/cases/clock_spread_skewed.def \
  --lef build/platform/asap7/lef/asap7_tech_1x_201209.lef build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  tests/cases/scan_shift_case_partition.lef --partition scan_case_partition --partitions 1 \
  --sdc tests/cases/clock_spread_case.sdc

clock-spread-selftest: platform
	mkdir -p $(CHECK_LOGS)
	if $(CLOCK_SPREAD_CASE) --views tests/cases --work build/clock_spread/selftest \
	  > $(CHECK_LOGS)/clock-spread-selftest.log; then status=0; else status=$$?; fi; \
	  cat $(CHECK_LOGS)/clock-spread-selftest.log; test $$status -eq 1
	grep -q 'central region registers: 2 pins, .* FAIL' $(CHECK_LOGS)/clock-spread-selftest.log
	grep -q 'FAIL: a spread is over its target' $(CHECK_LOGS)/clock-spread-selftest.log
	if $(CLOCK_SPREAD_CASE) --views build/clock_spread/no_views --work build/clock_spread/selftest_views \
	  > $(CHECK_LOGS)/clock-spread-selftest-views.log; then status=0; else status=$$?; fi; \
	  cat $(CHECK_LOGS)/clock-spread-selftest-views.log; test $$status -eq 2
	grep -q "FAIL: can't measure: .*scan_case_partition_slow.lib not found" $(CHECK_LOGS)/clock-spread-selftest-views.log
	@echo "clock-spread-selftest: the skewed case and the one without views both failed, as they must"
