# Build of acq_core from RTL to placed layout

FLOW ?= build/flow
NUM_CORES ?= 8
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
STD_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_LIBS = $(STD_SLOW_LIB) $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

.DELETE_ON_ERROR:

.PHONY: all ci synth floorplan place eq check-floorplan test-checks figures clean FORCE
all: place check-floorplan

include tools/flow.mk

# Stage inputs
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/flow.mk $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(FLOW)/synth/acq_core.v flow/config.mk flow/floorplan.py flow/tracks.tcl \
  flow/route_layers.tcl flow/scan_insert.tcl flow/rows.tcl flow/pdn.tcl tools/flow.mk
PLACE_INPUTS = $(ORFS_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl flow/export.tcl \
  flow/report_placed.tcl
EQ_INPUTS = $(RTL_FILES) $(FLOW)/placed/acq_core.v scripts/drop_scan_outputs.py tools/flow.mk

# Content stamps
# A stage runs again only when the content of its inputs changes, so each
# stage keeps a hash of its inputs that is rewritten only when it differs.
define content_stamp
	@mkdir -p $(dir $1)
	@{ echo "$(NUM_CORES) $(RTL_FILES)"; sha256sum $2; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "$(notdir $1): inputs changed"; fi
endef

$(FLOW)/stamps/synth: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))
$(FLOW)/stamps/floorplan: FORCE | $(FLOW)/synth/acq_core.v
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS))
$(FLOW)/stamps/place: FORCE | $(ORFS_RESULTS)/2_floorplan.odb
	$(call content_stamp,$@,$(PLACE_INPUTS))
$(FLOW)/stamps/eq: FORCE | $(ORFS_RESULTS)/3_place.odb
	$(call content_stamp,$@,$(EQ_INPUTS))

synth: $(FLOW)/synth/acq_core.v
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(ORFS_RESULTS)/3_place.odb
eq: $(FLOW)/eq/passed

# Floorplan and scan targets, held against the placed DEF
check-floorplan: $(ORFS_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/placed/acq_core.def \
	  --floorplan $(FLOW)/floorplan/floorplan.json --config flow/config.mk --lef $(FLOORPLAN_LEFS)

# The check must reject a hand-made bad placement.
test-checks:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan --lef $(FLOORPLAN_LEFS)

# Picture of the placed layout for the documents, cut to 64 colours to stay small
figures: $(ORFS_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOW)/placed/acq_core.def \
	  PNG=$(FLOW)/placed/placement.png WIDTH=900 openroad -exit scripts/layout_picture.tcl
	convert $(FLOW)/placed/placement.png -colors 64 -strip PNG8:doc/figures/placement.png

# Checks of every landing: the flow through placement with its own checks,
# equivalence, and sign-off's checks of the sources and the bench
ci: test-checks place check-floorplan eq
	signoff run signoff/acq_core.toml --only lock,design,bench

clean:
	rm -rf $(FLOW)
