# Bottrop-CLU build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export THREADS

BUILD := build
PNR_DIR := $(BUILD)/pnr
FINAL_DIR := $(BUILD)/final
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth/results/asap7/bottrop_clu/base/1_2_yosys.v
CONFIG := signoff/bottrop_clu.toml
OPENROAD := openroad -no_init -no_splash -exit

include flow/synth.mk
include flow/checks.mk

.PHONY: all bench mutants coverage model-test netlist floorplan pdn place cts grt route eco recover finish views \
        kit-update eco-kit eco-close eco-finish eco-views signoff signoff-frozen signoff-eco early check-floorplan check-scan-order picture \
        ci clean FORCE

all: finish

# Stages rerun when the content of their inputs changes, not their dates, so a
# build folder kept from an earlier checkout is reused where nothing changed.
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/scripts/scan.tcl flow/scripts/load.tcl flow/scripts/settings.tcl $(SDC_FILES)
BACK_COMMON := $(FLOW_COMMON) flow/scripts/common.tcl

$(eval $(call content_stamp,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.mk $(SDC_FILES)))
$(eval $(call content_stamp,floorplan,flow/scripts/floorplan.tcl flow/scripts/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,pdn,flow/scripts/pdn.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,place,flow/scripts/place.tcl flow/scripts/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,cts,flow/scripts/cts.tcl flow/scripts/scan_order.tcl $(BACK_COMMON)))
$(eval $(call content_stamp,route,flow/scripts/route.tcl $(BACK_COMMON)))
$(eval $(call content_stamp,eco,flow/scripts/eco_repair.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl $(BACK_COMMON)))
$(eval $(call content_stamp,recover,flow/scripts/recover.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl $(BACK_COMMON)))
$(eval $(call content_stamp,finish,flow/scripts/finish.tcl $(BACK_COMMON)))

# synthesis
netlist: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(BUILD)/synth
	$(MAKE) --no-print-directory synth

# layout stages, one database each
floorplan: $(PNR_DIR)/2_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/4_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_route_eco.odb
recover: $(PNR_DIR)/5_route_recover.odb
finish: $(FINAL_DIR)/bottrop_clu.odb

