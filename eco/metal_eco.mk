# ============================================================================
# metal_eco.mk : metal-only ECO of a level in a scratch build
# ============================================================================

# The scratch folder is laid out as a build folder of its own, so that
# sign-off judges it with -D build=$(ECO_DIR). Each run starts again from a
# copy of the level's signed-off database.
ECO_CHANGES ?= tests/eco/$(LEVEL).changes
ECO_DIR     ?= $(BUILD)/eco/$(LEVEL)
ECO_OUT     := $(ECO_DIR)/$(LEVEL)
ECO_LOG     := $(ECO_OUT)/metal_eco.log
ECO_LEFS    := $(MACRO_LEF_COPIES:%=$(MACRO_LEF_DIR)/%.lef)
ECO_STAGE   := ECO_CHANGES=$(abspath $(ECO_CHANGES)) $(METAL_ECO_HOOK) \
               $(if $(METAL_ECO_TEST),METAL_ECO_TEST=$(METAL_ECO_TEST))

.PHONY: metal-eco

# ----------------------------------------------------------------------------
# Start and stage of each level
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),aurochs_dbf)

ECO_START_ODB := $(TOP_LAYOUT)/6_final.odb
ECO_START_DEF := $(TOP_OUT)/6_final.def
ECO_NETLIST   := $(TOP_OUT)/1_synth.v
ECO_SLICE     := $(SLICE_VIEWS) $(SLICE_GDS)

# The top's stages read the slice views beside the scratch database.
metal-eco: TOP_LAYOUT      := $(ECO_OUT)
metal-eco: TOP_OUT         := $(ECO_OUT)
metal-eco: SLICE_VIEWS_DIR := $(ECO_DIR)/dbf_slice

define run_metal_eco
	mkdir -p $(ECO_DIR)/dbf_slice
	cp $(ECO_SLICE) $(ECO_DIR)/dbf_slice/
	$(call run_top_stage,$(abspath eco/metal_eco.tcl),metal_eco,$(ECO_STAGE))
	LEVEL=aurochs_dbf PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(abspath $(ECO_OUT))/6_final.def \
	  GDS_FILE=$(abspath $(ECO_OUT))/6_final.gds \
	  BLOCK_LEFS="$(abspath $(ECO_DIR)/dbf_slice/dbf_slice.lef views/element_phy/element_phy.lef)" \
	  BLOCK_GDS="$(abspath $(ECO_DIR)/dbf_slice/6_final.gds)" \
	  $(KLAYOUT) -zz -r flow/top_gds.py > $(ECO_OUT)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/6_gds.log; exit 1; }
endef

else

ECO_START_ODB := $(OUT)/6_final.odb
ECO_START_DEF := $(OUT)/6_final.def
ECO_NETLIST   := $(OUT)/1_synth.v
ECO_GDS_LEFS  := $(foreach macro,$(MACROS),$(if $(filter $(macro),$(MACRO_LEF_COPIES)), \
                   $(ECO_DIR)/macro_views/$(macro).lef,$(LEF)/$(macro).lef))

metal-eco: OUT           := $(ECO_OUT)
metal-eco: MACRO_LEF_DIR := $(ECO_DIR)/macro_views

define run_metal_eco
	$(call run_layout,$(abspath eco/metal_eco.tcl),metal_eco,$(ECO_STAGE))
	LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(abspath $(ECO_OUT))/6_final.def \
	  MACRO_LEFS="$(abspath $(ECO_GDS_LEFS))" GDS_FILE=$(abspath $(ECO_OUT))/6_final.gds \
	  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py > $(ECO_OUT)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/6_gds.log; exit 1; }
endef

endif

# ----------------------------------------------------------------------------
# Scratch build and stage
# ----------------------------------------------------------------------------

ECO_START := $(ECO_START_ODB) $(ECO_START_DEF) $(ECO_NETLIST) $(ECO_LEFS) $(ECO_SLICE)

metal-eco:
	@for file in $(ECO_START) $(ECO_CHANGES); do \
	  test -f $$file || { echo "metal-eco: no $$file"; exit 1; }; \
	done
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_OUT) $(ECO_DIR)/macro_views
	cp $(ECO_START_ODB) $(ECO_OUT)/start.odb
	cp $(ECO_START_DEF) $(ECO_OUT)/start.def
	cp $(ECO_NETLIST) $(ECO_OUT)/1_synth.v
	$(if $(ECO_LEFS),cp $(ECO_LEFS) $(ECO_DIR)/macro_views/)
	$(run_metal_eco)
	grep -E '^(CHECK metal_eco|metal_eco: [0-9]+ nets rerouted|metal_eco: whole-design)' $(ECO_LOG)
	grep -A16 '^stage summary' $(ECO_LOG)
	grep '^gds:' $(ECO_OUT)/6_gds.log

# The read-back check's failure test needs the routed slice, which CI does
# not build, so it stands apart from test-checks.
.PHONY: test-metal-eco
test-metal-eco:
	bash tests/scripts/metal_eco_fails.sh
