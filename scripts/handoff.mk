# ============================================================================
# handoff.mk : hand-off views of both levels in one folder
# ============================================================================

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_SLICE   = $(BUILD)/dbf_slice
HANDOFF_VIEWS   = $(SLICE_VIEWS_DIR)
HANDOFF_REPORTS = $(FLAT_REPORTS)
PHY_VIEW_DIR   := views/element_phy
PHY_VIEW_FILES := element_phy.lef element_phy_ss.lib element_phy_tt.lib element_phy_ff.lib element_phy_stub.v

# ----------------------------------------------------------------------------
# Die of an ECO
# ----------------------------------------------------------------------------

# The die handed off is the metal-only ECO that HANDOFF_ECO names, routed on
# the base release's final top, and HANDOFF_ECO= hands off the base itself.
# The ECO's sign-off run and flat reports then stand in for the base's, and
# the base is confirmed by its checksums, never rebuilt.
HANDOFF_ECO          ?= eco1
HANDOFF_BASE          = $(BUILD)/aurochs_dbf
HANDOFF_BASE_RELEASE := 1.3
HANDOFF_BASE_COMMIT  := 617db7e
HANDOFF_ECO_DIR       = $(BUILD)/$(HANDOFF_ECO)/layout
HANDOFF_TOP           = $(if $(HANDOFF_ECO),$(HANDOFF_ECO_DIR)/aurochs_dbf,$(HANDOFF_BASE))
TOP_SIGNOFF          ?= $(BUILD)/signoff/aurochs_dbf$(if $(HANDOFF_ECO),_$(HANDOFF_ECO))

# The flat timing check times the ECO's die, into reports of its own, so that
# the base's reports can never pass for the ECO's.
ifneq ($(HANDOFF_ECO),)
FLAT_TOP_DIR ?= $(HANDOFF_TOP)
FLAT_LOG     ?= $(BUILD)/checks/$(HANDOFF_ECO)/flat_timing.log
endif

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

# handoff_list: size, sha256 and name of every file of the current folder
# but MANIFEST, in name order, one a line
handoff_list = for name in $$(LC_ALL=C ls | grep -vx MANIFEST); do \
  printf '%12d  %s  %s\n' $$(stat -c %s $$name) $$(sha256sum $$name | cut -c1-64) $$name; done

.PHONY: handoff handoff-collect handoff-check-sdc handoff-replay handoff-replay-top handoff-replay-tests \
        handoff-check-eco handoff-mask-test

# ----------------------------------------------------------------------------
# Constraints that stand alone
# ----------------------------------------------------------------------------

# Each level's SDC of each mode is written with its port delays counted from
# the clock reference pins of the signed-off layout, which the flow's own
# constraints find through the sign-off installation's procedures. The die is
# resolved flat, as the flat timing check times it, and its file carries the
# slice SRAM derates that flat timing needs. A die reference inside a slice
# is written as the top-level pin ahead of it plus the rest of its clock path
# by corner, which the session selects with aurochs_dbf_corner, so that a
# session with the slices' Liberty views reads the file too.
HANDOFF_REFERENCES = $(BUILD)/handoff_references
SDC_PROCS         := /opt/signoff/sdc.tcl
handoff_title_aurochs_dbf = die, $(if $(filter func,$(2)),functional,scan shift) mode
handoff_title_dbf_slice   = slice partition, $(if $(filter func,$(2)),functional,scan shift) mode
handoff_corner_aurochs_dbf = --corner-variable aurochs_dbf_corner

define handoff_sdc
@mkdir -p $(HANDOFF_REFERENCES)
PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) PHY_VIEWS=$(abspath $(PHY_VIEW_DIR)) \
  SDC_FILE=$(abspath constraints/$(1).$(2).sdc) OUTPUT=$(abspath $(HANDOFF_REFERENCES)/$(1).$(2).txt) \
  SLICE_NETLIST=$(abspath $(HANDOFF_SLICE))/6_final.v SLICE_SPEF=$(abspath $(HANDOFF_SLICE))/6_final_slow.spef \
  TOP_NETLIST=$(abspath $(HANDOFF_TOP))/6_final.v TOP_SPEF=$(abspath $(HANDOFF_TOP))/6_final_slow.spef \
  $(LAYOUT) -exit -no_init -threads $(THREADS) scripts/handoff/resolve_sdc.tcl \
  > $(HANDOFF_REFERENCES)/$(1).$(2).log 2>&1 || { tail -5 $(HANDOFF_REFERENCES)/$(1).$(2).log; exit 1; }
