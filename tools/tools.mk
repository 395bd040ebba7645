# ============================================================================
# tools.mk: tool commands, kit files and stage recipes
# ============================================================================

SYNTH  := gatesyn
PNR    := laypnr
SIM    := poppy
EQUIV  := eqcheck

THREADS ?= 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours. The first gives every flop, and the last (SLVT) is held
# to a quarter of the cells by its leakage price in synthesis.
VT_FLAVOURS    := LVT RVT SLVT
VT_SUFFIX_LVT  := L
VT_SUFFIX_RVT  := R
VT_SUFFIX_SLVT := SL

# Standard cells of one corner (SS, TT or FF)
kit_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

MACRO_NAMES := fakeregfile_128x64 fakeram_256x64 fakeram_32x46

# The macros have one typical view, which serves every corner.
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

# At the top the tile's own views join them, one for each corner.
SLOW_LIB_FILES    := $(strip $(call kit_libs,SS) $(MACRO_LIBS) $(BLOCK_LIB_SS))
TYPICAL_LIB_FILES := $(strip $(call kit_libs,TT) $(MACRO_LIBS) $(BLOCK_LIB_TT))
FAST_LIB_FILES    := $(strip $(call kit_libs,FF) $(MACRO_LIBS) $(BLOCK_LIB_FF))
MACRO_LEFS        += $(BLOCK_LEFS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF   := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_1x_220121a.lef)
SC_GDS   := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_220121a.gds)

SETRC_FILE := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

# Behavioral cell models, RVT only, so a netlist for simulation names every
# cell by its RVT twin
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
                 INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v \
                 OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

# The platform's bar on the smallest cells, then every flop without a scan
# twin (Q output, set and reset, falling edge), latches, scan flops and clock
# gates, which only the layout scripts place, and flops of the other flavours.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                  DFFASRHQNx1* DFFLQN* DHL* DLL* \
                  $(foreach vt,$(wordlist 2,9,$(VT_FLAVOURS)),DFF*_ASAP7_75t_$(VT_SUFFIX_$(vt)))

# Physical cells that carry no logic
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# Share by which a leakier flavour of a cell counts as larger in synthesis
SYNTH_LEAK_PRICE ?= 0.04

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SETTINGS = $(SYNTH) $(SLOW_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE)

# $(1) top, $(2) RTL files, $(3) SDC, $(4) netlist, $(5) report folder,
# $(6) stage folder for equivalence hints, $(7) log
define run_synthesis
	@mkdir -p $(dir $(4)) $(5) $(dir $(7))
	@rm -rf $(6)
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' \
	SYNTH_LIBS='$(SLOW_LIB_FILES)' SYNTH_LEFS='$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_LEVEL='$(LEVEL)' \
	SYNTH_NETLIST='$(4)' SYNTH_REPORTS='$(5)' SYNTH_STAGES='$(6)' \
	$(SYNTH) tools/synth.tcl > $(7) 2>&1 || { tail -n 30 $(7); exit 1; }
	@cat $(5)/results.txt $(5)/threshold.txt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Settings of the layout tool that OpenROAD's commands do not reach, which
# every stage sources; its checksum is part of the settings stamp.
LAYOUT_HOOK := tools/layout_hook.tcl

LAYOUT_SETTINGS = $(PNR) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(firstword $(shell sha256sum $(LAYOUT_HOOK)))

# The timer's warnings on a hardened block's model that the view constraint
# check notes and does not count: pins that one net drives (STA-3792) and
# pins that ties hold (STA-3793), which the model cannot tell apart
VIEW_NOTED_WARNINGS := STA-3792 STA-3793

# Kit and design variables that every layout script reads
LAYOUT_ENV = LEVEL='$(LEVEL)' DESIGN_NAME='$(DESIGN)' RESULTS_DIR='$(RESULTS)' BLOCK_GDS='$(BLOCK_GDS)' \
  PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)' \
  MACRO_LEFS='$(MACRO_LEFS)' SC_GDS='$(SC_GDS)' \
  LIB_FILES='$(SLOW_LIB_FILES)' TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES)' \
  FAST_LIB_FILES='$(FAST_LIB_FILES)' SETRC_FILE='$(SETRC_FILE)' \
  RCX_RULES='$(RCX_RULES)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  NETLIST='$(RESULTS)/1_synth.v' SDC_FILE='$(RESULTS)/1_synth.sdc' \
  SHIFT_SDC_FILE='$(SHIFT_SDC)' THREADS='$(THREADS)' VIEW_NOTED_WARNINGS='$(VIEW_NOTED_WARNINGS)' \
  LAYOUT_HOOK='$(LAYOUT_HOOK)'

