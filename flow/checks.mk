# Bottrop-CLU own checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3
CHECKS_DIR ?= $(CHECKS_ROOT)/build/checks

# X check of a netlist after reset
XCHECK_NETLIST ?= $(CHECKS_ROOT)/build/synth/results/asap7/bottrop_clu/base/1_2_yosys.v

# scan shift through every chain, from a placed database or a stitched netlist
SCAN_DESIGN ?= $(CHECKS_ROOT)/build/pnr/4_place.odb

# targets outside sign-off; TARGETS_OPTIONS = --eco adds the kit update's ban
TARGETS_DESIGN ?= $(CHECKS_ROOT)/build/final/bottrop_clu.odb
TARGETS_FLOORPLAN ?= $(CHECKS_ROOT)/build/pnr/2_floorplan.odb
TARGETS_BENCH_LOGS ?= $(CHECKS_ROOT)/build/signoff/bottrop_clu/bench/run.test=*.log
TARGETS_OPTIONS ?=

# read-back of a hand-off view set; VIEWS_OPTIONS = --kit-liberty DIR links the kit update's netlist
VIEWS_SET ?= $(CHECKS_ROOT)/build/views
VIEWS_OPTIONS ?=

# hold buffers on scan inputs and placed cells of a finished netlist, the targets of release 1.1
HOLD_NETLIST ?= $(CHECKS_ROOT)/build/final/bottrop_clu.v
HOLD_BUFFERS_MAX ?= 1000
PLACED_CELLS_MAX ?= 70000

# logic power of a whole sign-off run against the release 1.1 target
POWER_REPORT ?= $(CHECKS_ROOT)/build/signoff/bottrop_clu/report.json
LOGIC_POWER_MAX ?= 23.1

.PHONY: xcheck scan-sim targets views-check hold-buffers logic-power

xcheck:
	$(PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck

scan-sim:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py $(SCAN_DESIGN) --work $(CHECKS_DIR)/scan

targets:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_targets.py $(TARGETS_DESIGN) --floorplan $(TARGETS_FLOORPLAN) \
	  --bench-log $(TARGETS_BENCH_LOGS) $(TARGETS_OPTIONS)

views-check:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_views.py $(VIEWS_SET) --floorplan $(TARGETS_FLOORPLAN) \
	  --work $(CHECKS_DIR)/views $(VIEWS_OPTIONS)

hold-buffers:
	$(PYTHON) $(CHECKS_ROOT)/scripts/count_hold_buffers.py $(HOLD_NETLIST) --max $(HOLD_BUFFERS_MAX) \
	  --max-cells $(PLACED_CELLS_MAX) --pending $(CHECKS_ROOT)/signoff/pending

logic-power:
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_logic_power.py $(POWER_REPORT) --max $(LOGIC_POWER_MAX) \
	  --pending $(CHECKS_ROOT)/signoff/pending
