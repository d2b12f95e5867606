# ============================================================================
# eco.mk : functional metal-only ECOs of the top on its final database
# ============================================================================

# The frozen sources stay as released. An ECO's RTL and test patches are
# applied to a copy under its build folder, which is synthesized and
# simulated in their place, and its change list is routed on a copy of the
# base's final top database.
ECO        ?= eco1
ECO_ROOT   := $(BUILD)/$(ECO)
ECO_SRC    := $(ECO_ROOT)/src
ECO_SYNTH  := $(ECO_ROOT)/synth
ECO_LAYOUT := $(ECO_ROOT)/layout
ECO_FINAL  := $(ECO_LAYOUT)/aurochs_dbf
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/test.patch
ECO_LIST   := eco/$(ECO)/$(ECO).changes
ECO_DESIGN := $(ECO_ROOT)/aurochs_dbf_$(ECO).json
ECO_COPIED := rtl tb model tests/cases designs/aurochs_dbf.json

.PHONY: eco-top eco-sources eco-synth eco-layout

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# patched_copy ROOT,PATCHES,NAME: the frozen sources copied to ROOT/src with
# PATCHES applied in turn, and their design description ROOT/NAME.json. The
# cases are generated again by the copy's own model, so that a model change
# of a test patch reaches them.
define patched_copy
$(1)/src.sum: FORCE
	$$(call stamp,$$(shell find $(ECO_COPIED) -type f | sort) $(2) eco/design_json.py,$(3))

$(1)/$(3).json: $(1)/src.sum
	rm -rf $(1)/src
	mkdir -p $(1)/src
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(1)/src
	for patch in $(2); do \
	  patch -d $(1)/src -p1 --no-backup-if-mismatch -s < $$$$patch || exit 1; \
	done
	rm -rf $(1)/src/tests/cases
	cd $(1)/src && python3 model/gen_cases.py --out tests/cases > /dev/null
	python3 eco/design_json.py --base designs/aurochs_dbf.json --copy $(1)/src --out $$@
endef

# patched_rtl SRC: the top's sources in a patched copy, in synthesis order
patched_rtl = $(1)/rtl/pkg/dbf_pkg.sv $(sort $(wildcard $(1)/rtl/common/*.sv)) \
              $(sort $(wildcard $(1)/rtl/mem/*.sv)) $(1)/rtl/slice/dbf_slice.sv \
              $(sort $(wildcard $(1)/rtl/top/*.sv)) views/element_phy/element_phy_stub.v

$(eval $(call patched_copy,$(ECO_ROOT),$(ECO_PATCHES),aurochs_dbf_$(ECO)))

eco-sources: $(ECO_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The base's synthesis script and settings, on the copy's RTL. Sign-off
# proves the ECO's netlist equal to this one.
ECO_RTL = $(call patched_rtl,$(ECO_SRC))

# A target of its own, since the synthesis rule of the sub-make writes the
# netlist, and only its content stamp decides whether it runs.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth LEVEL=aurochs_dbf OUT=$(ECO_SYNTH) RTL="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Derivative in a rectangular outline
# ----------------------------------------------------------------------------

# aurochs_dbf_rect has revision 0x02's function, eco1's patches on the frozen
# sources, and its own patch last, which shares the last broadcast and request
# stage between facing slices. The top is laid out again from this netlist by
# the stage scripts of flow/aurochs_dbf.mk with DIE=aurochs_dbf_rect.
RECT_ROOT    := $(BUILD)/aurochs_dbf_rect
RECT_SRC     := $(RECT_ROOT)/src
RECT_PATCHES := eco/eco1/rtl.patch eco/eco1/test.patch eco/aurochs_dbf_rect/rtl.patch
RECT_DESIGN  := $(RECT_ROOT)/aurochs_dbf_rect.json

$(eval $(call patched_copy,$(RECT_ROOT),$(RECT_PATCHES),aurochs_dbf_rect))

.PHONY: aurochs_dbf_rect-sources aurochs_dbf_rect-synth
aurochs_dbf_rect-sources: $(RECT_DESIGN)

aurochs_dbf_rect-synth: $(RECT_DESIGN)
	$(MAKE) --no-print-directory synth LEVEL=aurochs_dbf OUT=$(RECT_ROOT) RTL="$(call patched_rtl,$(RECT_SRC))"

# ----------------------------------------------------------------------------
# Change list on the base's final database
# ----------------------------------------------------------------------------

$(ECO_ROOT)/layout.sum: $(BASE_LAYOUT)/6_final.odb $(BASE_OUT)/6_final.def FORCE
	$(call stamp,$(BASE_LAYOUT)/6_final.odb $(BASE_OUT)/6_final.def $(ECO_LIST) eco/metal_eco.tcl \
	  eco/metal_eco.mk $(SLICE_VIEWS) $(SLICE_GDS) $(wildcard tools/hooks/metal_eco.tcl),$(ECO))

$(ECO_FINAL)/6_final.gds: $(ECO_ROOT)/layout.sum
	$(MAKE) --no-print-directory metal-eco LEVEL=aurochs_dbf ECO_CHANGES=$(ECO_LIST) ECO_DIR=$(ECO_LAYOUT)

eco-layout: $(ECO_FINAL)/6_final.gds

eco-top: eco-sources eco-synth eco-layout

# The ECO's new nets and the spares around them, on its final DEF
ECO_IMAGE ?= runs/images/aurochs_dbf_$(ECO).png

.PHONY: eco-image
eco-image: $(ECO_FINAL)/6_final.gds
	@mkdir -p $(dir $(ECO_IMAGE))
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(ECO_FINAL)) \
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=aurochs_dbf THREADS=$(THREADS) SLICE_VIEWS_DIR=$(abspath $(ECO_LAYOUT))/dbf_slice \
	DEF_FILE=$(abspath $(ECO_FINAL))/6_final.def ECO_NET_PREFIX=$(ECO)_ IMAGE_RESOLUTION=0.04 \
	IMAGE_FILE=$(abspath $(ECO_IMAGE)) $(OPENROAD) -exit -no_init -no_splash scripts/eco_image.tcl \
	  > $(ECO_ROOT)/image.log 2>&1 || { tail -20 $(ECO_ROOT)/image.log; exit 1; }
	grep '^eco image' $(ECO_ROOT)/image.log

# ----------------------------------------------------------------------------
# Faults of the ECO's sign-off
# ----------------------------------------------------------------------------

# The patched bench must fail on the frozen design: sign-off plants the base
# RTL in the copy, and the base's final netlist in place of the patched
# synthesis, each in a copy of the project and build of its own.
.PHONY: eco-fault-base-rtl eco-fault-base-netlist
eco-fault-base-rtl:
	cp -r rtl/. $(ECO_SRC)/rtl/

eco-fault-base-netlist:
	cp $(BASE_OUT)/6_final.v $(ECO_SYNTH)/1_synth.v
