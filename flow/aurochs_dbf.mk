# ============================================================================
# aurochs_dbf.mk : slice views and each die's top from floorplan to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

SLICE_DB_DIR    ?= $(BUILD)/dbf_slice
SLICE_VIEWS_DIR ?= $(BUILD)/dbf_slice
SLICE_VIEWS_SDC ?= constraints/dbf_slice.views.sdc
SLICE_STAGES    := 3_3_place 4_1_cts 5_1_grt 5_2_route 6_final
SLICE_STAGE     ?= $(basename $(notdir $(lastword $(wildcard $(SLICE_STAGES:%=$(SLICE_DB_DIR)/%.odb)))))
SLICE_CORNERS   := ss tt ff
SLICE_VIEWS     := $(SLICE_VIEWS_DIR)/dbf_slice.lef $(SLICE_CORNERS:%=$(SLICE_VIEWS_DIR)/dbf_slice_%.lib)
SLICE_GDS       := $(SLICE_VIEWS_DIR)/6_final.gds

# The routed slice has one SPEF per corner, and the typical view takes the
# slow one, because both come from the same extraction rules.
slice_spef = $(if $(filter 6_final,$(SLICE_STAGE)),VIEW_SPEF=$(abspath $(SLICE_DB_DIR))/6_final_$(if $(filter ff,$(1)),fast,slow).spef)

# run_slice_view CORNER: one corner's Liberty (and at ss the abstract) in a
# session of its own, so that no other corner leaks into the view
define run_slice_view
	FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(SLICE_DB_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
	LEVEL=dbf_slice THREADS=$(THREADS) SDC_FILE=$(abspath $(SLICE_VIEWS_SDC)) $(call slice_spef,$(1)) \
	VIEW_CORNER=$(1) VIEW_STAGE=$(SLICE_STAGE) VIEWS_DIR=$(abspath $(SLICE_VIEWS_DIR)) \
	$(LAYOUT) -exit -no_init flow/slice_views.tcl > $(SLICE_VIEWS_DIR)/views_$(1).log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS_DIR)/views_$(1).log; exit 1; }
endef

$(SLICE_VIEWS_DIR)/views.sum: FORCE
	@test -n "$(SLICE_STAGE)" || { echo "no slice database in $(SLICE_DB_DIR)"; exit 1; }
	$(call stamp,$(SLICE_DB_DIR)/$(SLICE_STAGE).odb $(wildcard $(SLICE_DB_DIR)/$(SLICE_STAGE)_*.spef) \
	  flow/slice_views.tcl flow/common.tcl flow/settings/dbf_slice.tcl $(wildcard constraints/dbf_slice.*.sdc),$(SLICE_STAGE))

$(SLICE_VIEWS_DIR)/dbf_slice_%.lib: $(SLICE_VIEWS_DIR)/views.sum
	$(call run_slice_view,$*)

$(SLICE_VIEWS_DIR)/dbf_slice.lef: $(SLICE_VIEWS_DIR)/dbf_slice_ss.lib

# Sign-off and the top's GDS merge read the slice layout beside its views.
ifneq ($(abspath $(SLICE_DB_DIR)),$(abspath $(SLICE_VIEWS_DIR)))
$(SLICE_GDS): $(SLICE_DB_DIR)/6_final.gds
	cp $< $@
endif

slice-views: $(SLICE_VIEWS) $(SLICE_GDS)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The top's stages live beside its netlist in a folder of their own, so they
# never meet the generic stage rules when LEVEL is aurochs_dbf. DIE names the
# die, whose settings (flow/settings/DIE.tcl and DIE_backend.tcl) drive the
# same stage scripts: aurochs_dbf, the L-shaped die, or aurochs_dbf_rect, the
# derivative in a rectangular outline.
DIE         ?= aurochs_dbf
TOP_OUT     := $(BUILD)/$(DIE)
TOP_LAYOUT  := $(TOP_OUT)/layout
TOP_SDC     := constraints/aurochs_dbf.flow.sdc
TOP_COMMON  := flow/common.tcl flow/top_channels.tcl flow/settings/top.tcl flow/settings/$(DIE).tcl flow/settings/dbf_slice.tcl \
               $(TOP_SDC) constraints/aurochs_dbf.common.sdc
