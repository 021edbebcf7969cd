# Build of acq_core, acq_core_deep and acq_core_fast from RTL to GDS, their sign-off and hand-off views

# Cores
# One build serves every core. Stage targets act on CORE (the standard core by
# default); signoff and ci act on all three unless CORE is given.
CORES = acq_core acq_core_deep acq_core_fast
CORE ?= acq_core
ifeq ($(CORE),acq_core)
RING_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
DESIGN_JSON = design.json
PREFIX =
else ifeq ($(CORE),acq_core_deep)
RING_MACRO = RM_IHPSG13_1P_2048x64_c2_bm_bist
DESIGN_JSON = design_deep.json
PREFIX = u_core.
FIGURE_SUFFIX = _deep
else ifeq ($(CORE),acq_core_fast)
RING_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
DESIGN_JSON = design_fast.json
PREFIX = u_core.
FIGURE_SUFFIX = _fast
else
$(error CORE must be one of $(CORES))
endif
ifeq ($(origin CORE),command line)
SELECTED_CORES = $(CORE)
else
SELECTED_CORES = $(CORES)
endif

FLOW = build/$(CORE)
# The layouts repeat exactly only at one thread count, so the count is fixed
# here and not taken from the command line or the environment.
override NUM_CORES := 8
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(RTL_FILES),)
$(error $(DESIGN_JSON) lists no RTL files)
endif
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist $(RING_MACRO)
STD_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export PDK_ROOT ?= /opt/pdk
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS = $(STD_SLOW_LIB) $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOORPLAN_LEFS)

.DELETE_ON_ERROR:

.PHONY: all ci synth floorplan place cts grt route eco final eq check-floorplan test-checks figures clean FORCE \
  signoff own-checks clock-report clock-branches scan-shift topmetal2 utilization idle-power handoff model-checks early \
  antenna-strict spares test-spares
all: place check-floorplan

LAYOUT = $(FLOW)
FINAL = $(ORFS_RESULTS)/6_final
BENCH_JSON = $(DESIGN_JSON)
SYNTH_NETLIST = $(FLOW)/synth/$(CORE).v
SIGNOFF_CONFIG = signoff/$(CORE).toml

include tools/flow.mk

