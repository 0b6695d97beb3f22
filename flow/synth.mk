# Bottrop-CLU synthesis

SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR ?= $(SYNTH_ROOT)/build/synth
SYNTH_THREADS ?= 4
LANES ?= 5

# Extra ORFS variables for trial runs, for example FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1
SYNTH_OPTIONS ?=

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin, so yosys must map flops to DFFHQN.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: synth clean-synth

synth:
	@echo "synth: LANES=$(LANES) into $(SYNTH_DIR)"
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(SYNTH_ROOT)/flow/config.mk \
	  WORK_HOME=$(abspath $(SYNTH_DIR)) \
	  NUM_CORES=$(SYNTH_THREADS) \
	  LANES=$(LANES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  $(SYNTH_OPTIONS) \
	  synth

clean-synth:
	rm -rf $(SYNTH_DIR)
