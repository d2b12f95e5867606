# ============================================================================
# checks.mk : project checks outside sign-off
# ============================================================================

include tools/checks.mk

BUILD        ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS_DIR   := $(BUILD)/checks
CHECK        := python3 scripts/checks

CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS   := $(CELL_LEFS) $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64, \
                  $(PLATFORM_DIR)/lef/$(macro).lef)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The die handed off is the final top of the ECO that DIE_ECO names, or the
# base's final top when DIE_ECO is empty. Flat timing, the die's scan shift,
# the gate reset run, the PHY drop and the top's spares judge that die. The
# checks of the base's synthesis and placement and of the slice read the base
# whatever DIE_ECO says, and the SRAM clocks are judged on both tops.
DIE_ECO     ?= eco1
DIE_TOP_DIR := $(if $(DIE_ECO),$(BUILD)/$(DIE_ECO)/layout/aurochs_dbf,$(BUILD)/aurochs_dbf)
export DIE_ECO

SLICE_NETLIST    ?= $(BUILD)/dbf_slice/1_synth.v
TOP_NETLIST      ?= $(BUILD)/aurochs_dbf/1_synth.v
SLICE_PLACED_DEF ?= $(BUILD)/dbf_slice/3_3_place.def
SLICE_ROUTED_DEF ?= $(BUILD)/dbf_slice/6_final.def
TOP_PLACED_DEF   ?= $(BUILD)/aurochs_dbf/layout/3_3_place.def
SLICE_ABSTRACT   ?= $(BUILD)/dbf_slice/dbf_slice.lef
STITCHED_NETLIST ?= $(BUILD)/dbf_slice/3_2_stitch.v
SCAN_CHAINS      ?= $(BUILD)/dbf_slice/3_2_scan_chains.txt
IR_DIR           ?= $(BUILD)/signoff/aurochs_dbf$(DIE_ECO:%=_%)/ir
IR_LIBERTY       ?= views/element_phy/element_phy_tt.lib
FLAT_TOP_DIR     ?= $(DIE_TOP_DIR)
FLAT_SLICE_DIR   ?= $(BUILD)/dbf_slice
FLAT_SDC         ?= constraints/aurochs_dbf.func.sdc
FLAT_LOG         ?= $(CHECKS_DIR)/flat_timing.log
FLAT_CHECK       ?= flat_timing
FLAT_REPORTS     ?= $(basename $(FLAT_LOG))

TOP_STITCHED_NETLIST ?= $(BUILD)/aurochs_dbf/layout/3_2_stitch.v
TOP_SCAN_CHAINS      ?= $(BUILD)/aurochs_dbf/layout/3_2_scan_chains.txt
SLICE_FINAL_NETLIST  ?= $(BUILD)/dbf_slice/6_final.v
TOP_FINAL_NETLIST    ?= $(DIE_TOP_DIR)/6_final.v
BASE_FINAL_NETLIST   ?= $(BUILD)/aurochs_dbf/6_final.v
SLICE_FINAL_DEF      ?= $(BUILD)/dbf_slice/6_final.def
TOP_FINAL_DEF        ?= $(DIE_TOP_DIR)/6_final.def
SLICE_FINAL_GDS      ?= $(BUILD)/dbf_slice/6_final.gds
TOP_FINAL_GDS        ?= $(DIE_TOP_DIR)/6_final.gds
SLICE_SPARE_BOXES    ?= $(BUILD)/dbf_slice/3_1_spares.boxes
TOP_SPARE_BOXES      ?= $(BUILD)/aurochs_dbf/layout/3_1_spares.boxes
TOP_CHANGES          ?= $(if $(DIE_ECO),eco/$(DIE_ECO)/$(DIE_ECO).changes)

# The base's chain list holds for the ECO's netlist, which keeps every flop,
# the spares among them, on its chain. The base die shifts and resets on its
# stitched and synthesized netlists as in release 1.3.
DIE_SCAN_NETLIST     ?= $(if $(DIE_ECO),$(TOP_FINAL_NETLIST),$(TOP_STITCHED_NETLIST))
DIE_RESET_NETLIST    ?= $(if $(DIE_ECO),$(TOP_FINAL_NETLIST),$(TOP_NETLIST))
DIE_RESET_STITCHED   ?= $(if $(DIE_ECO),yes)

