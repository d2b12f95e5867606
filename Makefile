# ============================================================================
# Makefile : synthesis, slice layout, cases and checks
# ============================================================================

LEVEL        ?= dbf_slice
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

BUILD := build
OUT   := $(BUILD)/$(LEVEL)
LIB   := $(PLATFORM_DIR)/lib/NLDM
LEF   := $(PLATFORM_DIR)/lef

# Macros whose LEF the flow reads from a copy of its own, made at build time
MACRO_LEF_DIR    := $(BUILD)/macro_views
MACRO_LEF_COPIES := fakeregfile_128x64

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

COMMON_RTL := rtl/pkg/dbf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv))

ifeq ($(LEVEL),dbf_slice)
RTL          ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
MACROS       := fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
BLACKBOX     :=
CLOCK_GATING ?= 0
endif

ifeq ($(LEVEL),aurochs_dbf)
RTL          ?= $(COMMON_RTL) rtl/slice/dbf_slice.sv $(sort $(wildcard rtl/top/*.sv)) \
                views/element_phy/element_phy_stub.v
MACROS       := fakeram_256x64 fakeram7_64x28
BLACKBOX     := dbf_slice element_phy
CLOCK_GATING ?= 0
endif

SDC        ?= constraints/$(LEVEL).flow.sdc
SETTINGS   := flow/settings/$(LEVEL).tcl
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB)/$(m).lib) \
              $(if $(filter element_phy,$(BLACKBOX)),views/element_phy/element_phy_ss.lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(if $(filter $(m),$(MACRO_LEF_COPIES)),$(MACRO_LEF_DIR),$(LEF))/$(m).lef) \
              $(if $(filter element_phy,$(BLACKBOX)),views/element_phy/element_phy.lef)
LEF_COPIES := $(foreach m,$(filter $(MACRO_LEF_COPIES),$(MACROS)),$(MACRO_LEF_DIR)/$(m).lef)
EQ_LIBS    := $(sort $(wildcard $(LIB)/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)) $(MACRO_LIBS)

include tools/tools.mk

.PHONY: all synth floorplan place equivalence early check-floorplan cases ci \
        synth-slice floorplan-slice place-slice synth-top macro-views \
        cts route eco finish gds signoff-slice signoff handoff FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the checksum of its inputs changes, whatever the
# timestamps say.  $(call stamp,FILES,WORDS) rewrites $@ only on a change.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD):
	@test -e $(BUILD) || mkdir $(BUILD)

FLOW_COMMON := flow/common.tcl $(SETTINGS) $(SDC)

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

$(MACRO_LEF_DIR)/%.lef: $(LEF)/%.lef flow/trim_supply_bars.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/trim_supply_bars.py $* $@

macro-views: $(foreach m,$(MACRO_LEF_COPIES),$(MACRO_LEF_DIR)/$(m).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(OUT)/1_synth.sum: FORCE | $(BUILD)
	$(call stamp,$(RTL) $(SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS),$(LEVEL) $(SYNTH_VT) $(SYNTH_EFFORT) $(BLACKBOX) $(CLOCK_GATING))

$(OUT)/1_synth.v: $(OUT)/1_synth.sum | $(LEF_COPIES)
	$(run_synthesis)

synth: $(OUT)/1_synth.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(OUT)/2_1_floorplan.sum: $(OUT)/1_synth.v $(LEF_COPIES) FORCE
	$(call stamp,$< $(LEF_COPIES) flow/floorplan.tcl $(FLOW_COMMON),$(THREADS))
$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.sum
	$(call run_layout,flow/floorplan.tcl,2_1_floorplan)

$(OUT)/2_2_scan_swap.sum: $(OUT)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(FLOW_COMMON),$(THREADS))
$(OUT)/2_2_scan_swap.odb: $(OUT)/2_2_scan_swap.sum
	$(call run_layout,flow/scan_swap.tcl,2_2_scan_swap)

$(OUT)/2_3_pdn.sum: $(OUT)/2_2_scan_swap.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),$(THREADS))
$(OUT)/2_3_pdn.odb: $(OUT)/2_3_pdn.sum
	$(call run_layout,flow/pdn.tcl,2_3_pdn)

$(OUT)/3_1_global.sum: $(OUT)/2_3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON),$(THREADS))
$(OUT)/3_1_global.odb: $(OUT)/3_1_global.sum
	$(call run_layout,flow/place.tcl,3_1_global,PLACE_STEP=global)

# Spare cells go in after the first global placement, so that the stitch
# takes their flops into the chains.
$(OUT)/3_1_spares.sum: $(OUT)/3_1_global.odb FORCE
	$(call stamp,$< flow/spares.tcl flow/settings/$(LEVEL).spares $(FLOW_COMMON),$(THREADS))
$(OUT)/3_1_spares.odb: $(OUT)/3_1_spares.sum
	$(call run_layout,flow/spares.tcl,3_1_spares)
	grep '^spare' $(OUT)/3_1_spares.log

$(OUT)/3_2_stitch.sum: $(OUT)/3_1_spares.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(FLOW_COMMON),$(THREADS))
$(OUT)/3_2_stitch.odb: $(OUT)/3_2_stitch.sum
	$(call run_layout,flow/scan_stitch.tcl,3_2_stitch)

$(OUT)/3_3_place.sum: $(OUT)/3_2_stitch.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON),$(THREADS))
$(OUT)/3_3_place.odb: $(OUT)/3_3_place.sum
	$(call run_layout,flow/place.tcl,3_3_place,PLACE_STEP=detail)
	grep -A12 '^placement summary' $(OUT)/3_3_place.log

floorplan: $(OUT)/2_3_pdn.odb
place: $(OUT)/3_3_place.odb

synth-slice floorplan-slice place-slice: %-slice:
	$(MAKE) $* LEVEL=dbf_slice
synth-top:
	$(MAKE) synth LEVEL=aurochs_dbf

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

# The back-end stages write into the same folder as the placement, so that
# sign-off reads the flow's own 1_synth.v, 6_final.def and 6_final.gds.
cts route eco finish gds: place
	$(MAKE) -f flow/backend.mk $@ LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) \
	  MACROS="$(MACROS)" MACRO_LEF_COPIES="$(MACRO_LEF_COPIES)" MACRO_LEF_DIR=$(MACRO_LEF_DIR)

SIGNOFF_ARGS ?=

signoff-slice:
	$(MAKE) gds LEVEL=dbf_slice
	$(SIGNOFF) run signoff/dbf_slice.toml -D build=$(BUILD) $(SIGNOFF_ARGS)

# Every level from its sources to GDS, the sign-off of each, the ECO on the
# top's base and its own sign-off, then the project's own checks on the die
# that is handed off.  A failing step does not stop the later ones, and the
# target fails if any of them did.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-slice || failed="$$failed signoff-slice"; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-gds"; \
	$(MAKE) --no-print-directory check-bump-list DIE=aurochs_dbf || failed="$$failed bump-list"; \
	$(SIGNOFF) run signoff/aurochs_dbf.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory eco-top || failed="$$failed eco-top"; \
	$(SIGNOFF) run signoff/aurochs_dbf_$(ECO).toml -D build=$(BUILD) $(SIGNOFF_ARGS) || failed="$$failed signoff-$(ECO)"; \
	$(MAKE) --no-print-directory top-gds DIE=aurochs_dbf_rect || failed="$$failed top-gds-rect"; \
	$(MAKE) --no-print-directory check-bump-list DIE=aurochs_dbf_rect || failed="$$failed bump-list-rect"; \
	$(SIGNOFF) run signoff/aurochs_dbf_rect.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || failed="$$failed signoff-rect"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	test -z "$$failed" || { echo "make signoff failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include scripts/handoff.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

PLACED_DEF ?= $(OUT)/3_3_place.def

check-floorplan: $(if $(filter command line,$(origin PLACED_DEF)),,$(OUT)/3_3_place.odb) $(LEF_COPIES)
	FLOW_DIR=$(abspath flow) LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(abspath $(PLACED_DEF)) \
	  MACRO_LEF_DIR=$(abspath $(MACRO_LEF_DIR)) $(LAYOUT) -exit -no_init scripts/check_floorplan.tcl

equivalence: $(OUT)/3_2_stitch.odb
	$(run_equivalence)

cases:
	python3 model/gen_cases.py --out tests/cases

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step is a target of its own, so that .ci/run can count them.
CI_STEPS := ci-model ci-bench ci-bench-eco ci-slice-place ci-equivalence ci-early-slice ci-early-top \
            ci-early-eco ci-floorplan ci-floorplan-fails ci-check-tests

.PHONY: ci print-ci-steps $(CI_STEPS)
ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q tests/cases $(BUILD)/cases

# The mutant runs are most of this step, and they spread over every core.
BENCH_JOBS ?= $(shell nproc)

ci-bench:
	$(SIGNOFF) run signoff/aurochs_dbf.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) \
	  --out $(BUILD)/signoff/ci_bench
	$(SIGNOFF) run signoff/dbf_slice.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) \
	  --out $(BUILD)/signoff/ci_bench_slice

# The ECO's bench runs on the patched copy of the sources, with its own
# mutants and coverage.
ci-bench-eco:
	$(MAKE) eco-sources
	$(SIGNOFF) run signoff/aurochs_dbf_$(ECO).toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) \
	  --out $(BUILD)/signoff/ci_bench_$(ECO)

ci-slice-place:
	$(MAKE) place LEVEL=dbf_slice

ci-equivalence:
	$(MAKE) equivalence LEVEL=dbf_slice

ci-early-slice:
	$(SIGNOFF) run signoff/dbf_slice.toml --early $(BUILD)/dbf_slice/3_3_place.def

ci-early-top:
	$(MAKE) synth LEVEL=aurochs_dbf
	$(SIGNOFF) run signoff/aurochs_dbf.toml --early $(BUILD)/aurochs_dbf/1_synth.v

ci-early-eco:
	$(MAKE) eco-synth
	$(SIGNOFF) run signoff/aurochs_dbf_$(ECO).toml --early $(BUILD)/$(ECO)/synth/1_synth.v

ci-floorplan:
	$(MAKE) check-floorplan LEVEL=dbf_slice

ci-floorplan-fails:
	bash tests/scripts/check_floorplan_fails.sh

# The failure test of the die's scan shift needs the stitched top, which the
# top flow writes from the placed slice's views in about a minute. CI routes
# no top and builds no ECO, so its tests judge the base die.
ci-check-tests:
	$(MAKE) top-stitch
	$(MAKE) test-checks DIE_ECO=

# ----------------------------------------------------------------------------
# Top level and project checks
# ----------------------------------------------------------------------------

include flow/aurochs_dbf.mk
include eco/metal_eco.mk
include scripts/checks.mk
include eco/eco.mk
