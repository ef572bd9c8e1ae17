# Garfish-FHR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 4
export NUM_CORES

PYTEST := /usr/bin/python3 -m pytest
port_flow := $(MAKE) --no-print-directory -f flow/fhr_port.mk
top_flow := $(MAKE) --no-print-directory -f flow/fhr_top.mk

.PHONY: test bench mutants model-test synth place port-gp early check-floorplan check-floorplan-selftest \
  platform clean

include proto/model.mk

# Checks run on every landing
test: bench model-test port-gp top-synth early check-floorplan check-floorplan-selftest
	@echo "test: all checks passed"

# Bench and mutants at both levels
bench:
	signoff run signoff/fhr_port.toml --only lock,design,bench,mutants --out build/signoff/test_fhr_port
	signoff run signoff/fhr_top.toml --only lock,design,bench,mutants --out build/signoff/test_fhr_top

# Reference model
model-test:
	cd model && $(PYTEST)

# Technology set-up
platform:
	$(MAKE) --no-print-directory -f flow/platform.mk platform

# Partition and top stages
port-synth port-floorplan port-pdn port-gp port-place:
	$(port_flow) $@

top-synth top-views top-floorplan top-pdn top-place:
	$(top_flow) $@

synth: port-synth top-synth

place: port-place top-place

# Constraints and taps before routing
early: port-gp top-synth
	signoff run signoff/fhr_port.toml --early build/fhr_port/4_1_global_place.odb --out build/signoff/early_fhr_port
	signoff run signoff/fhr_top.toml --early build/fhr_top/synth.v --out build/signoff/early_fhr_top

# Floorplan and scan targets
check-floorplan check-floorplan-selftest:
	$(top_flow) $@

clean:
	rm -rf build/*
