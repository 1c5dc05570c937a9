BUILD = build/kariba_bf
ORFS_RESULTS = $(BUILD)/results/ihp-sg13g2/kariba_bf/base
NUM_CORES = 8
# Detailed routing is most of the run time, so that stage runs on more threads, pinned like the rest.
ROUTE_CORES = 14
# The sign-off run's checks run side by side; the project's checks take one thread each beside it.
SIGNOFF_CORES = 12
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

# Both releases are built and signed off: release 1.0 from the frozen sources and flow, and release 1.1
# as the ECO on its final database. RECORD=1 renews the committed record (runs/signoff.csv) on purpose.
RECORD ?= 0
# The script builds release 1.0 (make final) with release 1.1's synthesis beside it, then the ECO.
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

# RELEASE 1.1
# An ECO on release 1.0's final database, with the RTL and bench patches of eco/rev1p1 applied to a
# copy. The copy is synthesised for the equivalence check only.
REV_SOURCE = build/rev1p1
REV_BUILD = build/kariba_bf_rev1p1
REV_RESULTS = $(REV_BUILD)/results/ihp-sg13g2/kariba_bf/base
REV_VALUE = 0x0101
REV_RTL = $(patsubst rtl/%,$(CURDIR)/$(REV_SOURCE)/rtl/%,rtl/kariba_pkg.sv \
  $(filter-out rtl/kariba_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
REV_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(REV_BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: rev1p1-source rev1p1-synth rev1p1-eco rev1p1
rev1p1-source:
	bash eco/rev1p1/source.sh $(REV_SOURCE)

rev1p1-synth: rev1p1-source
	$(REV_ORFS) synth RTL_FILES="$(REV_RTL)"

# The ECO reads the release's final database and writes its own, then the final report, seal ring, GDS
# and fill follow as in release 1.0.
rev1p1-eco: $(ORFS_RESULTS)/6_final.odb
	mkdir -p $(REV_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(REV_RESULTS)/6_0_release.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(REV_RESULTS)/6_0_release.sdc
	$(REV_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p1/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_REVISION=$(REV_VALUE)
	cp $(REV_RESULTS)/6_0_release.sdc $(REV_RESULTS)/6_1_fill.sdc
	cp $(REV_RESULTS)/6_0_release.sdc $(REV_RESULTS)/5_route.sdc
	$(REV_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p1/timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing_release \
	  ECO_TIMING_DB=6_0_release.odb ECO_TIMING_TAG=release
	$(REV_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p1/timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing \
	  ECO_TIMING_DB=6_1_fill.odb ECO_TIMING_TAG=eco
	$(REV_ORFS) do-6_final.sdc do-6_report
	WORK_HOME=$(CURDIR)/$(REV_BUILD) NUM_CORES=$(NUM_CORES) bash flow/scripts/finish_gds.sh

rev1p1: rev1p1-synth rev1p1-eco

# HAND-OFF VIEWS
# Views of the final databases and of sign-off's outputs, each read back: make views [VIEWS_DIR=... REV_VIEWS_DIR=...]
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_RESULTS ?= $(ORFS_RESULTS)
VIEWS_REPORTS ?= $(BUILD)/reports/ihp-sg13g2/kariba_bf/base
VIEWS_SIGNOFF ?= build/signoff/kariba_bf
VIEWS_SIGNOFF_BIST ?= build/signoff/kariba_bf_bist
VIEWS_REVISION ?= HEAD

REV_VIEWS_DIR ?= build/views_rev1p1
REV_VIEWS_WORK ?= build/views_rev1p1_work

# make views writes both releases' views: release 1.0's from its final database and sign-off runs, and
# release 1.1's from the ECO's database and its sign-off runs (its scan chains are release 1.0's).
.PHONY: views views-rev1p0 views-rev1p1
views: views-rev1p0 views-rev1p1

views-rev1p0:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_REPORTS=$(VIEWS_REPORTS) \
	  VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_SIGNOFF_BIST=$(VIEWS_SIGNOFF_BIST) VIEWS_REVISION=$(VIEWS_REVISION) \
	  bash scripts/views/write_views.sh

views-rev1p1:
	VIEWS_DIR=$(REV_VIEWS_DIR) VIEWS_WORK=$(REV_VIEWS_WORK) VIEWS_RESULTS=$(REV_RESULTS) VIEWS_REPORTS=$(VIEWS_REPORTS) \
	  VIEWS_SIGNOFF=build/signoff/kariba_bf_rev1p1 VIEWS_SIGNOFF_BIST=build/signoff/kariba_bf_rev1p1_bist \
	  VIEWS_REVISION=$(VIEWS_REVISION) bash scripts/views/write_views.sh