# need FILES,CHECK: a missing input fails that check
need = @for file in $(1); do test -f $$file || { echo "CHECK $(2) FAIL - - (missing $$file)"; exit 1; }; done

CHECK_TARGETS := check-flat-timing check-flat-scan-enable check-slvt-share check-utilization-placed \
                 check-utilization-routed check-channels check-output-latency check-reset-sim check-reset-sim-gates \
                 check-scan-shift check-scan-shift-die check-phy-ir check-slice-invariants check-sram-clocks check-spares check-mask-list

.PHONY: checks test-checks $(CHECK_TARGETS)

# ----------------------------------------------------------------------------
# Structure and layout
# ----------------------------------------------------------------------------

# The bump list that the grid stage wrote from a die's own bump sites equals
# the committed sign-off sources of that die (DIE, default aurochs_dbf).
BUMP_DIE ?= $(or $(DIE),aurochs_dbf)
check-bump-list:
	@test -f $(BUILD)/$(BUMP_DIE)/layout/power_sources.toml \
	  || { echo "CHECK bump_list FAIL no bump list in $(BUILD)/$(BUMP_DIE)/layout"; exit 1; }
	@if cmp -s $(BUILD)/$(BUMP_DIE)/layout/power_sources.toml signoff/$(BUMP_DIE).sources.toml; then \
	  echo "CHECK bump_list PASS 0 0 ($(BUMP_DIE): the grid's bumps equal signoff/$(BUMP_DIE).sources.toml)"; \
	else \
	  echo "CHECK bump_list FAIL bump list differs ($(BUMP_DIE): grid's bumps against signoff/$(BUMP_DIE).sources.toml)"; exit 1; \
	fi

check-slvt-share:
	$(CHECK)/slvt_share.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST) --limit 35

# The routed slice must sit at 53% of its core, within a point.  The
# specification keeps 10% of the synthesized and scan-swapped cell area,
# 500 um2 or 2.3 points of the 148.23 um core, for repair, hold buffers and
# the clock tree.  A placed slice has spent none or part of it, so it must
# lie between 52% less that allowance and the routed ceiling.
check-utilization-placed:
	$(CHECK)/utilization.py --def $(SLICE_PLACED_DEF) --lef $(SLICE_LEFS) --band 49.7 54

check-utilization-routed:
	$(CHECK)/utilization.py --def $(SLICE_ROUTED_DEF) --lef $(SLICE_LEFS) --band 52 54

check-channels:
	$(CHECK)/channels.py --def $(TOP_PLACED_DEF) --lef $(SLICE_ABSTRACT) --limit 12

check-output-latency:
	$(CHECK)/output_latency.py --netlist $(TOP_NETLIST) --lef $(CELL_LEFS) --limit 4

check-phy-ir:
	$(CHECK)/phy_ir.py --ir-dir $(IR_DIR) --liberty $(IR_LIBERTY) --limit 1.5

