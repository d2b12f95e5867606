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
# Patched copy
# ----------------------------------------------------------------------------

$(ECO_ROOT)/src.sum: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/design_json.py,$(ECO))

# The cases are generated again by the copy's own model, so that a model
# change of the test patch reaches them.
$(ECO_DESIGN): $(ECO_ROOT)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases > /dev/null
	python3 eco/design_json.py --base designs/aurochs_dbf.json --copy $(ECO_SRC) --out $@

eco-sources: $(ECO_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The base's synthesis script and settings, on the copy's RTL. Sign-off
# proves the ECO's netlist equal to this one.
ECO_RTL = $(ECO_SRC)/rtl/pkg/dbf_pkg.sv $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
          $(sort $(wildcard $(ECO_SRC)/rtl/mem/*.sv)) $(ECO_SRC)/rtl/slice/dbf_slice.sv \
          $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) views/element_phy/element_phy_stub.v

# A target of its own, since the synthesis rule of the sub-make writes the
# netlist, and only its content stamp decides whether it runs.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth LEVEL=aurochs_dbf OUT=$(ECO_SYNTH) RTL="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Change list on the base's final database
# ----------------------------------------------------------------------------

$(ECO_ROOT)/layout.sum: $(TOP_LAYOUT)/6_final.odb $(TOP_OUT)/6_final.def FORCE
	$(call stamp,$(TOP_LAYOUT)/6_final.odb $(TOP_OUT)/6_final.def $(ECO_LIST) eco/metal_eco.tcl \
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
	cp $(TOP_OUT)/6_final.v $(ECO_SYNTH)/1_synth.v