TOP_VIEWS   := $(SLICE_VIEWS) views/element_phy/element_phy.lef views/element_phy/element_phy_ss.lib
TOP_IMAGE   ?= runs/images/$(DIE)_place.png

# The released die, whatever DIE says, for the ECO and the checks that
# judge it
BASE_OUT    := $(BUILD)/aurochs_dbf
BASE_LAYOUT := $(BASE_OUT)/layout

# run_top_stage SCRIPT,LOG[,VARIABLES]: one top stage in a fresh session
define run_top_stage
	FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(TOP_LAYOUT)) PLATFORM_DIR=$(PLATFORM_DIR) \
	LEVEL=$(DIE) THREADS=$(THREADS) SDC_FILE=$(abspath $(TOP_SDC)) \
	NETLIST=$(abspath $(TOP_OUT))/1_synth.v SLICE_VIEWS_DIR=$(abspath $(SLICE_VIEWS_DIR)) $(3) \
	$(LAYOUT) -exit -no_init $(1) > $(TOP_LAYOUT)/$(2).log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/$(2).log; exit 1; }
endef

# The derivative's netlist is the synthesis of its patched copy of the
# sources (eco/eco.mk).
ifeq ($(DIE),aurochs_dbf)
ifneq ($(LEVEL),aurochs_dbf)
$(TOP_OUT)/1_synth.v: FORCE
	$(MAKE) synth LEVEL=aurochs_dbf
endif
else ifneq ($(abspath $(OUT)),$(abspath $(TOP_OUT)))
$(TOP_OUT)/1_synth.v: FORCE
	$(MAKE) --no-print-directory $(DIE)-synth
endif

$(TOP_LAYOUT)/2_1_floorplan.sum: $(TOP_OUT)/1_synth.v $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_OUT)/1_synth.v $(TOP_VIEWS) flow/top_floorplan.tcl $(TOP_COMMON),$(THREADS))
$(TOP_LAYOUT)/2_1_floorplan.odb: $(TOP_LAYOUT)/2_1_floorplan.sum
	$(call run_top_stage,flow/top_floorplan.tcl,2_1_floorplan)

$(TOP_LAYOUT)/2_2_scan_swap.sum: $(TOP_LAYOUT)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(TOP_COMMON),$(THREADS))
$(TOP_LAYOUT)/2_2_scan_swap.odb: $(TOP_LAYOUT)/2_2_scan_swap.sum
	$(call run_top_stage,flow/scan_swap.tcl,2_2_scan_swap)

$(TOP_LAYOUT)/2_3_pdn.sum: $(TOP_LAYOUT)/2_2_scan_swap.odb FORCE
	$(call stamp,$< flow/top_pdn.tcl $(TOP_COMMON),$(THREADS))
$(TOP_LAYOUT)/2_3_pdn.odb: $(TOP_LAYOUT)/2_3_pdn.sum
	$(call run_top_stage,flow/top_pdn.tcl,2_3_pdn)
$(TOP_LAYOUT)/power_sources.toml: $(TOP_LAYOUT)/2_3_pdn.odb

$(TOP_LAYOUT)/3_1_global.sum: $(TOP_LAYOUT)/2_3_pdn.odb FORCE
	$(call stamp,$< flow/top_place.tcl $(TOP_COMMON),$(THREADS))
$(TOP_LAYOUT)/3_1_global.odb: $(TOP_LAYOUT)/3_1_global.sum
	$(call run_top_stage,flow/top_place.tcl,3_1_global,PLACE_STEP=global)

$(TOP_LAYOUT)/3_1_spares.sum: $(TOP_LAYOUT)/3_1_global.odb FORCE
	$(call stamp,$< flow/spares.tcl flow/settings/aurochs_dbf.spares $(TOP_COMMON),$(THREADS))