# Both levels flat, with each slice's SPEF under its instance, at SS for setup
# and FF for hold. The result line comes from the script, and a run that ends
# without one fails. The reports of each corner are written beside the log
# (flat_timing_ss.rpt, flat_timing_ff.rpt).
.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(dir $(FLAT_LOG))
	@PLATFORM_DIR=$(PLATFORM_DIR) PHY_VIEWS=$(abspath views/element_phy) SDC_FILE=$(abspath $(FLAT_SDC)) \
	  FLAT_CHECK=$(FLAT_CHECK) \
	  FLAT_SDC_FILE=$(abspath constraints/aurochs_dbf.flat.sdc) \
	  REPORT_PREFIX=$(abspath $(FLAT_REPORTS)) \
	  TOP_NETLIST=$(abspath $(FLAT_TOP_DIR))/6_final.v SLICE_NETLIST=$(abspath $(FLAT_SLICE_DIR))/6_final.v \
	  TOP_SPEF_SLOW=$(abspath $(FLAT_TOP_DIR))/6_final_slow.spef TOP_SPEF_FAST=$(abspath $(FLAT_TOP_DIR))/6_final_fast.spef \
	  SLICE_SPEF_SLOW=$(abspath $(FLAT_SLICE_DIR))/6_final_slow.spef SLICE_SPEF_FAST=$(abspath $(FLAT_SLICE_DIR))/6_final_fast.spef \
	  $(LAYOUT) -exit -no_init -threads $(THREADS) scripts/checks/flat_timing.tcl > $(FLAT_LOG) 2>&1; status=$$?; \
	  line=$$(grep '^CHECK $(FLAT_CHECK) ' $(FLAT_LOG) | tail -1); \
	  if [ -z "$$line" ]; then echo "CHECK $(FLAT_CHECK) FAIL - 0 (no result, exit $$status, see $(FLAT_LOG))"; exit 1; fi; \
	  echo "$$line"; grep -A16 '^flat timing summary\|^scan enable summary' $(FLAT_LOG) || true; \
	  case "$$line" in *" PASS "*) test $$status -eq 0 ;; *) exit 1 ;; esac

# The scan enable's transitions in shift mode, on the same flat views: every
# SE pin of a scan flop or clock gate in both levels must end a path from
# scan_en, with no setup miss at SS or hold miss at FF.
SCAN_ENABLE_SDC ?= constraints/aurochs_dbf.shift.sdc
SCAN_ENABLE_LOG ?= $(CHECKS_DIR)/flat_scan_enable.log

.PHONY: check-flat-scan-enable
check-flat-scan-enable:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_CHECK=flat_scan_enable FLAT_SDC=$(SCAN_ENABLE_SDC) \
	  FLAT_LOG=$(SCAN_ENABLE_LOG)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every SRAM clock pin of both levels must trace back to clk through buffers
# and inverters alone, so that no clock gate can hold an SRAM still.
SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeram7_64x28

check-sram-clocks:
	$(CHECK)/sram_clocks.py --netlist $(SLICE_FINAL_NETLIST) $(sort $(BASE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)) \
	  --lef $(CELL_LEFS) $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) --srams $(SRAMS) --clock clk

# Clock arrival at registers, by gate, and at SRAMs, with the slack of the
# gate enables and each gate's distance from its registers' centroid, on each
# level's final database. The mode is functional unless
# CLOCK_MODE names another of the level's SDC files, and each SPEF pair is SS,
# then FF. A report is not a check, but a run that cannot read all of its
# inputs ends with an error and leaves no report.
CLOCK_MODE        ?= func
CLOCK_SLICE_DIR   ?= $(BUILD)/dbf_slice
CLOCK_TOP_DIR     ?= $(BUILD)/aurochs_dbf/layout
CLOCK_VIEWS_DIR   ?= $(CLOCK_SLICE_DIR)
CLOCK_SLICE_SPEF  ?= $(CLOCK_SLICE_DIR)/6_final_slow.spef $(CLOCK_SLICE_DIR)/6_final_fast.spef
CLOCK_TOP_SPEF    ?= $(CLOCK_TOP_DIR)/6_final_slow.spef $(CLOCK_TOP_DIR)/6_final_fast.spef

# run_clock_report LEVEL,DATABASE_DIR,SPEF_PAIR,NAME
define run_clock_report
	@mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/clock_report_$(4).txt
	@FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) THREADS=$(THREADS) \
	  SDC_FILE=$(abspath constraints/$(1).$(CLOCK_MODE).sdc) SLICE_VIEWS_DIR=$(abspath $(CLOCK_VIEWS_DIR)) \
	  SPEF_SLOW=$(abspath $(word 1,$(3))) SPEF_FAST=$(abspath $(word 2,$(3))) \
	  REPORT_FILE=$(abspath $(CHECKS_DIR))/clock_report_$(4).txt \
	  $(LAYOUT) -exit -no_init scripts/checks/clock_report.tcl > $(CHECKS_DIR)/clock_report_$(4).log 2>&1 \
	  || { grep '^CLOCK REPORT FAIL' $(CHECKS_DIR)/clock_report_$(4).log || tail -5 $(CHECKS_DIR)/clock_report_$(4).log; \
	       echo "clock report of $(1) failed, see $(CHECKS_DIR)/clock_report_$(4).log"; exit 1; }
	@test -s $(CHECKS_DIR)/clock_report_$(4).txt || { echo "clock report of $(1) not written"; exit 1; }
	@cat $(CHECKS_DIR)/clock_report_$(4).txt