$(PNR_DIR)/2_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sha
	@mkdir -p $(PNR_DIR)
	SYNTH_NETLIST=$(NETLIST) $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(PNR_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_floorplan.odb $(STAMPS)/pdn.sha
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(PNR_DIR)/pdn.log; exit $${PIPESTATUS[0]}

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/3_pdn.odb $(STAMPS)/place.sha
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(PNR_DIR)/place.log; exit $${PIPESTATUS[0]}

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_place.odb $(STAMPS)/cts.sha
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(PNR_DIR)/cts.log; exit $${PIPESTATUS[0]}

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_cts.odb $(STAMPS)/route.sha
	ROUTE_STEPS=global $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(PNR_DIR)/grt.log; exit $${PIPESTATUS[0]}

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_1_grt.odb $(STAMPS)/route.sha
	ROUTE_STEPS=detail $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(PNR_DIR)/drt.log; exit $${PIPESTATUS[0]}

# Extraction runs in a session of its own, since it drops the router's patch wires in memory.
$(PNR_DIR)/5_route.spef: $(PNR_DIR)/5_route.odb $(STAMPS)/eco.sha
	INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(PNR_DIR)/extract.log; exit $${PIPESTATUS[0]}

# An ECO stage that exits with status 3 noted pins without access point, and is run again.
define eco_attempts
rm -f $(1)/reports/$(2)_no_access.txt; : > $(1)/$(3); \
for attempt in 1 2 3 4; do $(4) 2>&1 | tee -a $(1)/$(3); status=$${PIPESTATUS[0]}; \
  [ $$status -eq 3 ] || break; done; exit $$status
endef

$(PNR_DIR)/5_route_eco.odb: $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.spef $(STAMPS)/eco.sha
	$(call eco_attempts,$(PNR_DIR),eco,eco.log,INPUT_SPEF=$(PNR_DIR)/5_route.spef $(OPENROAD) flow/scripts/eco_repair.tcl)

$(PNR_DIR)/5_route_eco.spef: $(PNR_DIR)/5_route_eco.odb $(STAMPS)/recover.sha
	INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(PNR_DIR)/extract_eco.log; exit $${PIPESTATUS[0]}

# Cells with slack to spare take a slower threshold flavour of the same footprint, so no wire changes.
$(PNR_DIR)/5_route_recover.odb: $(PNR_DIR)/5_route_eco.odb $(PNR_DIR)/5_route_eco.spef $(STAMPS)/recover.sha
	INPUT_SPEF=$(PNR_DIR)/5_route_eco.spef $(OPENROAD) flow/scripts/recover.tcl 2>&1 | tee $(PNR_DIR)/recover.log; exit $${PIPESTATUS[0]}

FINISH_INPUT ?= $(PNR_DIR)/5_route_recover.odb

$(FINAL_DIR)/bottrop_clu.odb: $(FINISH_INPUT) $(STAMPS)/finish.sha
	INPUT_DB=$(FINISH_INPUT) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(PNR_DIR)/finish.log; exit $${PIPESTATUS[0]}

# hand-off views
# Each corner's timing model is written in a session of its own, so the fast model keeps fast delays.
views: $(FINAL_DIR)/bottrop_clu.odb
	CORNER=slow $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(PNR_DIR)/views_slow.log; exit $${PIPESTATUS[0]}
	CORNER=fast $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(PNR_DIR)/views_fast.log; exit $${PIPESTATUS[0]}
	cp $(FINAL_DIR)/bottrop_clu.gds $(BUILD)/views/bottrop_clu.gds

# late kit update, taken by ECO on the frozen layout
KIT_DIR := $(BUILD)/kit_update
ECO_DIR := $(BUILD)/eco
ECO_FINAL := $(ECO_DIR)/final
KIT_ENV = SLOW_LIB_FILES="$$(cat $(KIT_DIR)/lib/slow.txt)" FAST_LIB_FILES="$$(cat $(KIT_DIR)/lib/fast.txt)" \
  RC_TCL=$(KIT_DIR)/setRC.tcl RCX_RULES=$(KIT_DIR)/rcx_patterns.rules BANNED_CELLS=$(KIT_DIR)/banned_cells.txt \
  PNR_DIR=$(ECO_DIR)/pnr

$(eval $(call content_stamp,kit,eco/kit_update.py scripts/check_targets.py))
$(eval $(call content_stamp,eco_kit,eco/kit_update.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl $(BACK_COMMON)))
$(eval $(call content_stamp,kit_close,eco/kit_close.tcl flow/scripts/eco_common.tcl flow/scripts/extract.tcl $(BACK_COMMON)))

kit-update: $(KIT_DIR)/banned_cells.txt
eco-kit: $(ECO_DIR)/pnr/kit_update.odb
eco-close: $(ECO_DIR)/pnr/kit_close.odb
eco-finish: $(ECO_FINAL)/bottrop_clu.odb

$(KIT_DIR)/banned_cells.txt: $(STAMPS)/kit.sha
	$(PYTHON) eco/kit_update.py --out $(KIT_DIR)

$(ECO_DIR)/pnr/frozen.spef: $(FINAL_DIR)/bottrop_clu.odb $(KIT_DIR)/banned_cells.txt $(STAMPS)/eco_kit.sha
	@mkdir -p $(ECO_DIR)/pnr
	$(KIT_ENV) INPUT_DB=$(FINAL_DIR)/bottrop_clu.odb OUTPUT_SPEF=$@ $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ECO_DIR)/pnr/extract.log; exit $${PIPESTATUS[0]}

$(ECO_DIR)/pnr/kit_update.odb: $(FINAL_DIR)/bottrop_clu.odb $(ECO_DIR)/pnr/frozen.spef $(KIT_DIR)/banned_cells.txt $(STAMPS)/eco_kit.sha
	$(call eco_attempts,$(ECO_DIR)/pnr,kit,kit_update.log,$(KIT_ENV) INPUT_DB=$(FINAL_DIR)/bottrop_clu.odb INPUT_SPEF=$(ECO_DIR)/pnr/frozen.spef $(OPENROAD) eco/kit_update.tcl)