python3 scripts/handoff/standalone_sdc.py --sdc constraints/$(1).$(2).sdc --procs $(SDC_PROCS) \
  --references $(HANDOFF_REFERENCES)/$(1).$(2).txt $(if $(filter aurochs_dbf,$(1)),--append constraints/aurochs_dbf.flat.sdc) \
  --title "$(call handoff_title_$(1),$(1),$(2))" $(handoff_corner_$(1)) -o $(HANDOFF)/$(1).$(2).sdc
endef

# A hand-off SDC that sources anything fails, named.
handoff-check-sdc:
	@test -n "$$(ls $(HANDOFF)/*.sdc 2>/dev/null)" || { echo "handoff: no SDC in $(HANDOFF)"; exit 1; }
	@status=0; for file in $(HANDOFF)/*.sdc; do \
	  if grep -v '^[[:space:]]*#' $$file | grep -Eq '(^|[][;{[:space:]])source[[:space:]]'; then \
	    echo "handoff: $$file sources another file"; status=1; \
	  fi; \
	done; exit $$status

# A timing session that reads only the hand-off folder and the kit's
# libraries must give the flat reports' figures within 1 ps, one session a
# corner.
HANDOFF_REPLAY_LOG ?= $(BUILD)/handoff_replay.log

handoff-replay:
	@mkdir -p $(dir $(HANDOFF_REPLAY_LOG))
	@for corner in ss ff; do \
	  HANDOFF=$(abspath $(HANDOFF)) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	    $(LAYOUT) -exit -no_init -threads $(THREADS) scripts/handoff/replay_flat.tcl \
	    > $(basename $(HANDOFF_REPLAY_LOG))_$$corner.log 2>&1 || echo "replay_flat: exit $$? at $$corner" >> $(basename $(HANDOFF_REPLAY_LOG))_$$corner.log; \
	done
	@python3 scripts/handoff/compare_figures.py --check handoff_flat --flat-report $(HANDOFF)/flat_timing_ss.rpt \
	  --figures $(foreach corner,ss ff,$(basename $(HANDOFF_REPLAY_LOG))_$(corner).log) > $(HANDOFF_REPLAY_LOG) 2>&1; status=$$?; \
	  cat $(HANDOFF_REPLAY_LOG); grep -q '^CHECK handoff_flat PASS ' $(HANDOFF_REPLAY_LOG) && test $$status -eq 0

# The top with each slice as its Liberty view, in the timer that sign-off
# runs, one session a corner. With sign-off's own parasitics and reference
# pins in place of the folder's, the SDC must give the func-mode slack of the
# top's sign-off report within 1 ps. The folder's own figures are shown
# beside, and their session must read the SDC as written.
HANDOFF_STA            ?= sta
HANDOFF_REPLAY_TOP_LOG ?= $(BUILD)/handoff_replay_top.log
replay_top_log          = $(basename $(HANDOFF_REPLAY_TOP_LOG))_$(1).log

handoff-replay-top:
	@mkdir -p $(dir $(HANDOFF_REPLAY_TOP_LOG))
	@for session in ss tt ff signoff_ss signoff_tt signoff_ff; do \
	  corner=$${session#signoff_}; signoff=$$(test $$session = $$corner || echo $(abspath $(TOP_SIGNOFF))); \
	  HANDOFF=$(abspath $(HANDOFF)) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner SIGNOFF_DIR=$$signoff \
	    $(HANDOFF_STA) -exit -no_init -threads $(THREADS) scripts/handoff/replay_top.tcl \
	    > $(call replay_top_log,$$session) 2>&1 || echo "replay_top: exit $$? in session $$session" >> $(call replay_top_log,$$session); \
	done
	@python3 scripts/handoff/compare_figures.py --check handoff_top --signoff-report $(TOP_SIGNOFF)/report.json \
	  --figures $(foreach corner,ss tt ff,$(call replay_top_log,signoff_$(corner))) \
	  --beside $(foreach corner,ss tt ff,$(call replay_top_log,$(corner))) > $(HANDOFF_REPLAY_TOP_LOG) 2>&1; status=$$?; \
	  cat $(HANDOFF_REPLAY_TOP_LOG); grep -q '^CHECK handoff_top PASS ' $(HANDOFF_REPLAY_TOP_LOG) && test $$status -eq 0

# Each replay must also reject a bad copy of the folder: the flat one a moved
# clock reference, the top's a slow slice view at FF and a reference inside a
# slice. The tests read the folder and the top's sign-off run, as the replays
# do, and each writes its work below the build's checks folder.
HANDOFF_REPLAY_TESTS := handoff_replay handoff_replay_top

handoff-replay-tests:
	@status=0; for test in $(HANDOFF_REPLAY_TESTS); do \
	  HANDOFF=$(abspath $(HANDOFF)) TOP_SIGNOFF=$(abspath $(TOP_SIGNOFF)) THREADS=$(THREADS) \
	    WORK=$(abspath $(BUILD))/checks/tests/$$test bash tests/scripts/$${test}_fails.sh \
	    || { echo "handoff: tests/scripts/$${test}_fails.sh failed"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Mask list of an ECO
# ----------------------------------------------------------------------------

# The ECO's GDS against the base's, layer by layer and cell by cell: only
# metal and via layers may differ, and no cell may be added, removed or
# moved. The report lists every layer of the two files by its name in the
# kit's layer map.
MASK_BASE_GDS    ?= $(HANDOFF_BASE)/6_final.gds
MASK_ECO_GDS     ?= $(BUILD)/$(HANDOFF_ECO)/layout/aurochs_dbf/6_final.gds
MASK_LIST_REPORT ?= $(BUILD)/checks/mask_list.txt
MASK_PYTHON      ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-mask-list
check-mask-list:
	@mkdir -p $(dir $(MASK_LIST_REPORT))
	$(MASK_PYTHON) scripts/checks/mask_list.py --base $(MASK_BASE_GDS) --eco $(MASK_ECO_GDS) \
	  --platform $(PLATFORM_DIR) -o $(MASK_LIST_REPORT)

# The failure test on copies of the ECO's die, besides its layouts from the
# kit's cells
handoff-mask-test:
	ECO_GDS=$(abspath $(HANDOFF_TOP))/6_final.gds BASE_GDS=$(abspath $(MASK_BASE_GDS)) \
	  WORK=$(abspath $(BUILD))/checks/tests/mask_list bash tests/scripts/mask_list_fails.sh

# ----------------------------------------------------------------------------
# Base of the ECO
# ----------------------------------------------------------------------------

# The ECO must start from the base's final DEF, carry the base's slice views
# unchanged, and be the layout that its own sign-off run timed. The base's
# files must be those that its sign-off runs judged.
HANDOFF_ECO_SLICE = $(HANDOFF_SLICE)/6_final.gds:6_final.gds \
  $(foreach view,dbf_slice.lef dbf_slice_ss.lib dbf_slice_tt.lib dbf_slice_ff.lib,$(HANDOFF_VIEWS)/$(view):$(view))
HANDOFF_BASE_FILES = $(HANDOFF_BASE)/6_final.gds $(HANDOFF_BASE)/6_final.def \
  $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_SLICE)/6_final.def
HANDOFF_BASE_REPORTS = $(BUILD)/signoff/aurochs_dbf/report.json $(BUILD)/signoff/dbf_slice/report.json

handoff-check-eco:
	@test -n "$(HANDOFF_ECO)" || { echo "handoff: HANDOFF_ECO names no ECO"; exit 1; }
	@for name in start.def 6_final.def 6_final.gds 6_final.v 6_final_slow.spef 6_final_fast.spef; do \
	  test -s $(HANDOFF_TOP)/$$name || { echo "handoff: no $(HANDOFF_TOP)/$$name (make eco-top ECO=$(HANDOFF_ECO))"; exit 1; }; \
	done
	@cmp -s $(HANDOFF_TOP)/start.def $(HANDOFF_BASE)/6_final.def || \
	  { echo "handoff: $(HANDOFF_ECO) did not start from $(HANDOFF_BASE)/6_final.def"; exit 1; }
	@for pair in $(HANDOFF_ECO_SLICE); do \
	  cmp -s $${pair%:*} $(HANDOFF_ECO_DIR)/dbf_slice/$${pair##*:} || \
	    { echo "handoff: $(HANDOFF_ECO_DIR)/dbf_slice/$${pair##*:} is not $${pair%:*}"; exit 1; }; \
	done
	python3 scripts/handoff/signed_off.py --report $(TOP_SIGNOFF)/report.json --name aurochs_dbf_$(HANDOFF_ECO) \
	  --file $(HANDOFF_TOP)/6_final.def --if-recorded $(HANDOFF_TOP)/6_final.gds
	python3 scripts/handoff/signed_off.py --report $(HANDOFF_BASE_REPORTS) --file $(HANDOFF_BASE_FILES)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# After make signoff both layouts are up to date, so the first two steps of
# the base's hand-off only confirm them. An ECO's hand-off checks its base
# instead, since the layout stages would rebuild the frozen base on any newer
# flow script.
handoff:
	$(if $(HANDOFF_ECO),,$(MAKE) --no-print-directory gds LEVEL=dbf_slice)
	$(if $(HANDOFF_ECO),,$(MAKE) --no-print-directory top-gds)
	$(if $(HANDOFF_ECO),$(MAKE) --no-print-directory handoff-check-eco)
	$(MAKE) --no-print-directory handoff-collect
	$(MAKE) --no-print-directory handoff-replay
	$(MAKE) --no-print-directory handoff-replay-top
	$(MAKE) --no-print-directory handoff-replay-tests
	$(if $(HANDOFF_ECO),$(MAKE) --no-print-directory handoff-mask-test)

# The spare report reads the die's final views, the ECO's where there is one.
handoff-collect: TOP_FINAL_NETLIST = $(HANDOFF_TOP)/6_final.v
handoff-collect: TOP_FINAL_DEF     = $(HANDOFF_TOP)/6_final.def
handoff-collect: TOP_FINAL_GDS     = $(HANDOFF_TOP)/6_final.gds

handoff-collect:
	@test "$(abspath $(FLAT_TOP_DIR))" = "$(abspath $(HANDOFF_TOP))" || \
	  { echo "handoff: the flat reports time $(FLAT_TOP_DIR), not $(HANDOFF_TOP)"; exit 1; }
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

	$(call handoff_sdc,aurochs_dbf,func)
	$(call handoff_sdc,aurochs_dbf,shift)
	$(call handoff_sdc,dbf_slice,func)
	$(call handoff_sdc,dbf_slice,shift)
	$(MAKE) --no-print-directory handoff-check-sdc

	python3 $(PHY_VIEW_DIR)/make_views.py --datasheet doc/phy_views.rst --out $(HANDOFF)
	@for name in $(PHY_VIEW_FILES); do \
	  cmp -s $(HANDOFF)/$$name $(PHY_VIEW_DIR)/$$name || \
	    { echo "handoff: $$name from the data sheet differs from $(PHY_VIEW_DIR)/$$name"; exit 1; }; \
	done

	python3 scripts/handoff/port_budget.py --mode-sdc constraints/dbf_slice.func.sdc \
	  --common-sdc constraints/dbf_slice.common.sdc --specification doc/specification.rst \
	  --lef $(HANDOFF)/dbf_slice.lef -o $(HANDOFF)/dbf_slice_port_budget.txt
	cp scripts/handoff/README.txt $(HANDOFF)/README.txt

	python3 scripts/spare_report.py $(foreach level,slice top,$(spare_views_$(level))) -o $(HANDOFF)/spare_report.rst
	@cmp -s $(HANDOFF)/spare_report.rst $(SPARE_REPORT) || \
	  echo "handoff: $(SPARE_REPORT) differs from this build's spare report$(if $(HANDOFF_ECO), of $(HANDOFF_ECO)'s views, (make spare-report, then commit it))"

	$(if $(HANDOFF_ECO),$(MAKE) --no-print-directory check-mask-list MASK_ECO_GDS=$(HANDOFF_TOP)/6_final.gds \
	  MASK_LIST_REPORT=$(HANDOFF)/mask_list.txt)
	$(if $(HANDOFF_ECO),python3 scripts/handoff/signed_off.py --report $(HANDOFF_BASE_REPORTS) \
	  --file $(HANDOFF_BASE_FILES) --commit $(HANDOFF_BASE_COMMIT) -o $(HANDOFF)/base_sha256.txt \
	  --title "Base of $(HANDOFF_ECO): final top and slice of release $(HANDOFF_BASE_RELEASE)")

	@empty=$$(find $(HANDOFF) -type f -empty); test -z "$$empty" || { echo "handoff: empty $$empty"; exit 1; }
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	  test -z "$$(git status --porcelain --untracked-files=no 2>/dev/null)" || commit="$$commit with local changes"; \
	  cd $(HANDOFF) && { \
	    echo "# Aurochs-DBF hand-off$(if $(HANDOFF_ECO), of $(HANDOFF_ECO) on release $(HANDOFF_BASE_RELEASE)), commit $$commit: bytes, sha256, file"; \
	    $(handoff_list); } > MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 1)) files and MANIFEST in $(HANDOFF)"