$(TOP_LAYOUT)/3_1_spares.odb: $(TOP_LAYOUT)/3_1_spares.sum
	$(call run_top_stage,flow/spares.tcl,3_1_spares)
	grep '^spare' $(TOP_LAYOUT)/3_1_spares.log

$(TOP_LAYOUT)/3_2_stitch.sum: $(TOP_LAYOUT)/3_1_spares.odb FORCE
	$(call stamp,$< flow/top_scan_stitch.tcl $(TOP_COMMON),$(THREADS))
$(TOP_LAYOUT)/3_2_stitch.odb: $(TOP_LAYOUT)/3_2_stitch.sum
	$(call run_top_stage,flow/top_scan_stitch.tcl,3_2_stitch)

$(TOP_LAYOUT)/3_3_place.sum: $(TOP_LAYOUT)/3_2_stitch.odb FORCE
	$(call stamp,$< flow/top_place.tcl $(TOP_COMMON),$(THREADS))
$(TOP_LAYOUT)/3_3_place.odb: $(TOP_LAYOUT)/3_3_place.sum
	$(call run_top_stage,flow/top_place.tcl,3_3_place,PLACE_STEP=detail)
	grep -A12 '^placement summary' $(TOP_LAYOUT)/3_3_place.log

# ----------------------------------------------------------------------------
# Top level back end
# ----------------------------------------------------------------------------

include tools/backend.mk

KLAYOUT ?= klayout

TOP_BACKEND := $(TOP_COMMON) flow/settings/top_backend.tcl flow/settings/$(DIE)_backend.tcl

$(TOP_LAYOUT)/4_1_cts.odb: $(TOP_LAYOUT)/3_3_place.odb flow/top_cts.tcl flow/top_clock_report.tcl \
                           $(TOP_BACKEND) $(wildcard tools/hooks/cts.tcl)
	$(call run_top_stage,flow/top_cts.tcl,4_1_cts,$(CTS_HOOK))
	grep -A12 '^stage summary' $(TOP_LAYOUT)/4_1_cts.log

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/4_1_cts.odb flow/route.tcl $(TOP_BACKEND)
	$(call run_top_stage,flow/route.tcl,5_1_grt,ROUTE_STEP=global)
	grep -A14 '^stage summary 5_1_grt$$' $(TOP_LAYOUT)/5_1_grt.log

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_LAYOUT)/5_1_grt.odb flow/route.tcl $(TOP_BACKEND)
	$(call run_top_stage,flow/route.tcl,5_2_route,ROUTE_STEP=detail)
	grep -A14 '^stage summary' $(TOP_LAYOUT)/5_2_route.log

$(TOP_LAYOUT)/5_3_eco.odb: $(TOP_LAYOUT)/5_2_route.odb flow/eco.tcl $(TOP_BACKEND)
	$(call run_top_stage,flow/eco.tcl,5_3_eco)
	grep -A14 '^stage summary' $(TOP_LAYOUT)/5_3_eco.log

$(TOP_LAYOUT)/6_final.odb: $(TOP_LAYOUT)/5_3_eco.odb flow/finish.tcl $(TOP_BACKEND)
	$(call run_top_stage,flow/finish.tcl,6_final)
	grep -A14 '^stage summary' $(TOP_LAYOUT)/6_final.log

# Sign-off and the flat timing read the final views beside the netlist.
TOP_FINAL := $(addprefix $(TOP_OUT)/6_final.,def v) $(TOP_OUT)/6_final_slow.spef $(TOP_OUT)/6_final_fast.spef
$(TOP_FINAL): $(TOP_LAYOUT)/6_final.odb
	cp $(TOP_LAYOUT)/$(notdir $@) $@

