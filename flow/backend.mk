# ============================================================================
# backend.mk : clock tree, routing, ECO, fill and GDS of a level
# ============================================================================

LEVEL        ?= dbf_slice
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

ifndef MACROS
$(error run the back end through the Makefile (make gds LEVEL=$(LEVEL)), which names the macros)
endif

ifeq ($(origin run_layout),undefined)
include tools/tools.mk
endif
include tools/backend.mk

# The back end reads and writes the level's own folder, beside the placement.
OUT           := $(BUILD)/$(LEVEL)
SDC           := constraints/$(LEVEL).flow.sdc
MACRO_LEF_DIR ?= $(BUILD)/macro_views
BACKEND_IMAGE ?= $(OUT)/6_final.png
BACKEND_FLOW  := flow/common.tcl flow/top_channels.tcl flow/settings/$(LEVEL).tcl flow/settings/$(LEVEL)_backend.tcl \
                 $(SDC) $(wildcard constraints/$(LEVEL).common.sdc)
CTS_FLOW      := flow/cts.tcl $(wildcard tools/hooks/cts.tcl)

.PHONY: backend cts route eco finish gds image FORCE

backend: gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# As in the Makefile: a stage reruns only when the checksum of its inputs
# changes, whatever the timestamps say.
ifeq ($(origin stamp),undefined)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(OUT)/4_1_cts.sum: $(OUT)/3_3_place.odb FORCE
	$(call stamp,$< $(CTS_FLOW) $(BACKEND_FLOW),$(THREADS) $(LAYOUT))
$(OUT)/4_1_cts.odb: $(OUT)/4_1_cts.sum
	$(call run_layout,flow/cts.tcl,4_1_cts,$(CTS_HOOK))
	grep -A12 '^stage summary' $(OUT)/4_1_cts.log

$(OUT)/5_1_grt.sum: $(OUT)/4_1_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(BACKEND_FLOW),$(THREADS))
$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.sum
	$(call run_layout,flow/route.tcl,5_1_grt,ROUTE_STEP=global)
	grep -A14 '^stage summary 5_1_grt$$' $(OUT)/5_1_grt.log

$(OUT)/5_2_route.sum: $(OUT)/5_1_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(BACKEND_FLOW),$(THREADS))
$(OUT)/5_2_route.odb: $(OUT)/5_2_route.sum
	$(call run_layout,flow/route.tcl,5_2_route,ROUTE_STEP=detail)
	grep -A14 '^stage summary' $(OUT)/5_2_route.log

$(OUT)/5_3_eco.sum: $(OUT)/5_2_route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(BACKEND_FLOW),$(THREADS))
$(OUT)/5_3_eco.odb: $(OUT)/5_3_eco.sum
	$(call run_layout,flow/eco.tcl,5_3_eco)
	grep -A14 '^stage summary' $(OUT)/5_3_eco.log

$(OUT)/6_final.sum: $(OUT)/5_3_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(BACKEND_FLOW),$(THREADS))
$(OUT)/6_final.odb: $(OUT)/6_final.sum
	$(call run_layout,flow/finish.tcl,6_final)
	grep -A14 '^stage summary' $(OUT)/6_final.log

cts:    $(OUT)/4_1_cts.odb
route:  $(OUT)/5_2_route.odb
eco:    $(OUT)/5_3_eco.odb
finish: $(OUT)/6_final.odb

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

KLAYOUT ?= klayout

# The DEF reader takes the same macro LEFs as the layout stages.
GDS_LEFS := $(foreach macro,$(MACROS),$(if $(filter $(macro),$(MACRO_LEF_COPIES)), \
              $(MACRO_LEF_DIR)/$(macro).lef,$(PLATFORM_DIR)/lef/$(macro).lef))

$(OUT)/6_final.gds.sum: $(OUT)/6_final.odb FORCE
	$(call stamp,$(OUT)/6_final.def $(GDS_LEFS) flow/gds.py,$(LEVEL))
$(OUT)/6_final.gds: $(OUT)/6_final.gds.sum
	LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(abspath $(OUT))/6_final.def \
	  MACRO_LEFS="$(abspath $(GDS_LEFS))" GDS_FILE=$(abspath $@) IMAGE_FILE=$(abspath $(BACKEND_IMAGE)) \
	  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py > $(OUT)/6_gds.log 2>&1 \
	  || { tail -20 $(OUT)/6_gds.log; exit 1; }
	grep '^gds:' $(OUT)/6_gds.log

$(BACKEND_IMAGE): $(OUT)/6_final.gds

gds:   $(OUT)/6_final.gds
image: $(BACKEND_IMAGE)
