# ============================================================================
# handoff.mk : hand-off views of both levels in one folder
# ============================================================================

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_TOP     = $(BUILD)/aurochs_dbf
HANDOFF_SLICE   = $(BUILD)/dbf_slice
HANDOFF_VIEWS   = $(SLICE_VIEWS_DIR)
HANDOFF_REPORTS = $(FLAT_REPORTS)
PHY_VIEW_DIR   := views/element_phy
PHY_VIEW_FILES := element_phy.lef element_phy_ss.lib element_phy_tt.lib element_phy_ff.lib element_phy_stub.v

# ----------------------------------------------------------------------------
# Files taken from the build
# ----------------------------------------------------------------------------

# SOURCE:NAME pairs. The top's GDS is the one merged with the slices, which
# sign-off reads. Both SPEF files of a level come from one extraction, so the
# typical corner takes the slow one, as the slice's typical view does.
HANDOFF_FILES = \
  $(HANDOFF_TOP)/6_final.gds:aurochs_dbf.gds \
  $(HANDOFF_TOP)/6_final.v:aurochs_dbf.v \
  $(HANDOFF_TOP)/6_final_slow.spef:aurochs_dbf_ss.spef \
  $(HANDOFF_TOP)/6_final_slow.spef:aurochs_dbf_tt.spef \
  $(HANDOFF_TOP)/6_final_fast.spef:aurochs_dbf_ff.spef \
  $(HANDOFF_SLICE)/6_final.gds:dbf_slice.gds \
  $(HANDOFF_SLICE)/6_final.v:dbf_slice.v \
  $(HANDOFF_SLICE)/6_final_slow.spef:dbf_slice_ss.spef \
  $(HANDOFF_SLICE)/6_final_slow.spef:dbf_slice_tt.spef \
  $(HANDOFF_SLICE)/6_final_fast.spef:dbf_slice_ff.spef \
  $(HANDOFF_VIEWS)/dbf_slice.lef:dbf_slice.lef \
  $(HANDOFF_VIEWS)/dbf_slice_ss.lib:dbf_slice_ss.lib \
  $(HANDOFF_VIEWS)/dbf_slice_tt.lib:dbf_slice_tt.lib \
  $(HANDOFF_VIEWS)/dbf_slice_ff.lib:dbf_slice_ff.lib \
  $(HANDOFF_REPORTS)_ss.rpt:flat_timing_ss.rpt \
  $(HANDOFF_REPORTS)_ff.rpt:flat_timing_ff.rpt

# The flat timing reports must be newer than every netlist and SPEF they time.
HANDOFF_TIMED = $(foreach dir,$(HANDOFF_TOP) $(HANDOFF_SLICE),$(addprefix $(dir)/,6_final.v 6_final_slow.spef 6_final_fast.spef))

.PHONY: handoff handoff-collect

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# After make signoff both layouts are up to date, so the first two steps only
# confirm them.
handoff:
	$(MAKE) --no-print-directory gds LEVEL=dbf_slice
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory handoff-collect

handoff-collect:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)

	@for pair in $(HANDOFF_FILES); do \
	  source=$${pair%:*}; name=$${pair##*:}; \
	  test -s $$source || { echo "handoff: $$source is missing or empty"; exit 1; }; \
	  cp $$source $(HANDOFF)/$$name || exit 1; \
	done
	@for level in $(HANDOFF_TOP) $(HANDOFF_SLICE); do \
	  cmp -s $$level/6_final_slow.spef $$level/6_final_fast.spef || \
	    { echo "handoff: $$level/6_final_slow.spef and 6_final_fast.spef differ, so they are not one extraction"; exit 1; }; \
	done
	@for report in $(HANDOFF_REPORTS)_ss.rpt $(HANDOFF_REPORTS)_ff.rpt; do \
	  for timed in $(HANDOFF_TIMED); do \
	    test $$report -nt $$timed || { echo "handoff: $$report is older than $$timed (make check-flat-timing)"; exit 1; }; \
	  done; \
	done

	@for level in aurochs_dbf dbf_slice; do \
	  for part in func shift common; do \
	    file=constraints/$$level.$$part.sdc; \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	    cp $$file $(HANDOFF)/$$level.$$part.sdc || exit 1; \
	  done; \
	done
	@grep -H '^ *source ' $(HANDOFF)/*.sdc | while IFS= read -r line; do \
	  path=$$(echo "$$line" | sed -n 's|^[^:]*: *source \(/[^ ]*\)$$|\1|p'); \
	  name=$$(echo "$$line" | sed -n 's|^[^:]*: *source \[file join \[file dirname \[info script\]\] \([^]/]*\)\]$$|\1|p'); \
	  { test -n "$$name" && test -s $(HANDOFF)/$$name; } || { test -n "$$path" && test -s "$$path"; } || \
	    { echo "handoff: $$line sources no file of the hand-off or of this machine"; exit 1; }; \
	done

	python3 $(PHY_VIEW_DIR)/make_views.py --datasheet doc/phy_views.rst --out $(HANDOFF)
	@for name in $(PHY_VIEW_FILES); do \
	  cmp -s $(HANDOFF)/$$name $(PHY_VIEW_DIR)/$$name || \
	    { echo "handoff: $$name from the data sheet differs from $(PHY_VIEW_DIR)/$$name"; exit 1; }; \
	done

	python3 scripts/handoff/port_budget.py --mode-sdc constraints/dbf_slice.func.sdc \
	  --common-sdc constraints/dbf_slice.common.sdc --specification doc/specification.rst \
	  --lef $(HANDOFF)/dbf_slice.lef -o $(HANDOFF)/dbf_slice_port_budget.txt
	cp scripts/handoff/README.txt $(HANDOFF)/README.txt

	@empty=$$(find $(HANDOFF) -type f -empty); test -z "$$empty" || { echo "handoff: empty $$empty"; exit 1; }
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	  test -z "$$(git status --porcelain --untracked-files=no 2>/dev/null)" || commit="$$commit with local changes"; \
	  cd $(HANDOFF) && names=$$(LC_ALL=C ls) && { \
	    echo "# Aurochs-DBF hand-off, commit $$commit: bytes, sha256, file"; \
	    for name in $$names; do \
	      printf '%12d  %s  %s\n' $$(stat -c %s $$name) $$(sha256sum $$name | cut -c1-64) $$name; \
	    done; } > MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 1)) files and MANIFEST in $(HANDOFF)"