# The slices are streamed from their own GDS. The PHY is a black box and the
# fakerams have no layout, so those cells stay empty.
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.def $(SLICE_GDS) $(SLICE_VIEWS) flow/top_gds.py
	LEVEL=aurochs_dbf PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(abspath $<) GDS_FILE=$(abspath $@) \
	  BLOCK_LEFS="$(abspath $(SLICE_VIEWS_DIR)/dbf_slice.lef views/element_phy/element_phy.lef)" \
	  BLOCK_GDS="$(abspath $(SLICE_GDS))" \
	  $(KLAYOUT) -zz -r flow/top_gds.py > $(TOP_LAYOUT)/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/6_gds.log; exit 1; }
	grep '^gds:' $(TOP_LAYOUT)/6_gds.log

TOP_ROUTE_IMAGE ?= runs/images/$(DIE)_route.png

$(TOP_ROUTE_IMAGE): $(TOP_OUT)/6_final.def flow/top_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(TOP_LAYOUT)) \
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(DIE) THREADS=$(THREADS) \
	SLICE_VIEWS_DIR=$(abspath $(SLICE_VIEWS_DIR)) DEF_FILE=$(abspath $<) \
	IMAGE_FILE=$(abspath $@) $(OPENROAD) -exit -no_init -no_splash flow/top_image.tcl \
	  > $(TOP_LAYOUT)/route_image.log 2>&1 || { tail -20 $(TOP_LAYOUT)/route_image.log; exit 1; }

.PHONY: top-cts top-route top-finish top-gds top-route-image
top-cts:         $(TOP_LAYOUT)/4_1_cts.odb
top-route:       $(TOP_LAYOUT)/5_2_route.odb
top-finish:      $(TOP_FINAL)
top-gds:         $(TOP_FINAL) $(TOP_OUT)/6_final.gds
top-route-image: $(TOP_ROUTE_IMAGE)

# The picture comes from the DEF, which the viewer reads.
$(TOP_IMAGE): $(TOP_LAYOUT)/3_3_place.odb flow/top_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(TOP_LAYOUT)) \
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(DIE) THREADS=$(THREADS) \
	SLICE_VIEWS_DIR=$(abspath $(SLICE_VIEWS_DIR)) DEF_FILE=$(abspath $(TOP_LAYOUT))/3_3_place.def \
	IMAGE_FILE=$(abspath $@) $(OPENROAD) -exit -no_init -no_splash flow/top_image.tcl \
	  > $(TOP_LAYOUT)/image.log 2>&1 || { tail -20 $(TOP_LAYOUT)/image.log; exit 1; }

.PHONY: slice-views top-floorplan top-stitch top-place top-image top-early
top-floorplan: $(TOP_LAYOUT)/2_3_pdn.odb
top-stitch:    $(TOP_LAYOUT)/3_2_stitch.odb
top-place: $(TOP_LAYOUT)/3_3_place.odb
top-image: $(TOP_IMAGE)

top-early: $(TOP_LAYOUT)/3_3_place.odb
	$(SIGNOFF) run signoff/$(DIE).toml --early $(TOP_LAYOUT)/3_3_place.def

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

SPARE_IMAGE_DIR ?= runs/images

# spare_image LEVEL,DEF,RESOLUTION: the level's final layout with its spares
define spare_image
	@mkdir -p $(SPARE_IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(dir $(2))) \
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) THREADS=$(THREADS) MACRO_LEF_DIR=$(abspath $(MACRO_LEF_DIR)) \
	SLICE_VIEWS_DIR=$(abspath $(SLICE_VIEWS_DIR)) DEF_FILE=$(abspath $(2)) IMAGE_RESOLUTION=$(3) \
	IMAGE_FILE=$(abspath $(SPARE_IMAGE_DIR))/$(1)_spares.png $(OPENROAD) -exit -no_init -no_splash \
	  scripts/spare_image.tcl > $(BUILD)/$(1)_spare_image.log 2>&1 || { tail -20 $(BUILD)/$(1)_spare_image.log; exit 1; }
	grep '^spare image' $(BUILD)/$(1)_spare_image.log
endef

.PHONY: spare-images
spare-images:
	$(call spare_image,dbf_slice,$(SLICE_DB_DIR)/6_final.def,0.1)
	$(call spare_image,aurochs_dbf,$(TOP_OUT)/6_final.def,0.25)
