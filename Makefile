BUILD = build/kariba_bf
ORFS_RESULTS = $(BUILD)/results/ihp-sg13g2/kariba_bf/base
NUM_CORES = 8
# Detailed routing is most of the run time, so that stage runs on more threads, pinned like the rest.
ROUTE_CORES = 14
export TMPDIR ?= /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: ci synth floorplan place cts route eco final signoff signoff-rev1p2 record ci-flow early ir-map check-floorplan clean-flow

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

# All three releases are built and signed off: release 1.0 from the frozen sources and flow, release 1.1
# as the ECO on its final database, and release 1.2 as the metal-only ECO on release 1.1's. RECORD=1
# renews the committed record (runs/signoff.csv) on purpose.
RECORD ?= 0
# The script builds release 1.0 (make final) with the patched RTL's syntheses beside it, then the ECOs
# beside release 1.0's sign-off, and runs one sign-off at a time (scripts/signoff_steps.sh).
ECO_CORES = 4
SIGNOFF_CORES = 10
signoff:
	NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) ECO_CORES=$(ECO_CORES) RECORD=$(RECORD) bash scripts/signoff_steps.sh

record:
	$(MAKE) --no-print-directory signoff RECORD=1

# Release 1.2 alone, on the release 1.1 database in build/kariba_bf_rev1p1 (and its release 1.0 build in
# build/kariba_bf): its build, sign-off, BIST window and netlist checks.
signoff-rev1p2:
	ONLY=rev1p2 NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) ECO_CORES=$(ECO_CORES) RECORD=$(RECORD) \
	  bash scripts/signoff_steps.sh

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

REV2_VIEWS_DIR ?= build/views_rev1p2
REV2_VIEWS_WORK ?= build/views_rev1p2_work

# make views writes the three releases' views: release 1.0's from its final database and sign-off runs,
# and each ECO's from its own database and sign-off runs (their scan chains are release 1.0's).
.PHONY: views views-rev1p0 views-rev1p1 views-rev1p2
views: views-rev1p0 views-rev1p1 views-rev1p2

views-rev1p0:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_REPORTS=$(VIEWS_REPORTS) \
	  VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_SIGNOFF_BIST=$(VIEWS_SIGNOFF_BIST) VIEWS_REVISION=$(VIEWS_REVISION) \
	  bash scripts/views/write_views.sh

views-rev1p1:
	VIEWS_DIR=$(REV_VIEWS_DIR) VIEWS_WORK=$(REV_VIEWS_WORK) VIEWS_RESULTS=$(REV_RESULTS) VIEWS_REPORTS=$(VIEWS_REPORTS) \
	  VIEWS_SIGNOFF=build/signoff/kariba_bf_rev1p1 VIEWS_SIGNOFF_BIST=build/signoff/kariba_bf_rev1p1_bist \
	  VIEWS_REVISION=$(VIEWS_REVISION) bash scripts/views/write_views.sh

views-rev1p2:
	VIEWS_DIR=$(REV2_VIEWS_DIR) VIEWS_WORK=$(REV2_VIEWS_WORK) VIEWS_RESULTS=$(REV2_RESULTS) VIEWS_REPORTS=$(VIEWS_REPORTS) \
	  VIEWS_SIGNOFF=build/signoff/kariba_bf_rev1p2 VIEWS_SIGNOFF_BIST=build/signoff/kariba_bf_rev1p2_bist \
	  VIEWS_REVISION=$(VIEWS_REVISION) bash scripts/views/write_views.sh

# RELEASE 1.2
# A metal-only ECO on release 1.1's final database: REVISION reads 0x0102. The patches of eco/rev1p2
# go onto a copy of release 1.1's sources, which is synthesised for the equivalence check only.
REV2_SOURCE = build/rev1p2
REV2_BUILD = build/kariba_bf_rev1p2
REV2_RESULTS = $(REV2_BUILD)/results/ihp-sg13g2/kariba_bf/base
REV2_START_VALUE = $(REV_VALUE)
REV2_VALUE = 0x0102
REV2_RTL = $(subst /$(REV_SOURCE)/,/$(REV2_SOURCE)/,$(REV_RTL))
REV2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(REV2_BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: rev1p2-source rev1p2-synth rev1p2-eco rev1p2
rev1p2-source:
	bash eco/rev1p2/source.sh $(REV2_SOURCE)

rev1p2-synth: rev1p2-source
	$(REV2_ORFS) synth RTL_FILES="$(REV2_RTL)"

# Three sessions: the netlist change on release 1.1's final database (eco.tcl), the changed nets routed
# in a scratch session from its DEF with every other net held (route.tcl), and their wiring put into the
# patched database (splice.tcl). Then the timing before and after, the final report and the GDS.
rev1p2-eco: $(REV_RESULTS)/6_final.odb
	mkdir -p $(REV2_RESULTS)
	cp $(REV_RESULTS)/6_final.odb $(REV2_RESULTS)/6_0_release.odb
	cp $(REV_RESULTS)/6_final.sdc $(REV2_RESULTS)/6_0_release.sdc
	$(REV2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p2/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_REVISION=$(REV2_START_VALUE) ECO_REVISION=$(REV2_VALUE)
	$(REV2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p2/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	$(REV2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p2/splice.tcl RUN_LOG_NAME_STEM=6_0_eco_splice
	cp $(REV2_RESULTS)/6_0_release.sdc $(REV2_RESULTS)/6_1_fill.sdc
	cp $(REV2_RESULTS)/6_0_release.sdc $(REV2_RESULTS)/5_route.sdc
	$(REV2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p1/timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing_release \
	  ECO_TIMING_DB=6_0_release.odb ECO_TIMING_TAG=release
	$(REV2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/rev1p1/timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing \
	  ECO_TIMING_DB=6_1_fill.odb ECO_TIMING_TAG=eco
	$(REV2_ORFS) do-6_final.sdc do-6_report
	WORK_HOME=$(CURDIR)/$(REV2_BUILD) NUM_CORES=$(NUM_CORES) bash flow/scripts/finish_gds.sh

rev1p2: rev1p2-synth rev1p2-eco
