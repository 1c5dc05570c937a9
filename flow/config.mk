export KARIBA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export KARIBA_FLOW = $(KARIBA_ROOT)/flow/scripts
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export DESIGN_NAME = kariba_bf
export DESIGN_NICKNAME = kariba_bf
export PLATFORM = ihp-sg13g2

RTL_PACKAGES = $(KARIBA_ROOT)/rtl/kariba_pkg.sv \
               $(filter-out $(KARIBA_ROOT)/rtl/kariba_pkg.sv,$(sort $(wildcard $(KARIBA_ROOT)/rtl/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard $(KARIBA_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(KARIBA_ROOT)/flow/constraints/flow.sdc

# MACROS
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/gds/$(m).gds)
# The flow times the macros with run-time copies of their slow and fast views whose input slew limits
# are 0.6 of the kit's: on run E the global-route estimate of the long write-data nets into the
# macros read 0.41 to 0.47 ns where sign-off's extraction read 0.60 to 0.75 ns against 0.595 ns
# (runs/macro_slew.rst), and with 0.7 run L's routing still left one pin at 0.622 ns, 1.87 times the
# flow's target (runs/run_l.rst). Sign-off reads the kit's views. The copies are rewritten only when
# their content changes.
SRAM_KIT_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_KIT_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_INPUT_SLEW_SCALE = 0.6
FLOW_LIB_DIR = $(abspath $(or $(WORK_HOME),$(KARIBA_ROOT)/build/kariba_bf))/flow_lib
FLOW_LIB_STATUS := $(shell python3 $(KARIBA_ROOT)/scripts/flow_sram_lib.py $(SRAM_INPUT_SLEW_SCALE) \
  $(FLOW_LIB_DIR) $(SRAM_KIT_SLOW_LIBS) $(SRAM_KIT_FAST_LIBS) >&2 && echo ok)
ifneq ($(FLOW_LIB_STATUS),ok)
$(error The flow's SRAM Liberty copies could not be written (scripts/flow_sram_lib.py))
endif
export ADDITIONAL_SLOW_LIBS = $(foreach f,$(SRAM_KIT_SLOW_LIBS),$(FLOW_LIB_DIR)/$(notdir $(f)))
export ADDITIONAL_FAST_LIBS = $(foreach f,$(SRAM_KIT_FAST_LIBS),$(FLOW_LIB_DIR)/$(notdir $(f)))
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
# The platform appends the pad Liberty to each list once FOOTPRINT_TCL is set.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
# Wire parasitics fitted to sign-off's extraction, per corner (flow/scripts/set_rc.tcl).
export LAYER_PARASITICS_FILE = $(KARIBA_FLOW)/set_rc.tcl

# REPORTS
# The flow's own stage reports replace the stock metrics, which time every path again at each stage.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SPINE_MODULES = carrier_pipeline carrier_sequencer
export SYNTH_CANONICALIZE_TCL = $(KARIBA_FLOW)/setup.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
export DONT_BUFFER_PORTS = 1

# FLOORPLAN
# The outline is locked: the frozen RTL's cells and macros at 52% gave a 2,339.8 um core and a 3,045 um
# square die (the specification's goal on die area), and the floorplan holds it for every netlist.
export CORE_TARGET_UTILIZATION = 52
export DIE_SIDE = 3045
export PLACED_UTILIZATION_LIMIT = 65
export SPINE_MIN_WIDTH = 380
# The synthesised datapath took 72.4% of the spine in run C, which routed without overflow, and the
# corrected receive and combining control of release 2.0 takes it to 75.4%, so the specification's spine
# limit is 76% (runs/unit_sizes.rst, runs/run_o.rst).
export SPINE_MAX_UTILIZATION = 76
export EDGE_STRIP_WIDTH = 40
export MACRO_HALO = 10
export MACRO_CHANNEL = 60
# Rows under each stacked macro's pins for its tie cells, read gates, capture flops and clock gates:
# 64 capture flops of 16.8 um take about a third of four rows under a 512x64 macro.
export PIN_STRIP_ROWS = 4
export CORE_TO_PAD_GAP = 32.5
export MONITOR_SIZE = 200
export PRE_FLOORPLAN_TCL = $(KARIBA_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(KARIBA_FLOW)/pad.tcl
export MAKE_TRACKS = $(KARIBA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(KARIBA_FLOW)/layers.tcl
export MACRO_PLACEMENT_TCL = $(KARIBA_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(KARIBA_FLOW)/blockages.tcl
export TAPCELL_TCL = $(KARIBA_FLOW)/rows.tcl
export PDN_TCL = $(KARIBA_FLOW)/pdn.tcl

# PLACEMENT
# At 0.60 the cells packed into the north half and the spine and global routing overflowed there.
# The free area between the macros takes about 38% of cells, so 0.45 spreads them over most of it.
export PLACE_DENSITY = 0.45
# Repeaters take the soft-blocked rows of the macro channels, so legalisation needs no more than the
# stock reach (500 sites across, 100 rows up or down).
export MAX_DISPLACEMENT = 240 378
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(MAX_DISPLACEMENT)}
# The worst placed paths were the lanes' operand crossbar, whose AND-OR gates sat hundreds of microns
# apart and drove 0.1 pF with single-strength outputs (third placement). Timing-driven placement
# weights the critical nets so their cells come closer.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(KARIBA_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(KARIBA_FLOW)/pin_strips.tcl
export POST_DETAIL_PLACE_TCL = $(KARIBA_FLOW)/place_timing.tcl
export PLACE_REPAIR_TNS = 100
export SCAN_CHAINS = 4

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock tree too, and the root needs a buffer distance.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# The flow clears DETAIL_PLACEMENT_ARGS outside placement, so the tree's hooks read MAX_DISPLACEMENT.
export PRE_CTS_TCL = $(KARIBA_FLOW)/cts_setup.tcl
export KARIBA_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(KARIBA_FLOW)/cts_timing.tcl
# Run E's tree left 67 register and gate clock pins over 150 um from their driver, against 50 um for
# 99% of them; each such group gets a buffer beside it (flow/scripts/clock_reach.tcl).
export CLOCK_SINK_REACH = 150
# Run D's repair at 0.05 ns left the scan path into u_inverse_unit.working[189] at +0.001 ns in
# sign-off's fast corner, so repair keeps 0.1 ns in hand.
export HOLD_SLACK_MARGIN = 0.1
# Run B's routed nets ended 704 pins over slew at the slow corner after repair on placement estimates,
# so repair keeps a fifth of the limits in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(KARIBA_FLOW)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(KARIBA_FLOW)/grt_report.tcl
# Global routing shows the detours that placement's estimate cannot: on run C a 193 um net in the
# spine was routed 835 um long around vertical congestion (runs/rc_fit.rst). Setup and hold are
# therefore repaired again on the global routes.
export SKIP_INCREMENTAL_REPAIR = 0
# The router stops after 30 passes. The stock antenna loop after detailed routing stops the stage when
# a diode cannot be legalised (DPL-0036 on the fourth placement, after 90 minutes of routing), so the
# route stage's own hook repairs antennas instead and keeps the routed database if a round fails.
export DETAILED_ROUTE_END_ITERATION = 30
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(KARIBA_FLOW)/drt_antennas.tcl
# The routed ECO times the routed database as sign-off extracts it and, where setup or hold misses, a
# net is over the antenna ratio or the route stage left a marker on a net, repairs it and routes only the
# nets that it changed or that the markers name (runs/eco.rst, runs/run_ad.rst). ECO_REPAIR = 0 makes it report
# only. Its router stays at the same markers among fixed wires from the fifth pass on (run E and F
# trials), so it stops after ten.
export ECO_REPAIR ?= 1
# An SRAM input over ECO_MACRO_SLEW of the kit's limit on the extracted routes gets an ECO_MACRO_BUFFER
# beside it, which takes it and every load of its net as far from the driver, less ECO_MACRO_REACH_UM
# (flow/scripts/eco.tcl; run P's BIST enable net in runs/run_p.rst). The limits are the kit's, as
# scripts/flow_sram_lib.py lists them beside the flow's Liberty copies.
export SRAM_INPUT_LIMITS = $(FLOW_LIB_DIR)/sram_input_limits.tsv
export ECO_MACRO_SLEW = 0.9
export ECO_MACRO_BUFFER = sg13g2_buf_4
# A net that the route stage leaves over the antenna ratio gets an ECO_ANTENNA_BUFFER half way along it
# (flow/scripts/eco.tcl).
export ECO_ANTENNA_BUFFER = sg13g2_buf_4
# The diode beside each cell input of a net that the ECO routes again over the antenna ratio.
export ECO_DIODE = sg13g2_antennanp
export ECO_MACRO_REACH_UM = 50
export ECO_ROUTE_END_ITERATION = 10
export ECO_NEIGHBOUR_UM = 10
# Rounds in which the nets named by markers on the ECO's own nets are freed and routed again.
export ECO_CLEAN_ROUNDS = 3
# How far a clean-up round asks an ECO diode to move from a marker that stays on its net.
export ECO_DIODE_SHIFT_UM = 3

# FILL
# Decap goes in from the IR map before detailed routing, not as filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Filler placement leaves empty the sites of hard placement blockages and those that their edges cut,
# and where one row's cells end a site before those of the row that shares its VSS rail, the pSD band
# along the rail breaks the kit's rule pSD.b beside some cells (flow/scripts/tap_band.tcl). So the
# blockages but the monitor's go first, and a filler of one site goes into any such hole that is left.
export PRE_FILLCELL_TCL = $(KARIBA_FLOW)/fill_blockages.tcl
export POST_FILLCELL_TCL = $(KARIBA_FLOW)/fill_tap_band.tcl