# The last setup misses are closed by threshold swaps of the same footprint, timed on the routed ECO.
$(ECO_DIR)/pnr/kit_update.spef: $(ECO_DIR)/pnr/kit_update.odb $(STAMPS)/kit_close.sha
	$(KIT_ENV) INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ECO_DIR)/pnr/extract_update.log; exit $${PIPESTATUS[0]}

$(ECO_DIR)/pnr/kit_close.odb: $(ECO_DIR)/pnr/kit_update.odb $(ECO_DIR)/pnr/kit_update.spef $(STAMPS)/kit_close.sha
	$(KIT_ENV) INPUT_DB=$(ECO_DIR)/pnr/kit_update.odb INPUT_SPEF=$(ECO_DIR)/pnr/kit_update.spef $(OPENROAD) eco/kit_close.tcl 2>&1 | tee $(ECO_DIR)/pnr/kit_close.log; exit $${PIPESTATUS[0]}

$(ECO_FINAL)/bottrop_clu.odb: $(ECO_DIR)/pnr/kit_close.odb $(STAMPS)/finish.sha
	$(KIT_ENV) INPUT_DB=$(ECO_DIR)/pnr/kit_close.odb FINAL_DIR=$(ECO_FINAL) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(ECO_DIR)/pnr/finish.log; exit $${PIPESTATUS[0]}

eco-views: $(ECO_FINAL)/bottrop_clu.odb
	$(KIT_ENV) CORNER=slow FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_DIR)/views $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO_DIR)/pnr/views_slow.log; exit $${PIPESTATUS[0]}
	$(KIT_ENV) CORNER=fast FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_DIR)/views $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO_DIR)/pnr/views_fast.log; exit $${PIPESTATUS[0]}
	cp $(ECO_FINAL)/bottrop_clu.gds $(ECO_DIR)/views/bottrop_clu.gds

# function checks
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff_mutants

# constraints and taps on the placed database
early: $(PNR_DIR)/4_place.odb
	signoff run $(CONFIG) --early $(PNR_DIR)/4_place.odb --out $(BUILD)/signoff_early

# floorplan and scan targets on the placed database
check-floorplan: $(PNR_DIR)/4_place.odb
	PNR_DB=$(PNR_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the same on the tree stage's database, whose scan chains are stitched again by clock leaf
check-scan-order: $(PNR_DIR)/4_cts.odb
	PNR_DB=$(PNR_DIR)/4_cts.odb $(OPENROAD) scripts/check_floorplan.tcl

picture:
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl

# everything, from a clean checkout to GDS and through the kit update, then the whole sign-off of both
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
signoff: signoff-frozen signoff-eco

signoff-frozen: finish views
	signoff run $(CONFIG) --out $(BUILD)/signoff/bottrop_clu $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL_DIR)/bottrop_clu.v || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DESIGN=$(FINAL_DIR)/bottrop_clu.odb || status=1; \
	$(MAKE) --no-print-directory check-scan-order || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	$(MAKE) --no-print-directory logic-power || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

signoff-eco: eco-finish eco-views
	signoff run signoff/bottrop_clu_eco.toml --out $(BUILD)/signoff/bottrop_clu_eco $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO_FINAL)/bottrop_clu.v CHECKS_DIR=$(BUILD)/checks_eco || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DESIGN=$(ECO_FINAL)/bottrop_clu.odb CHECKS_DIR=$(BUILD)/checks_eco || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DESIGN=$(ECO_FINAL)/bottrop_clu.odb TARGETS_OPTIONS=--eco \
	  TARGETS_BENCH_LOGS='$(BUILD)/signoff/bottrop_clu_eco/bench/run.test=*.log' || status=1; \
	$(MAKE) --no-print-directory hold-buffers HOLD_NETLIST=$(ECO_FINAL)/bottrop_clu.v || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_SET=$(ECO_DIR)/views CHECKS_DIR=$(BUILD)/checks_eco \
	  VIEWS_OPTIONS='--kit-liberty $(KIT_DIR)/lib' || status=1; \
	exit $$status

# what CI runs on every landing
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(PNR_DIR) $(FINAL_DIR) $(STAMPS) $(BUILD)/signoff_* $(BUILD)/checks $(BUILD)/checks_eco \
	  $(KIT_DIR) $(ECO_DIR)