# A Tcl script of the project's checks in the layout tool
LAYOUT_SCRIPT = $(LAYOUT_ENV) $(PNR) -exit -no_splash

# $(1) stage, $(2) script, $(3) input checkpoint, $(4) output checkpoint,
# $(5) further variables
define run_layout
	@mkdir -p $(REPORTS)/$(1) $(LOGS) $(dir $(4))
	$(LAYOUT_ENV) STAGE='$(1)' STAGE_INPUT='$(3)' STAGE_OUTPUT='$(4)' \
	REPORTS_DIR='$(REPORTS)/$(1)' $(5) \
	$(PNR) -exit -no_splash -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
	@test -s $(4) || { echo "$(2) wrote no $(4)"; exit 1; }
endef

# $(1) database, $(2) DEF
define write_def
	@mkdir -p $(LOGS)
	DATABASE='$(1)' DEF_OUTPUT='$(2)' LIB_FILES='$(SLOW_LIB_FILES)' \
	$(PNR) -exit -no_splash tools/write_def.tcl > $(LOGS)/$(notdir $(2)).log 2>&1 \
	  || { tail -n 20 $(LOGS)/$(notdir $(2)).log; exit 1; }
endef

# $(1) database, $(2) netlist without physical cells
define write_netlist
	@mkdir -p $(LOGS)
	DATABASE='$(1)' NETLIST_OUTPUT='$(2)' PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	LIB_FILES='$(SLOW_LIB_FILES)' \
	$(PNR) -exit -no_splash tools/write_netlist.tcl > $(LOGS)/$(notdir $(2)).log 2>&1 \
	  || { tail -n 20 $(LOGS)/$(notdir $(2)).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# OpenROAD draws the layout without a display.
VIEWER := openroad

# $(1) DEF, $(2) PNG
define draw_layout
	QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(1)' PICTURE_PNG='$(2)' PICTURE_LEFS='$(BLOCK_LEFS)' \
	PICTURE_RESOLUTION='$(PICTURE_RESOLUTION)' \
	$(VIEWER) -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture.log; exit 1; }
	@test -s $(2) || { echo "flow/picture.tcl wrote no $(2)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(1) top, $(2) run folder. Each line of runs.txt holds one run's sources
# and plusargs; a run passes when the simulator exits 0 and the bench prints
# BENCH PASS.
define run_bench
	@mkdir -p $(2)
	@python3 tools/bench_runs.py $(DESIGN_JSON) > $(2)/runs.txt
	@index=0; status=0; \
	while read -r arguments; do \
	  index=$$((index + 1)); log=$(2)/run$$index.log; \
	  echo "bench run $$index of $(2)/runs.txt"; \
	  if $(SIM) sim $$arguments --top $(1) --seed $$index > $$log 2>&1 \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "  passed"; \
	  else \
	    echo "  failed, see $$log"; tail -n 10 $$log; status=1; \
	  fi; \
	done < $(2)/runs.txt; \
	test $$index -gt 0 || { echo "$(DESIGN_JSON) names no bench run"; status=1; }; \
	exit $$status
endef

# Lockstep runs, one for each line of runs.txt in the run folder, with the
# seed of its line number as in run_bench. LOCKSTEP_JOBS runs go side by
# side on one thread each, and each is ended after LOCKSTEP_SECONDS. A run
# leaves runN.log and its exit code in runN.status, which the caller judges.
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_SECONDS ?= 900

# $(1) top, $(2) run folder
define run_lockstep
	@rm -f $(2)/run*.log $(2)/run*.status
	@count=$$(wc -l < $(2)/runs.txt); \
	test $$count -gt 0 || { echo "$(2)/runs.txt lists no run"; exit 1; }; \
	seq 1 $$count | xargs -P $(LOCKSTEP_JOBS) -I {} sh -c \
	  'timeout $(LOCKSTEP_SECONDS) $(SIM) sim $$(sed -n {}p $(2)/runs.txt) --top $(1) --seed {} \
	     --threads 1 --build-threads 1 > $(2)/run{}.log 2>&1; echo $$? > $(2)/run{}.status'
endef

# Runs of the project checks, four-state from X, each ended after
# CHECK_SIM_SECONDS. The macros run on the project's own models, and RTL runs
# also take the project's models of the kit cells that the RTL instantiates.
CHECK_SIM_SECONDS ?= 1200
MACRO_MODELS      := $(foreach macro,$(MACRO_NAMES),macros/$(macro).v)

# $(1) top, $(2) sources and options, $(3) log, $(4) plusargs
define run_check_simulation
	@mkdir -p $(dir $(3))
	timeout $(CHECK_SIM_SECONDS) $(SIM) sim $(2) --top $(1) --timescale 1ns/1ps $(4) > $(3) 2>&1 \
	  || { tail -n 20 $(3); echo "$(1): the simulator failed or ran past $(CHECK_SIM_SECONDS) s, see $(3)"; exit 1; }
endef

# $(1) top, $(2) bench files, $(3) log, $(4) plusargs
define run_rtl_check
	$(call run_check_simulation,$(1),$(RTL_FILES) $(MACRO_MODELS) $(sort $(wildcard macros/*_ASAP7_75t_R.v)) $(2),$(3),$(4))
endef

# The kit's cell models carry zero delays, so their specify blocks are left out.
# $(1) top, $(2) netlist and bench files, $(3) log, $(4) plusargs
define run_netlist_check
	$(call run_check_simulation,$(1),-nospecify $(CELL_MODELS) $(MACRO_MODELS) $(2),$(3),$(4))
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Clocks of each level
EQUIV_CLOCKS := $(if $(filter tile,$(LEVEL)),clk_core,clk_core hclk)

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one folder below.
#
# $(1) netlist, $(2) RTL files, $(3) synthesis stage folder, $(4) work folder
define run_equivalence
	@rm -rf $(4)
	@mkdir -p $(4)/inputs
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --remove-port scan_out --findings $(4)/inputs/reference.found \
	  -o $(4)/inputs/reference.v $(2) > $(4)/reference.log 2>&1 \
	  || { tail -n 20 $(4)/reference.log; exit 1; }
	python3 tools/strip_outputs.py $(1) $(4)/inputs/netlist.v $(DESIGN) scan_out \
	  $(if $(filter top,$(LEVEL)),--tie "$(TILE).scan_in=3'b000")
	cp -r $(3) $(4)/inputs/stages
	python3 tools/equivalence_job.py --top $(DESIGN) \
	  --libs '$(realpath $(SLOW_LIB_FILES))' \
	  --clocks '$(EQUIV_CLOCKS)' --threads $(THREADS) --hints $(4)/inputs/stages/hints.lec > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 3 run.log; \
	  test $$status -eq 0 || { echo "equivalence: exit $$status, which is no proof"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both levels' final netlists and parasitics in one session of the layout
# tool, the tile's once for each instance.
# $(1) tile's final files without suffix, $(2) top's, $(3) report folder
define run_flat_timing
	@mkdir -p $(3)
	$(LAYOUT_ENV) FLAT_TILE='$(1)' FLAT_TOP='$(2)' FLAT_REPORTS='$(3)' \
	  FLAT_LIB_SS='$(call kit_libs,SS) $(MACRO_LIBS)' FLAT_LIB_FF='$(call kit_libs,FF) $(MACRO_LIBS)' \
	  FLAT_FUNC_SDC='constraints/func.sdc' FLAT_SHIFT_SDC='constraints/shift.sdc' \
	  $(PNR) -exit -no_splash -threads $(THREADS) checks/flat/flat_timing.tcl > $(3)/flat_timing.log 2>&1; \
	  status=$$?; grep '^flat_timing' $(3)/flat_timing.log; \
	  test $$status -eq 0 || { tail -n 20 $(3)/flat_timing.log; echo "flat timing failed, see $(3)/flat_timing.log"; exit 1; }
endef
