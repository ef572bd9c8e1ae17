# Technology set-up

ifndef PLATFORM_MK
PLATFORM_MK := 1
FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_COPY := build/platform/asap7
PLATFORM_STAMP := $(PLATFORM_COPY)/.source.sha256

.PHONY: platform
platform:
	cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) python3 flow/setup_platform.py --dest $(PLATFORM_COPY)
endif