# Stage inputs
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/flow.mk $(wildcard constraints/*.sdc)
# Pins kept from an earlier release, where the core has them; the fast grade
# takes the standard core's pin order on a die of its own
KEPT_PINS = $(wildcard flow/pins/$(CORE).tcl)
PIN_ORDER = $(if $(filter acq_core_fast,$(CORE)),flow/pins/acq_core.tcl)
FLOORPLAN_INPUTS = $(FLOW)/synth/$(CORE).v flow/config.mk flow/floorplan.py flow/tracks.tcl $(KEPT_PINS) $(PIN_ORDER) \
  flow/route_layers.tcl flow/scan_insert.tcl flow/rows.tcl flow/pdn.tcl tools/flow.mk
PLACE_INPUTS = $(ORFS_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/drop_guides.tcl flow/trees.tcl flow/tree_build.tcl flow/place_gates.tcl flow/place_repair.tcl flow/export.tcl \
  flow/report_placed.tcl flow/spares.tcl flow/clock_entry.tcl flow/check_spares.tcl
CTS_INPUTS = $(ORFS_RESULTS)/3_place.odb flow/route.mk flow/pre_cts.tcl flow/cts_repair.tcl flow/report_stage.tcl flow/check_spares.tcl
GRT_INPUTS = $(ORFS_RESULTS)/4_cts.odb flow/route.mk flow/antenna_diodes.tcl flow/grt_finish.tcl flow/free_branch.tcl flow/report_stage.tcl \
  flow/check_spares.tcl
ROUTE_INPUTS = $(ORFS_RESULTS)/5_1_grt.odb flow/route.mk flow/antenna_margin.tcl flow/report_stage.tcl flow/check_spares.tcl
ECO_INPUTS = $(FLOW)/route/routed.odb flow/eco_hold.tcl flow/antenna_margin.tcl flow/clock_trim.tcl flow/clock_walk.tcl flow/check_trim.tcl \
  tools/eco_passes.sh flow/export.tcl flow/extract.tcl flow/report_stage.tcl flow/check_removal.tcl \
  flow/check_spares.tcl \
  $(wildcard constraints/*.sdc)
ECO_DIR = $(abspath $(FLOW))/eco
# The routed stage runs at most ECO_PASSES passes, the last of which only
# measures the clock tree, and stops the flow where the written layout's
# register spread differs from the trim's last measure by more than TRIM_LIMIT
# (ns) at any corner.
ECO_PASSES = 3
TRIM_LIMIT = 0.003
FINAL_INPUTS = $(ORFS_RESULTS)/5_route.odb flow/route.mk flow/check_spares.tcl
EQ_INPUTS = $(RTL_FILES) $(FLOW)/placed/$(CORE).v scripts/drop_scan_outputs.py tools/flow.mk

# Content stamps
# A stage runs again only when the content of its inputs changes, so each
# stage keeps a hash of its inputs that is rewritten only when it differs.
define content_stamp
	@mkdir -p $(dir $1)
	@{ echo "$(NUM_CORES) $(RTL_FILES)"; sha256sum $2; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "$(notdir $1): inputs changed"; fi
endef

# A stage that runs again removes the results of the stages after it, so it
# drops their stamps too, or make would count the removed files as current.
after_floorplan = place cts grt route eco final
after_place = cts grt route eco final
after_cts = grt route eco final
after_grt = route eco final
after_route = eco final
after_eco = final
drop_stamps = rm -f $(addprefix $(FLOW)/stamps/,$(after_$1))

$(FLOW)/stamps/synth: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))
$(FLOW)/stamps/floorplan: FORCE | $(FLOW)/synth/$(CORE).v
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS))
$(FLOW)/stamps/place: FORCE | $(ORFS_RESULTS)/2_floorplan.odb
	$(call content_stamp,$@,$(PLACE_INPUTS))
$(FLOW)/stamps/cts: FORCE | $(ORFS_RESULTS)/3_place.odb
	$(call content_stamp,$@,$(CTS_INPUTS))
$(FLOW)/stamps/grt: FORCE | $(ORFS_RESULTS)/4_cts.odb
	$(call content_stamp,$@,$(GRT_INPUTS))
$(FLOW)/stamps/route: FORCE | $(ORFS_RESULTS)/5_1_grt.odb
	$(call content_stamp,$@,$(ROUTE_INPUTS))
$(FLOW)/stamps/eco: FORCE | $(FLOW)/route/routed.odb
	$(call content_stamp,$@,$(ECO_INPUTS))
$(FLOW)/stamps/final: FORCE | $(ORFS_RESULTS)/5_route.odb
	$(call content_stamp,$@,$(FINAL_INPUTS))
$(FLOW)/stamps/eq: FORCE | $(ORFS_RESULTS)/3_place.odb
	$(call content_stamp,$@,$(EQ_INPUTS))

synth: $(FLOW)/synth/$(CORE).v
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(ORFS_RESULTS)/3_place.odb
cts: $(ORFS_RESULTS)/4_cts.odb
grt: $(ORFS_RESULTS)/5_1_grt.odb
route: $(FLOW)/route/routed.odb
eco: $(ORFS_RESULTS)/5_route.odb
final: $(ORFS_RESULTS)/6_final.gds
eq: $(FLOW)/eq/passed

# Floorplan and scan targets, held against the placed DEF
check-floorplan: $(ORFS_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --top $(CORE) --prefix "$(PREFIX)" --def $(FLOW)/placed/$(CORE).def \
	  --floorplan $(FLOW)/floorplan/floorplan.json --config flow/config.mk --lef $(FLOORPLAN_LEFS)

# The checks must reject hand-made bad layouts.
test-checks:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach m,512x64 1024x64 2048x64,$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)
	$(PYTHON) scripts/check_topmetal2.py --self-test
	$(PYTHON) scripts/check_antenna.py --self-test tests/cases/antenna --max-ratio $(ANTENNA_MAX_RATIO)

# Spare cells by group, kind and position, from the final layout, with the
# nearest clock and scan_en leaves that can take one more load
SPARES = $(LAYOUT)/spares
spares: $(FINAL).gds
	mkdir -p $(SPARES)
	cd $(SPARES) && ODB=$(abspath $(FINAL).odb) OUT=inventory.txt \
	  $(TIMER) $(abspath scripts/spare_inventory.tcl) \
	  > inventory.log 2>&1 || { tail -20 inventory.log; exit 1; }
	grep -E "^spare_inventory" $(SPARES)/inventory.log

# The spare check must stop on a spare that is moved, resized, missing or
# unlisted, and on a register too far from every group. Each case edits a copy
# of the placed lists and must fail; the unedited lists must pass.
SPARE_CASES = moved resized missing unlisted reach
test-spares: $(ORFS_RESULTS)/3_place.odb
	rm -rf $(SPARES)/cases && mkdir -p $(SPARES)/cases
	cp $(ORFS_RESULTS)/clock_entry.tsv $(SPARES)/cases/entry.tsv
	awk -F'\t' -v OFS='\t' '!/^#/ && !done && $$2 ~ /inv_2/ {$$3 += 480; done = 1} 1' $(ORFS_RESULTS)/spares.tsv > $(SPARES)/cases/moved.tsv
	awk -F'\t' -v OFS='\t' '!/^#/ && !done && $$2 ~ /inv_2/ {$$2 = "sg13g2_inv_4"; done = 1} 1' $(ORFS_RESULTS)/spares.tsv > $(SPARES)/cases/resized.tsv
	{ cat $(ORFS_RESULTS)/spares.tsv; printf 'spare_0_0_inv_0\tsg13g2_inv_2\t0\t0\tR0\n'; } > $(SPARES)/cases/missing.tsv
	awk '/^#/ || n++ > 0' $(ORFS_RESULTS)/spares.tsv > $(SPARES)/cases/unlisted.tsv
	cp $(ORFS_RESULTS)/spares.tsv $(SPARES)/cases/reach.tsv
	cp $(ORFS_RESULTS)/spares.tsv $(SPARES)/cases/good.tsv
	cd $(SPARES)/cases && ODB=$(ORFS_RESULTS)/3_place.odb SPARE_STAGE=good SPARE_REACH=150 SPARE_LISTS="good.tsv entry.tsv" \
	  $(TIMER) $(abspath flow/check_spares.tcl) > good.log 2>&1 || { tail -5 good.log; exit 1; }
	@for case in $(SPARE_CASES); do \
	  reach=150; [ $$case = reach ] && reach=50; \
	  if (cd $(SPARES)/cases && ODB=$(ORFS_RESULTS)/3_place.odb SPARE_STAGE=$$case SPARE_REACH=$$reach SPARE_LISTS="$$case.tsv entry.tsv" \
	      $(TIMER) $(abspath flow/check_spares.tcl) > $$case.log 2>&1); then \
	    echo "test-spares: FAIL, the check passed the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "check_spares: $$case" $(SPARES)/cases/$$case.log || { echo "test-spares: FAIL, $$case stopped without the check's message"; exit 1; }; \
	done
	@echo "test-spares: PASS, the placed lists pass and all $(words $(SPARE_CASES)) bad cases fail"

# Parasitics of the final layout at each corner
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNERS = slow typ fast
LIBS_slow = $(SLOW_LIBS)
LIBS_typ = $(TYP_LIBS)
LIBS_fast = $(FAST_LIBS)
C_SCALE_slow = 1.12
C_SCALE_typ = 1
C_SCALE_fast = 0.88
$(LAYOUT)/final/$(CORE)_%.spef: $(FINAL).gds flow/extract.tcl
	mkdir -p $(dir $@)
	cd $(dir $@) && LEFS="$(LEFS)" DEF=$(abspath $(FINAL).def) RULES=$(RCX_RULES) SPEF=$(abspath $@) \
	  C_SCALE=$(C_SCALE_$*) $(EXTRACTOR) $(abspath flow/extract.tcl) > extract_$*.log 2>&1 || { tail -20 extract_$*.log; exit 1; }

# Sign-off: every check of the sign-off tool and the project's own checks, side
# by side. Both run to the end, and a failure in either fails the target. A
# whole run records its figures with SIGNOFF_FLAGS=--record. Without CORE,
# both cores are signed off, one after the other.
SIGNOFF_FLAGS ?=
.PHONY: signoff-core ci-core
signoff: $(addprefix signoff-,$(SELECTED_CORES))
signoff-%: FORCE
	$(MAKE) --no-print-directory CORE=$* signoff-core
signoff-core: $(FINAL).gds $(BENCH_JSON) $(SYNTH_NETLIST)
	$(PYTHON) scripts/power_sources.py --def $(FINAL).def --out signoff/$(CORE).sources.toml --check
	mkdir -p $(CHECKS)
	status=0; \
	$(MAKE) -k own-checks > $(CHECKS)/own-checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	grep -v "^\[" $(CHECKS)/own-checks.log; \
	exit $$status

CHECKS = $(LAYOUT)/checks
OWN_CHECKS = clock-report tree-report scan-shift topmetal2 utilization idle-power antenna-strict stall-bench assert-bench \
  xcheck check-handoff handoff-readback
own-checks: $(OWN_CHECKS)

# Insertion and skew of every clock branch and SRAM, in each mode at each corner:
# at most 150 ps of skew in a branch, and each SRAM clocked between 300 ps
# before and 50 ps after the registers that capture its read data.
clock-report: $(foreach c,$(CORNERS),$(LAYOUT)/final/$(CORE)_$(c).spef)
	mkdir -p $(CHECKS)
	@status=0; \
	$(foreach mode,func shift,$(foreach c,$(CORNERS), \
	  LIBS="$(LIBS_$(c))" LEFS="$(LEFS)" DEF=$(FINAL).def SPEF=$(LAYOUT)/final/$(CORE)_$(c).spef \
	    SDC=constraints/$(mode).sdc MODE=$(mode) CORNER=$(c) PREFIX=$(PREFIX) MAX_SKEW=0.15 OFFSET="-0.3 0.05" \
	    $(TIMER) scripts/clock_report.tcl > $(CHECKS)/clock_$(mode)_$(c).log 2>&1 || status=1; \
	  grep -E "^($(mode) |clock_report)" $(CHECKS)/clock_$(mode)_$(c).log;)) \
	exit $$status

# Clock arrival of every sink at each corner, by branch, with the share of
# cell and wire delay (runs/clock_skew_2_0.rst); one corner per session.
clock-branches: $(foreach c,$(CORNERS),$(CHECKS)/branches_$(c).tsv)
	$(PYTHON) scripts/clock_branches.py $(foreach c,$(CORNERS),$(c)=$(CHECKS)/branches_$(c).tsv) | tee $(CHECKS)/branches.txt
$(CHECKS)/branches_%.tsv: $(LAYOUT)/final/$(CORE)_%.spef scripts/clock_branches.tcl
	mkdir -p $(CHECKS)
	LIBS="$(LIBS_$*)" LEFS="$(LEFS)" DEF=$(FINAL).def SPEF=$< SDC=constraints/func.sdc PREFIX=$(PREFIX) OUT=$@ \
	  $(TIMER) scripts/clock_branches.tcl > $(CHECKS)/branches_$*.log 2>&1 || { tail -20 $(CHECKS)/branches_$*.log; exit 1; }

# Trace tables of the clk tree (runs/clock_tree_3_1.rst): every tree cell and
# clock pin at the slow and fast corners, on the routed layout before the trim
# (the routed stage's first pass input) and on the final layout, one corner a
# session; then the spreads, branch means and the latest register's path.
# A run record, not a check: it is not part of make signoff.
TRACE = $(CHECKS)/trace
.PHONY: clock-trace
clock-trace: $(FINAL).gds $(foreach c,slow fast,$(LAYOUT)/final/$(CORE)_$(c).spef)
	mkdir -p $(TRACE)
	$(foreach c,slow fast,\
	  LIBS="$(LIBS_$(c))" LEFS="$(LEFS)" DEF=$(ECO_DIR)/pass_0/$(CORE).def SPEF=$(ECO_DIR)/pass_0/routed_$(c).spef \
	    SDC=constraints/func.sdc OUT=$(TRACE)/routed_$(c) $(TIMER) scripts/clock_trace.tcl > $(TRACE)/routed_$(c).log 2>&1 \
	    || { tail -20 $(TRACE)/routed_$(c).log; exit 1; };\
	  LIBS="$(LIBS_$(c))" LEFS="$(LEFS)" DEF=$(FINAL).def SPEF=$(LAYOUT)/final/$(CORE)_$(c).spef \
	    SDC=constraints/func.sdc OUT=$(TRACE)/final_$(c) $(TIMER) scripts/clock_trace.tcl > $(TRACE)/final_$(c).log 2>&1 \
	    || { tail -20 $(TRACE)/final_$(c).log; exit 1; };)
	$(PYTHON) scripts/clock_trace.py spread $(TRACE)/routed $(TRACE)/final | tee $(TRACE)/tables.txt
	$(PYTHON) scripts/clock_trace.py path $(TRACE)/routed | tee -a $(TRACE)/tables.txt

# Setup at the slow corner by class of path, with the worst path of each class
# and a histogram of endpoint slack, on the placed layout (placement-estimated
# wires) and on the final one. A run record, not a check.
CLASSES = $(CHECKS)/classes
.PHONY: classes-placed classes-final
classes-placed: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(CLASSES)
	LIBS="$(SLOW_LIBS)" ODB=$(ORFS_RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/func.sdc PREFIX=$(PREFIX) \
	  OUT=$(CLASSES)/placed $(TIMER) scripts/path_classes.tcl > $(CLASSES)/placed.log 2>&1 || { tail -5 $(CLASSES)/placed.log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(CLASSES)/placed --histogram | tee $(CLASSES)/placed.txt
classes-final: $(LAYOUT)/final/$(CORE)_slow.spef
	mkdir -p $(CLASSES)
	LIBS="$(SLOW_LIBS)" LEFS="$(LEFS)" DEF=$(FINAL).def SPEF=$(LAYOUT)/final/$(CORE)_slow.spef SDC=constraints/func.sdc PREFIX=$(PREFIX) \
	  OUT=$(CLASSES)/final $(TIMER) scripts/path_classes.tcl > $(CLASSES)/final.log 2>&1 || { tail -5 $(CLASSES)/final.log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(CLASSES)/final --histogram | tee $(CLASSES)/final.txt

# Trees of both resets and scan_en on the final layout: levels, loads per
# buffer and the widest bottom group against their limits, then the release
# at every reset pin with recovery and removal, in each mode at the slow and
# fast corners, one session each.
.PHONY: tree-report test-trees
TREE_REPORT = PREFIX=$(PREFIX) $(TIMER) scripts/tree_report.tcl
tree-report: $(foreach c,slow fast,$(LAYOUT)/final/$(CORE)_$(c).spef)
	mkdir -p $(CHECKS)/trees
	@status=0; \
	$(foreach mode,func shift,$(foreach c,slow fast, \
	  LIBS="$(LIBS_$(c))" ODB=$(FINAL).odb SPEF=$(LAYOUT)/final/$(CORE)_$(c).spef SDC=constraints/$(mode).sdc \
	    MODE=$(mode) CORNER=$(c) $(TREE_REPORT) > $(CHECKS)/trees/$(mode)_$(c).log 2>&1 || status=1; \
	  grep -E "^tree_report: .* $(mode) $(c)," $(CHECKS)/trees/$(mode)_$(c).log || status=1;)) \
	grep -E "^tree_report" $(CHECKS)/trees/func_slow.log | grep -v " func slow,"; \
	exit $$status

# The tree report must fail on a wide group, a full group, a tree made deeper
# by foreign buffers and a tree net without dont_touch, each made in memory on
# the placed layout, and pass that layout as it is.
TREE_CASES = wide full deep untouched
test-trees: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(FLOW)/tree-cases
	LIBS="$(SLOW_LIBS)" ODB=$(ORFS_RESULTS)/3_place.odb $(TREE_REPORT) > $(FLOW)/tree-cases/good.log 2>&1 \
	  || { tail -5 $(FLOW)/tree-cases/good.log; exit 1; }
	@for case in $(TREE_CASES); do \
	  if LIBS="$(SLOW_LIBS)" ODB=$(ORFS_RESULTS)/3_place.odb CASE=$$case $(TREE_REPORT) > $(FLOW)/tree-cases/$$case.log 2>&1; then \
	    echo "test-trees: FAIL, the report passed the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "^tree_report: FAIL" $(FLOW)/tree-cases/$$case.log || { echo "test-trees: FAIL, $$case stopped without the report's message"; exit 1; }; \
	done
	@echo "test-trees: PASS, the placed trees pass and all $(words $(TREE_CASES)) bad cases fail"

scan-shift: $(FINAL).gds
	SCAN_DIR=$(abspath $(CHECKS))/scan SCAN_TOP=$(CORE) $(SCAN_SHIFT) $(FINAL).v

topmetal2: $(FINAL).gds
	$(PYTHON) scripts/check_topmetal2.py $(FINAL).gds

# Stall benches: the ring alone, and the core with the stall flag forced
.PHONY: stall-bench assert-bench
STALL_BENCH ?= tools/stall_bench.sh
stall-bench: $(BENCH_JSON)
	STALL_DIR=$(abspath $(CHECKS))/stall DESIGN_JSON=$(BENCH_JSON) $(STALL_BENCH)

# Four-state reset check: no control output of the level unknown after reset
.PHONY: xcheck
XCHECK ?= tools/xcheck.sh
xcheck: $(BENCH_JSON)
	XCHECK_DIR=$(abspath $(CHECKS))/xcheck DESIGN_JSON=$(BENCH_JSON) $(XCHECK)

# Every run of the top-level bench with the RTL's assertions on
ASSERT_BENCH ?= tools/assert_bench.sh
assert-bench: $(BENCH_JSON)
	ASSERT_DIR=$(abspath $(CHECKS))/assert DESIGN_JSON=$(BENCH_JSON) $(ASSERT_BENCH)

# Gate antennas under a stricter copy of the kit's deck, which counts diffusion
# only where it joins a net at or below each layer. The deck spends about
# 7 minutes on one thread, whatever the thread count. Every gate must also stay
# 10% under the deck's metal limit of 200, for wire that the chip adds at our
# pins and for small changes of route.
ANTENNA_MAX_RATIO = 180
antenna-strict: $(FINAL).gds
	$(PYTHON) scripts/check_antenna.py --gds $(FINAL).gds --top $(CORE) --out $(CHECKS)/antenna \
	  --threads $(NUM_CORES) --def $(FINAL).def --lef $(FLOORPLAN_LEFS) --max-ratio $(ANTENNA_MAX_RATIO)

# The same deck with the kit's own rules, for the highest ratio it reads
.PHONY: antenna-kit
antenna-kit: $(FINAL).gds
	$(PYTHON) scripts/check_antenna.py --kit --gds $(FINAL).gds --top $(CORE) --out $(CHECKS)/antenna_kit \
	  --threads $(NUM_CORES) --def $(FINAL).def --lef $(FLOORPLAN_LEFS)

utilization: $(FINAL).gds
	$(PYTHON) scripts/final_utilization.py --def $(FINAL).def --floorplan $(FLOW)/floorplan/floorplan.json --lef $(LEFS)

# Standard-cell power at the typical corner, stopped against full load (at most
# 15%), both flushed and with a beat waiting
idle-power: $(LAYOUT)/final/$(CORE)_typ.spef $(BENCH_JSON)
	LIBS="$(TYP_LIBS)" LEFS="$(LEFS)" SDC=$(abspath constraints/func.sdc) DESIGN_JSON=$(BENCH_JSON) \
	  $(PYTHON) scripts/idle_power.py --netlist $(FINAL).v --def $(FINAL).def --spef $(LAYOUT)/final/$(CORE)_typ.spef \
	  --out $(CHECKS)/power --sim $(POWER_SIM) --timer "$(TIMER)"

# Hand-off views: GDS, abstract LEF, Liberty and SPEF at the slow and fast
# corners, netlist and constraints of each mode, all from the final layout
HANDOFF = $(LAYOUT)/handoff
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(CORE).gds $(CORE).lef $(CORE).v $(foreach c,$(HANDOFF_CORNERS),$(CORE)_$(c).lib $(CORE)_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(CORE)_$(m).sdc)
.PHONY: check-handoff handoff-readback
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
$(HANDOFF)/$(CORE).gds: $(FINAL).gds
	mkdir -p $(HANDOFF) && cp $< $@
$(HANDOFF)/$(CORE).v: $(FINAL).gds
	mkdir -p $(HANDOFF) && cp $(FINAL).v $@
$(HANDOFF)/$(CORE)_%.spef: $(LAYOUT)/final/$(CORE)_%.spef
	mkdir -p $(HANDOFF) && cp $< $@
$(HANDOFF)/$(CORE).lef: $(FINAL).gds flow/handoff.tcl
	mkdir -p $(HANDOFF)
	cd $(HANDOFF) && VIEW=lef LEFS="$(LEFS)" DEF=$(abspath $(FINAL).def) OUT=$(CORE).lef \
	  $(TIMER) $(abspath flow/handoff.tcl) > lef.log 2>&1 || { tail -20 lef.log; exit 1; }
	grep -E "^handoff" $(HANDOFF)/lef.log

# Each corner's model is written in a session of its own, or the fast one
# takes the slow clock-to-output times. Its constraints leave scan_en and
# test_mode free, as the flow's do, so that they get arcs too. The slow
# model's outputs are then moved to our own setup timing and the fast one's
# to our own hold timing.
$(HANDOFF)/$(CORE)_%.lib: $(LAYOUT)/final/$(CORE)_%.spef flow/handoff.tcl $(wildcard constraints/*.sdc) \
  scripts/shift_port_arcs.py scripts/check_handoff.py $(HANDOFF)/$(CORE)_func.sdc
	mkdir -p $(HANDOFF)
	cd $(HANDOFF) && VIEW=lib CORNER=$* LIBS="$(LIBS_$*)" LEFS="$(LEFS)" DEF=$(abspath $(FINAL).def) \
	  SPEF=$(abspath $<) SDC=$(abspath constraints/flow.sdc) OUT=lib_$*.written \
	  $(TIMER) $(abspath flow/handoff.tcl) > lib_$*.log 2>&1 || { tail -20 lib_$*.log; exit 1; }
	$(PYTHON) scripts/shift_port_arcs.py --corner $* --lib $(HANDOFF)/lib_$*.written --log $(HANDOFF)/lib_$*.log \
	  --sdc $(HANDOFF)/$(CORE)_func.sdc --out $@ > $(HANDOFF)/arcs_$*.log || { tail -20 $(HANDOFF)/arcs_$*.log; exit 1; }
	grep -hE "^handoff" $(HANDOFF)/lib_$*.log $(HANDOFF)/arcs_$*.log
$(HANDOFF)/$(CORE)_%.sdc: $(LAYOUT)/final/$(CORE)_typ.spef flow/handoff.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(HANDOFF)
	cd $(HANDOFF) && VIEW=sdc LIBS="$(TYP_LIBS)" LEFS="$(LEFS)" DEF=$(abspath $(FINAL).def) \
	  SPEF=$(abspath $<) SDC=$(abspath constraints/$*.sdc) OUT=$(CORE)_$*.sdc \
	  $(TIMER) $(abspath flow/handoff.tcl) > sdc_$*.log 2>&1 || { tail -20 sdc_$*.log; exit 1; }

# Every view read back and held to the floorplan, the layout and the port
# budgets
check-handoff: handoff
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF) --def $(FINAL).def --cell-lef $(FLOORPLAN_LEFS) \
	  --floorplan $(FLOW)/floorplan/floorplan.json --limits signoff/$(CORE).limits.toml \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --top $(CORE)

# The views read back in a small chip top and timed across the boundary at
# each corner, against the block's own timing of the same ports. SIGNOFF_OUT
# names a sign-off run of this layout whose slack figures join the comparison.
READBACK = $(LAYOUT)/readback
READBACK_PORTS = mod_data[0] mod_valid trig_in m_axis_tready apb_psel apb_penable apb_paddr[0] apb_pwdata[0] \
  m_axis_tdata[0] m_axis_tvalid m_axis_tlast apb_prdata[0] apb_pready
SIGNOFF_OUT ?=
handoff-readback: handoff $(foreach c,$(HANDOFF_CORNERS),$(LAYOUT)/final/$(CORE)_$(c).spef)
	mkdir -p $(READBACK)
	sed 's/^  acq_core u_core (/  $(CORE) u_core (/' tests/handoff/chip_top.v > $(READBACK)/chip_top.v
	status=0; \
	$(foreach c,$(HANDOFF_CORNERS), \
	  (cd $(READBACK) && CORNER=$(c) LIBS="$(LIBS_$(c))" LEFS="$(LEFS)" HANDOFF=$(abspath $(HANDOFF)) TOP=$(CORE) \
	    NETLIST=$(abspath $(READBACK))/chip_top.v PORTS="$(READBACK_PORTS)" \
	    $(TIMER) $(abspath scripts/readback_chip.tcl) > chip_$(c).log 2>&1) || status=1; \
	  (cd $(READBACK) && CORNER=$(c) LIBS="$(LIBS_$(c))" LEFS="$(LEFS)" DEF=$(abspath $(FINAL).def) \
	    SPEF=$(abspath $(LAYOUT)/final/$(CORE)_$(c).spef) SDC=$(abspath constraints/func.sdc) PORTS="$(READBACK_PORTS)" \
	    $(TIMER) $(abspath scripts/readback_block.tcl) > block_$(c).log 2>&1) || status=1;) \
	[ $$status = 0 ] || { tail -5 $(READBACK)/*.log; exit 1; }
	$(PYTHON) scripts/readback_compare.py --dir $(READBACK) --sdc $(HANDOFF)/$(CORE)_func.sdc \
	  --corners $(HANDOFF_CORNERS) --ports $(READBACK_PORTS) $(if $(SIGNOFF_OUT),--signoff $(SIGNOFF_OUT))

# Pictures of the placed layout, its spare groups and the routed layout for the
# documents, cut to 64 colours to stay small
figures: $(ORFS_RESULTS)/3_place.odb $(FINAL).gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOW)/placed/$(CORE).def \
	  PNG=$(FLOW)/placed/placement.png WIDTH=900 openroad -exit scripts/layout_picture.tcl
	convert $(FLOW)/placed/placement.png -colors 64 -strip PNG8:doc/figures/placement$(FIGURE_SUFFIX).png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FLOW)/placed/$(CORE).def \
	  PNG=$(FLOW)/placed/cells.png WIDTH=900 openroad -exit scripts/cells_picture.tcl
	$(PYTHON) scripts/spare_picture.py --def $(FLOW)/placed/$(CORE).def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --image $(FLOW)/placed/cells.png --out $(FLOW)/placed/spares.png
	convert $(FLOW)/placed/spares.png -colors 64 -strip PNG8:doc/figures/spares$(FIGURE_SUFFIX).png
	mkdir -p $(LAYOUT)/final
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL).def \
	  PNG=$(LAYOUT)/final/layout.png WIDTH=700 openroad -exit scripts/routed_picture.tcl
	convert $(LAYOUT)/final/layout.png -colors 32 -strip PNG8:doc/figures/layout$(FIGURE_SUFFIX).png

# Checks of every landing: the generators and models, the flow through
# placement with its own checks, equivalence, sign-off's early checks on the
# placed DEF, and sign-off's checks of the sources, bench, coverage and mutants
model-checks:
	$(PYTHON) scripts/gen_coef.py --check
	$(PYTHON) -m model.filters --selftest
	$(PYTHON) -m model.capture --selftest
	$(PYTHON) -m model.acq_model --selftest
	$(PYTHON) scripts/gen_cases.py --check

early: $(ORFS_RESULTS)/3_place.odb
	signoff run signoff/$(CORE).toml --early $(FLOW)/placed/$(CORE).def

# Without CORE, ci runs the checks of each core in turn.
ci: model-checks test-checks $(addprefix ci-,$(SELECTED_CORES))
ci-%: FORCE
	$(MAKE) --no-print-directory CORE=$* ci-core
ci-core: stall-bench assert-bench xcheck place check-floorplan test-spares test-trees eq early
	signoff run signoff/$(CORE).toml --only lock,design,bench,coverage,mutants --out $(FLOW)/signoff-ci

clean:
	rm -rf $(addprefix build/,$(CORES))
