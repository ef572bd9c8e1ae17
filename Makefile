# Garfish-FHR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 4
export NUM_CORES

PYTEST := /usr/bin/python3 -m pytest
port_flow := $(MAKE) --no-print-directory -f flow/fhr_port.mk
top_flow := $(MAKE) --no-print-directory -f flow/fhr_top.mk

.PHONY: test test-function test-flow check-selftests bench model-test synth place route views signoff early check-floorplan-port \
  check-floorplan-top check-floorplan-selftest platform clean

include proto/model.mk

# Checks of every landing
test:
	$(MAKE) --no-print-directory -j 2 test-function test-flow
	@echo "test: all checks passed"

test-function: bench model-test

test-flow: early check-floorplan-port check-floorplan-selftest check-selftests

# Self-tests on bad cases
check-selftests:
	$(MAKE) --no-print-directory four-state-selftest vt-share-selftest flat-timing-selftest scan-shift-clock-selftest \
	  clock-spread-selftest
	$(top_flow) top-scan-shift-selftest
	$(port_flow) port-scan-shift-selftest

# Bench, mutants and coverage at both levels
bench:
	signoff run signoff/fhr_port.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/test_fhr_port
	signoff run signoff/fhr_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/test_fhr_top

# Reference model
model-test:
	cd model && $(PYTEST)

# Technology set-up
platform:
	$(MAKE) --no-print-directory -f flow/platform.mk platform

# Partition and top stages
port-synth port-floorplan port-pdn port-gp port-place port-scan port-cts port-global-route port-route port-eco port-finish \
  port-scan-shift:
	$(port_flow) $@

top-synth top-views top-floorplan top-pdn top-place top-scan top-cts top-global-route top-route top-eco top-eco-hold top-finish \
  top-scan-shift:
	$(top_flow) $@

synth: port-synth top-synth

place: port-scan top-scan

# Early sign-off of both levels
early: port-scan top-synth
	signoff run signoff/fhr_port.toml --early build/fhr_port/5_scan.odb --out build/signoff/early_fhr_port
	signoff run signoff/fhr_top.toml --early build/fhr_top/synth.v --out build/signoff/early_fhr_top

# Floorplan and scan targets
check-floorplan-port: port-scan
	python3 scripts/check_floorplan.py --level port --db build/fhr_port/5_scan.odb \
	  --flow flow/common/session.tcl flow/fhr_port/config.mk

check-floorplan-top: top-scan
	python3 scripts/check_floorplan.py --level top --db build/fhr_top/5_scan.odb --flow flow/fhr_top/place.tcl

check-floorplan-selftest:
	$(top_flow) $@

# Both levels to GDS
route: top-finish

# Hand-off views of both levels
views: top-finish
	$(top_flow) top-views top-handoff-views
	mkdir -p build/views/fhr_port build/views/fhr_top
	cp build/fhr_top/views/fhr_port.lef build/fhr_top/views/fhr_port_*.lib build/views/fhr_port/
	for level in fhr_port fhr_top; do \
	  cp build/$$level/final.gds build/views/$$level/$$level.gds \
	  && cp build/$$level/final.v build/views/$$level/$$level.v \
	  && cp build/$$level/final.spef build/views/$$level/$$level.spef \
	  || exit 1; \
	  for mode in func shift; do \
	  FLOW_ROOT=$$PWD PLATFORM_DIR=$$PWD/build/platform/asap7 VIEW_DESIGN=$$level VIEW_MODE=$$mode \
	  VIEW_DB=build/$$level/final.odb VIEW_SPEF=build/$$level/final.spef VIEW_DIR=build/views/$$level \
	  VIEW_MACROS=build/fhr_top/views openroad -no_init -threads 1 -exit flow/common/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp flow/setup_platform.py build/views/
	ls -l build/views build/views/fhr_port build/views/fhr_top

# Full rebuild and sign-off
# Run every step and fail at the end, so that one miss does not hide the others. The partition's
# sign-off runs beside the top's flow once the partition is built, and the project's checks run
# beside the top's sign-off. Each sign-off writes its log under build/signoff, and the log is
# printed when it ends. TOP_SIGNOFF_FLAGS=--record writes the top's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_FLAGS ?=
signoff:
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory port-finish || status=1; \
	signoff run signoff/fhr_port.toml -j $(SIGNOFF_JOBS) --out build/signoff/fhr_port \
	  >build/signoff/fhr_port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	wait $$port || status=1; \
	cat build/signoff/fhr_port.log; \
	signoff run signoff/fhr_top.toml -j 8 $(TOP_SIGNOFF_FLAGS) --out build/signoff/fhr_top >build/signoff/fhr_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory -k port-scan-shift top-scan-shift four-state vt-share flat-timing-tree flat-timing \
	  check-floorplan-top || status=1; \
	wait $$top || status=1; \
	cat build/signoff/fhr_top.log; \
	if [ $$status -ne 0 ]; then echo "signoff: some steps failed"; fi; exit $$status

clean:
	rm -rf build/*

include flow/checks.mk