endef

# Registers behind the clock gates of each level's synthesized netlist, gate
# by gate (a report, not a check).
.PHONY: gate-report
gate-report:
	$(call need,$(SLICE_NETLIST) $(TOP_NETLIST),gate_report)
	python3 scripts/gate_count.py $(SLICE_NETLIST) $(TOP_NETLIST)

.PHONY: clock-report
clock-report:
	$(call run_clock_report,dbf_slice,$(CLOCK_SLICE_DIR),$(CLOCK_SLICE_SPEF),slice)
	$(call run_clock_report,aurochs_dbf,$(CLOCK_TOP_DIR),$(CLOCK_TOP_SPEF),top)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare of each level's plan (flow/settings/LEVEL.spares) must be in the
# final netlist, DEF and GDS, FIXED inside its cluster's box, its gate inputs
# on the cluster's tie and its outputs open, its flops clocked from the port
# outside every clock gate and stitched into a chain, and each cluster must
# hold the plan's count of every kind (scripts/checks/spares.py). SPARE_LEVELS
# names the levels, slice and top, and the spare report reads the same views.
SPARE_LEVELS ?= slice top
TOP_LEFS     := $(CELL_LEFS) $(SLICE_ABSTRACT) views/element_phy/element_phy.lef \
                $(foreach macro,fakeram_256x64 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)

spare_views_slice = --level dbf_slice --plan flow/settings/dbf_slice.spares --netlist $(SLICE_FINAL_NETLIST) \
  --def $(SLICE_FINAL_DEF) --gds $(SLICE_FINAL_GDS) --boxes $(SLICE_SPARE_BOXES) --chains $(SCAN_CHAINS) \
  --lef $(SLICE_LEFS)
spare_views_top = --level aurochs_dbf --plan flow/settings/aurochs_dbf.spares --netlist $(TOP_FINAL_NETLIST) \
  --def $(TOP_FINAL_DEF) --gds $(TOP_FINAL_GDS) --boxes $(TOP_SPARE_BOXES) --chains $(TOP_SCAN_CHAINS) \
  $(TOP_CHANGES:%=--changes %) --lef $(TOP_LEFS)
SPARE_VIEWS = $(foreach level,$(SPARE_LEVELS),$(spare_views_$(level)))

check-spares:
	@test -n "$(strip $(SPARE_VIEWS))" || { echo "CHECK spares FAIL - 0 (SPARE_LEVELS names no level: $(SPARE_LEVELS))"; exit 1; }
	$(CHECK)/spares.py $(SPARE_VIEWS)

# The spares of each level's final database by cluster, a report, not a check,
# into the committed doc/spare_report.rst. When the hand-off folder exists and
# the report holds both levels, its copy there and its MANIFEST line are
# written anew; make handoff-collect writes that copy itself.
SPARE_REPORT ?= doc/spare_report.rst

.PHONY: spare-report
spare-report:
	@test -n "$(strip $(SPARE_VIEWS))" || { echo "spare-report: SPARE_LEVELS names no level: $(SPARE_LEVELS)"; exit 1; }
	python3 scripts/spare_report.py $(SPARE_VIEWS) -o $(SPARE_REPORT)
	@if [ "$(sort $(SPARE_LEVELS))" = "slice top" ] && [ -f $(HANDOFF)/MANIFEST ]; then \
	  cp $(SPARE_REPORT) $(HANDOFF)/spare_report.rst && \
	  list=$$(cd $(HANDOFF) && $(handoff_list)) && { head -1 $(HANDOFF)/MANIFEST; echo "$$list"; } > $(HANDOFF)/MANIFEST.new && \
	  mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST && echo "spare-report: also in $(HANDOFF), MANIFEST listed anew"; \
	else echo "spare-report: $(HANDOFF) left as it is (no MANIFEST there, or SPARE_LEVELS is not slice and top)"; fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit ships RVT models only.  The LVT and SLVT cells behave the same, so
