BUILD = build/kariba_bf
ORFS_RESULTS = $(BUILD)/results/ihp-sg13g2/kariba_bf/base
NUM_CORES = 8
# Detailed routing is most of the run time, so that stage runs on more threads, pinned like the rest.
ROUTE_CORES = 14
export TMPDIR ?= /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: ci synth floorplan place cts route eco final signoff record ci-flow early ir-map check-floorplan clean-flow

$(BUILD):
	mkdir -p $@

ci:
	bash scripts/ci_steps.sh

synth: | $(BUILD)
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

eco: route
	$(MAKE) --no-print-directory $(ORFS_RESULTS)/5_4_eco.done

$(ORFS_RESULTS)/5_4_eco.done: $(ORFS_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

final: eco
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	NUM_CORES=$(NUM_CORES) bash flow/scripts/finish_gds.sh

# The release is built and signed off (scripts/signoff_steps.sh): make final, then the sign-off run with
# the project's netlist checks beside it, and the BIST-window power run. RECORD=1 renews the committed
# record (runs/signoff.csv) on purpose.
RECORD ?= 0
SIGNOFF_CORES = 12
signoff:
	NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) RECORD=$(RECORD) bash scripts/signoff_steps.sh

record:
	$(MAKE) --no-print-directory signoff RECORD=1

ci-flow: place
	for mode in func bist shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=3_7_ci_check_$$mode CHECK_MODE=$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan

early: place
	signoff run signoff/kariba_bf.toml --early $(ORFS_RESULTS)/3_place.odb -j $(NUM_CORES)

# Static drop fed at the supply pads on a stage's database: make ir-map IR_DB=3_place.odb [IR_PDN=grid.tcl]
IR_DB ?= 3_place.odb
IR_TAG ?= ir_$(basename $(IR_DB))
ir-map:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_map.tcl RUN_LOG_NAME_STEM=ir_map_$(IR_TAG) \
	  IR_DB=$(IR_DB) IR_TAG=$(IR_TAG) IR_PDN=$(IR_PDN) IR_POWER_W=$(IR_POWER_W)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan

clean-flow:
	rm -rf $(BUILD)

# FORMAL
# Release of the reset synchronisers with the removal check waived in the constraints
.PHONY: formal
formal:
	sby -f -j 2 --prefix build/formal/reset_sync tests/formal/reset_sync.sby

# HAND-OFF VIEWS
# Views of the final database and of sign-off's outputs, each read back: make views [VIEWS_DIR=...]
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_RESULTS ?= $(ORFS_RESULTS)
VIEWS_REPORTS ?= $(BUILD)/reports/ihp-sg13g2/kariba_bf/base
VIEWS_SIGNOFF ?= build/signoff/kariba_bf
VIEWS_SIGNOFF_BIST ?= build/signoff/kariba_bf_bist
VIEWS_REVISION ?= HEAD

.PHONY: views
views:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_REPORTS=$(VIEWS_REPORTS) \
	  VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_SIGNOFF_BIST=$(VIEWS_SIGNOFF_BIST) VIEWS_REVISION=$(VIEWS_REVISION) \
	  bash scripts/views/write_views.sh
