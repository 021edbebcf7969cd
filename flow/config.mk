# Flow settings of acq_core and acq_core_deep on IHP SG13G2, by stage

# The Makefile names the core (ACQ_TOP), its ring macro and the instance
# prefix of its logic (empty for acq_core, u_core. for acq_core_deep).
ACQ_TOP ?= acq_core
ACQ_RING_MACRO ?= RM_IHPSG13_1P_1024x64_c2_bm_bist
export ACQ_PREFIX ?=
export DESIGN_NAME = $(ACQ_TOP)
export DESIGN_NICKNAME = $(ACQ_TOP)
export PLATFORM = ihp-sg13g2

ACQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ACQ_BUILD ?= $(ACQ_ROOT)/build/$(ACQ_TOP)
export WORK_HOME = $(ACQ_BUILD)
export ACQ_FLOW_DIR = $(ACQ_ROOT)/flow

# The flow copies SDC_FILE into its results, so this file only sources
# constraints/flow.sdc, which finds its neighbours from its own folder.
export SDC_FILE = $(ACQ_BUILD)/$(ACQ_TOP).sdc

# Memories
SRAM_512 = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_RING = $(ACQ_RING_MACRO)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_512).lef $(PLATFORM_DIR)/lef/$(SRAM_RING).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_512).gds $(PLATFORM_DIR)/gds/$(SRAM_RING).gds
# The platform's copies of the SRAM Liberty give the read data's capacitance
# limit in farads where the unit is pF, so repair buffers every read pin. The
# kit's own files are the same with the limit right (0.064 pF).
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM_512)_slow_1p08V_125C.lib \
                              $(SRAM_LIB_DIR)/$(SRAM_RING)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM_512)_fast_1p32V_m55C.lib \
                              $(SRAM_LIB_DIR)/$(SRAM_RING)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM_512)_typ_1p20V_25C.lib \
                             $(SRAM_LIB_DIR)/$(SRAM_RING)_typ_1p20V_25C.lib
export CORNERS = slow fast
export ACQ_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Floorplan
# floorplan.py writes the outline, the macro placement and the pin sides
# from the synthesized area.
-include $(ACQ_BUILD)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(ACQ_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(ACQ_BUILD)/floorplan/pins.tcl
# Pins kept from an earlier release, placed just before the pin placer
export PRE_IO_PLACEMENT_TCL = $(ACQ_BUILD)/floorplan/kept_pins.tcl
export MAKE_TRACKS = $(ACQ_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(ACQ_FLOW_DIR)/route_layers.tcl
# Share of Metal2 that global routing keeps back for the detailed router. The
# fast grade's global routes, 80 to 81% full in their tightest gcells against 77
# to 79% on the 103 MHz cores, left one to three gcell edges over that capacity
# with free tracks in each, at densities of 0.62 and 0.61 alike.
export ACQ_METAL2_ADJUSTMENT = 0.65
ifeq ($(ACQ_TOP),acq_core_fast)
export ACQ_METAL2_ADJUSTMENT = 0.6
endif
export POST_FLOORPLAN_TCL = $(ACQ_FLOW_DIR)/scan_insert.tcl
export TAPCELL_TCL = $(ACQ_FLOW_DIR)/rows.tcl
export PDN_TCL = $(ACQ_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# Timing-driven global placement starts by removing every buffer, which would
# strip the scan_en tree that the stitching builds, so setup is repaired after
# detailed placement instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
# At 7.76 ns synthesis drives the resets through inverters, so the fast
# grade's reset trees take them in. The 103 MHz cores keep their trees as
# release 3.1 built them: the deep core's reset has an inverter too, and taking
# it moved that layout.
export ACQ_TREE_INVERTERS = 0
ifeq ($(ACQ_TOP),acq_core_fast)
export ACQ_TREE_INVERTERS = 1
endif
# The fast grade's repairs keep 0.3 ns of setup in hand and size no cell down.
# On its first pass the repair behind the clock tree sized 1,491 cells down on
# paths that it saw with slack, on wires kinder than the extracted ones, and
# those paths lost 0.4 to 2.1 ns by the final layout (runs/fast_loss_4_0.rst).
# The 103 MHz cores keep the repairs of release 3.1.
export ACQ_SETUP_MARGIN = 0
ifeq ($(ACQ_TOP),acq_core_fast)
export ACQ_SETUP_MARGIN = 0.3
endif
# The first global placement is followed by the spare groups (at the centres
# that floorplan.py writes) and the scan chains; the clock entry buffers go
# under their pins once the pins are placed.
export ACQ_SPARES_TCL = $(ACQ_BUILD)/floorplan/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ACQ_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(ACQ_FLOW_DIR)/clock_entry.tcl
export POST_GLOBAL_PLACE_TCL = $(ACQ_FLOW_DIR)/drop_guides.tcl
export POST_DETAIL_PLACE_TCL = $(ACQ_FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing
# These live in their own file, so that a change there restarts the build at
# the clock tree and not at the floorplan.
include $(ACQ_FLOW_DIR)/route.mk