# renamed copies stand in for them.
CELL_MODELS := $(CHECKS_DIR)/cells
STDCELL_DIR := $(PLATFORM_DIR)/verilog/stdcell

$(CELL_MODELS)/models.f:
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(STDCELL_DIR)/empty.v $(@D)/
	for model in $(STDCELL_DIR)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$model); cp $$model $(@D)/$$name; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(echo $$name | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	ls $(abspath $(@D))/*.v | sed 's/^/-v /' > $@

RESET_RTL := rtl/pkg/dbf_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/mem/*.sv sim/macros/*.v rtl/slice/*.sv rtl/top/*.sv))
RESET_TB  := tests/reset/element_phy_lock.sv tests/reset/tb_reset.sv
MACRO_MODELS := $(sort $(wildcard sim/macros/*.v))

check-reset-sim: $(CELL_MODELS)/models.f
	$(call simulate,tb_reset,$(CHECKS_DIR)/reset_rtl, \
	  $(abspath $(RESET_RTL) $(RESET_TB)) -f $(abspath $<))
	@$(CHECK)/sim_verdict.py reset_sim $(CHECKS_DIR)/reset_rtl/sim.log $$(cat $(CHECKS_DIR)/reset_rtl/sim.status)

# The die's top with the synthesized slice. The bench holds scan_en and
# scan_in low; a stitched top's scan_out is judged as data (+stitched).
check-reset-sim-gates: $(CELL_MODELS)/models.f
	$(call need,$(DIE_RESET_NETLIST) $(SLICE_NETLIST),reset_sim_gates)
	$(call simulate,tb_reset,$(CHECKS_DIR)/reset_gates, \
	  $(GATE_SIM_OPTIONS) +check=reset_sim_gates $(if $(DIE_RESET_STITCHED),+stitched) \
	  $(abspath rtl/pkg/dbf_pkg.sv $(DIE_RESET_NETLIST) $(SLICE_NETLIST) $(MACRO_MODELS) $(RESET_TB)) -f $(abspath $<))
	@$(CHECK)/sim_verdict.py reset_sim_gates $(CHECKS_DIR)/reset_gates/sim.log $$(cat $(CHECKS_DIR)/reset_gates/sim.status)

# The chain list sets each chain's length.  The stitch makes every chain
# non-inverting, so the pattern must come out as it went in.
check-scan-shift: $(CELL_MODELS)/models.f
	$(call need,$(STITCHED_NETLIST) $(SCAN_CHAINS),scan_shift)
	$(call simulate,tb_scan_shift,$(CHECKS_DIR)/scan, \
	  $(GATE_SIM_OPTIONS) $$(awk '!/^#/ { count[$$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' \
	  $(abspath $(SCAN_CHAINS))) $(abspath $(STITCHED_NETLIST) $(MACRO_MODELS) tests/scan/tb_scan_shift.sv) -f $(abspath $<))
	@$(CHECK)/sim_verdict.py scan_shift $(CHECKS_DIR)/scan/sim.log $$(cat $(CHECKS_DIR)/scan/sim.status)

# Every die chain from its top port, through the slice chains as placed in the
# top.  A slice entry in the top list counts as that slice chain's flops.
# The PHY stub leaves lock floating, which only reaches flop data inputs that
# shift mode does not select.
DIE_CHAINS := $(CHECKS_DIR)/scan_die_chains.args
PHY_STUB   := views/element_phy/element_phy_stub.v

check-scan-shift-die: $(CELL_MODELS)/models.f
	$(call need,$(DIE_SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(STITCHED_NETLIST) $(SCAN_CHAINS),scan_shift_die)
	@reason=$$(python3 tests/scan/die_chains.py $(SCAN_CHAINS) $(TOP_SCAN_CHAINS) 2>&1 > $(DIE_CHAINS)) || \
	  { echo "CHECK scan_shift_die FAIL - - ($$reason)"; exit 1; }
	$(call simulate,tb_scan_shift_die,$(CHECKS_DIR)/scan_die, \
	  $(GATE_SIM_OPTIONS) $$(cat $(abspath $(DIE_CHAINS))) $(abspath $(DIE_SCAN_NETLIST) $(STITCHED_NETLIST) \
	  $(MACRO_MODELS) $(PHY_STUB) tests/scan/tb_scan_shift_die.sv) -f $(abspath $<))
	@$(CHECK)/sim_verdict.py scan_shift_die $(CHECKS_DIR)/scan_die/sim.log $$(cat $(CHECKS_DIR)/scan_die/sim.status)

# ----------------------------------------------------------------------------
# Slice invariants
# ----------------------------------------------------------------------------

# The checkers of tb/slice_invariants.sv are bound into the slice units, which
# the sign-off testbench may not reach, so they run here on the RTL of the die.
# A run is TEST or TEST:CASE.  The switch run needs a two-state start and is
# left out.
SLICE_INVARIANT_RTL  ?= $(RESET_RTL)
SLICE_INVARIANT_TB   := tb/element_phy_pkg.sv tb/ahb_master.sv tb/carrier_feeder.sv tb/element_phy_model.sv \
                        tb/slice_invariants.sv tb/tb_aurochs_dbf.sv
SLICE_INVARIANT_RUNS ?= workload early:rst_clk rst_clk rst_hclk double underflow malformed carriers128 wide \
                        last_edge ahb
SLICE_INVARIANT_DIR  := $(CHECKS_DIR)/slice_invariants

# The testbench opens tests/cases/CASE from its working folder, so every run
# folder gets a link to the cases before the simulator starts.
define slice_invariant_run
$(call simulate,tb_aurochs_dbf,$(SLICE_INVARIANT_DIR)/$(firstword $(subst :, ,$(1))), \
  $$(ln -s $(abspath tests) tests) +fill_weights +test=$(firstword $(subst :, ,$(1))) \
  $(addprefix +case=,$(word 2,$(subst :, ,$(1)))) -f $(abspath $(SLICE_INVARIANT_DIR)/files.f))

endef

check-slice-invariants: $(CELL_MODELS)/models.f
	$(call need,$(SLICE_INVARIANT_RTL) $(SLICE_INVARIANT_TB),slice_invariants)
	@mkdir -p $(SLICE_INVARIANT_DIR)
	@echo $(abspath $(SLICE_INVARIANT_RTL) $(SLICE_INVARIANT_TB)) -f $(abspath $<) | tr ' ' '\n' \
	  > $(SLICE_INVARIANT_DIR)/files.f
	$(foreach run,$(SLICE_INVARIANT_RUNS),$(call slice_invariant_run,$(run)))
	@$(CHECK)/bench_runs.py --name slice_invariants --dir $(SLICE_INVARIANT_DIR) --checker 'u_(port_)?invariants' \
	  $(foreach run,$(SLICE_INVARIANT_RUNS),$(firstword $(subst :, ,$(run))))

# ----------------------------------------------------------------------------
# All checks and their failure tests
# ----------------------------------------------------------------------------

# Every check runs, and any failure fails the target
checks:
	@echo "checks: die $(if $(DIE_ECO),of $(DIE_ECO),of the base) in $(DIE_TOP_DIR)"
	@$(MAKE) --no-print-directory -k $(CHECK_TARGETS)

CHECK_TESTS := $(foreach name,slvt_share utilization channels output_latency reset_sim reset_sim_gates scan_shift \
                 scan_shift_die phy_ir slice_invariants handoff_sdc sram_clocks spares mask_list, \
                 tests/scripts/$(name)_fails.sh)

test-checks:
	@passed=0; failed=0; for test in $(CHECK_TESTS); do \
	  if bash $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$test"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
