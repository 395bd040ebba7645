# ============================================================================
# Makefile: build, layout, sign-off and hand-off of dpd_adapter
# ============================================================================

include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN  := dpd_adapter
RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS    := $(RESULTS)/logs
STAMPS  := build/stamps

# Release 2.1's fix and the list of spare cells that it takes, which the eco
# stage of its build reads ahead of the rules below
ECO_NAME   := $(DESIGN)_eco2
ECO_SPARES := eco/$(ECO_NAME).spares

DESIGN_JSON    := design.json
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift.sdc

design_value = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); \
  print(" ".join(value) if isinstance(value, list) else value)')

RTL_FILES := $(call design_value,["files"])

.PHONY: all synth floorplan place cts route eco finish views flow signoff release-1-1 picture \
        sim equiv equiv-frozen early ci ci-signoff ci-checks checks scan-shift xcheck clean FORCE

all: flow

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamps of its inputs, never on the files. A stamp
# holds the file's hash and is rewritten only when the hash changes, so a
# touched or rebuilt file with the same content reruns nothing after it.
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# Settings of a stage (tool, libraries, barred cells), stamped the same way
$(STAMPS)/settings/%: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '$(SETTINGS_$*)' > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SETTINGS_synth = $(SYNTH_SETTINGS)

synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v $(RESULTS)/1_synth.sdc &: \
    $(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl) $(STAMPS)/settings/synth
	$(call run_synthesis,$(DESIGN),$(RTL_FILES),$(FUNC_SDC),$(RESULTS)/1_synth.v,$(REPORTS)/synth,$(RESULTS)/synth_stages,$(LOGS)/synth.log)
	cp $(FUNC_SDC) $(RESULTS)/1_synth.sdc

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
#
# Each stage is one script, flow/STAGE.tcl, which the layout tool runs from
# the repository root. It reads the checkpoint of the stage before and writes
# its own, and finds every path in its environment:
#
#   STAGE            floorplan, place, cts, route, eco, finish or views
#   STAGE_INPUT      checkpoint to read
#   STAGE_OUTPUT     checkpoint to write
#   RESULTS_DIR      build/dpd_adapter
#   REPORTS_DIR      build/dpd_adapter/reports/STAGE
#   DESIGN_NAME      dpd_adapter
#   NETLIST          build/dpd_adapter/1_synth.v
#   SDC_FILE         build/dpd_adapter/1_synth.sdc, the functional constraints
#   SHIFT_SDC_FILE   constraints/shift.sdc
#   PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SC_GDS LIB_FILES (slow)
#   TYPICAL_LIB_FILES FAST_LIB_FILES SETRC_FILE RCX_RULES DONT_USE_CELLS
#   THREADS
#
# The checkpoints are the following:
#
#   floorplan  1_synth.v        -> 2_floorplan.odb
#   place      2_floorplan.odb  -> 3_place.odb
#   cts        3_place.odb      -> 4_cts.odb
#   route      4_cts.odb        -> 5_route.odb (global and detailed routing)
#   eco        5_route.odb      -> 6_eco.odb; in the build of release 2.1
#              (LAYOUT_BASE set) flow/eco2.tcl on LAYOUT_BASE/7_final.odb
#   finish     6_eco.odb        -> 7_final.odb, and FINAL_DEF, FINAL_GDS,
#                                  FINAL_NETLIST, FINAL_SPEF (7_final.*)
#   views      7_final.odb      -> VIEW_LEF and VIEW_LIB, one session for each
#                                  VIEW_CORNER (SS with VIEW_LIB_FILES slow,
#                                  then FF), read with VIEW_SDC, which is
#                                  SDC_FILE without its drivers, and with
#                                  VIEW_SPEF, the 7_final.spef of finish
#
# Two more scripts of the views stage write from 7_final.odb and 7_final.spef
# the view constraints, one session for each VIEW_MODE and VIEW_CORNER
# (flow/view_sdc.tcl, VIEW_SDC_OUTPUT), and the placement script of the
# slice and west port registers (flow/view_placement.tcl,
# VIEW_PLACEMENT_OUTPUT). The three view scripts read the final layout
# through flow/view_common.tcl.
#
# SDC_FILE holds scan_en and scan_mode at 0. The kit's scan flops keep a hold
# check on SI that does not depend on SE, so the stages still repair hold on
# the chains.
#
# A stage reruns when the content of its input checkpoint, its script, the
# shared scripts under flow/ (every file there but the stage scripts, the
# picture scripts and flow/view_common.tcl), the constraints or the kit
# settings change. flow/view_common.tcl is an input of the views stage only,
# so that a change there reruns no stage before it. A stage fails unless its
# script exits 0 and writes STAGE_OUTPUT.

LAYOUT_STAGES  := floorplan place cts route eco eco2 finish views
VIEW_SCRIPTS   := flow/view_sdc.tcl flow/view_placement.tcl
VIEW_SHARED    := flow/view_common.tcl
STAGE_SCRIPTS  := $(foreach stage,$(LAYOUT_STAGES),flow/$(stage).tcl) $(VIEW_SCRIPTS)
FLOW_SHARED    := $(filter-out $(STAGE_SCRIPTS) $(VIEW_SHARED) flow/picture.tcl flow/spare_map.py,$(wildcard flow/*))
SETTINGS_layout = $(LAYOUT_SETTINGS)

layout_inputs = $(call stamp,$(1) flow/$(2).tcl $(FLOW_SHARED) $(RESULTS)/1_synth.sdc $(SHIFT_SDC)) \
                $(STAMPS)/settings/layout

# $(1) stage, $(2) input checkpoint, $(3) output checkpoint
define layout_stage
$(1): $(3)

$(3): $$(call layout_inputs,$(2),$(1))
	$$(call run_layout,$(1),flow/$(1).tcl,$(2),$(3))
endef

$(eval $(call layout_stage,floorplan,$(RESULTS)/1_synth.v,$(RESULTS)/2_floorplan.odb))
$(eval $(call layout_stage,place,$(RESULTS)/2_floorplan.odb,$(RESULTS)/3_place.odb))
$(eval $(call layout_stage,cts,$(RESULTS)/3_place.odb,$(RESULTS)/4_cts.odb))
$(eval $(call layout_stage,route,$(RESULTS)/4_cts.odb,$(RESULTS)/5_route.odb))
# With LAYOUT_BASE set, the eco stage is the metal-only fix of release 2.1 on
# the routed and filled layout of release 2.0 under LAYOUT_BASE, in place of
# the timing repair.
ifeq ($(LAYOUT_BASE),)
$(eval $(call layout_stage,eco,$(RESULTS)/5_route.odb,$(RESULTS)/6_eco.odb))
else
eco: $(RESULTS)/6_eco.odb

$(RESULTS)/6_eco.odb: $(call layout_inputs,$(LAYOUT_BASE)/7_final.odb $(LAYOUT_BASE)/7_final.spef $(ECO_SPARES),eco2)
	$(call run_layout,eco2,flow/eco2.tcl,$(LAYOUT_BASE)/7_final.odb,$@, \
	  BASE_SPEF='$(LAYOUT_BASE)/7_final.spef' ECO_SPARES='$(ECO_SPARES)')
endif

FINAL := $(RESULTS)/7_final
FINAL_ENV := FINAL_DEF='$(FINAL).def' FINAL_GDS='$(FINAL).gds' \
             FINAL_NETLIST='$(FINAL).v' FINAL_SPEF='$(FINAL).spef'

finish: $(FINAL).odb

$(FINAL).odb $(FINAL).def $(FINAL).gds $(FINAL).v $(FINAL).spef &: \
    $(call layout_inputs,$(RESULTS)/6_eco.odb,finish)
	$(call run_layout,finish,flow/finish.tcl,$(RESULTS)/6_eco.odb,$(FINAL).odb,$(FINAL_ENV))
	@for file in $(FINAL).def $(FINAL).gds $(FINAL).v $(FINAL).spef; do \
	  test -s $$file || { echo "flow/finish.tcl wrote no $$file"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS    := $(RESULTS)/views
VIEW_SDC := $(RESULTS)/$(DESIGN)_view.sdc

# Constraints for each mode at each corner, since the port delays count from
# the clock's arrival at the corner
VIEW_MODES   := func shift
VIEW_CORNERS := ss ff
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
              $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib $(VIEW_SDCS) $(VIEWS)/$(DESIGN)_placement.tcl

# A view that the list no longer names is removed, so that the folder holds
# only views of the final layout.
views: $(VIEW_FILES)
	@for file in $(VIEWS)/*; do \
	  case " $(VIEW_FILES) " in \
	    *" $$file "*) ;; \
	    *) echo "removing $$file, which is no view"; rm -f $$file ;; \
	  esac; \
	done

# Layout, netlist with scan and parasitics, as the final stage wrote them
VIEW_COPIES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef

$(VIEW_COPIES): $(VIEWS)/$(DESIGN).%: $(call stamp,$(FINAL).%)
	@mkdir -p $(@D)
	cp $(FINAL).$* $@

# Timing views are written without the port drivers, which would otherwise be
# counted into every arc of the block.
$(VIEW_SDC): $(call stamp,$(RESULTS)/1_synth.sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(RESULTS)/1_synth.sdc > $@

# $(1) script name under flow/
view_inputs = $(call layout_inputs,$(FINAL).odb,$(1)) $(call stamp,$(VIEW_SHARED))

VIEW_INPUTS = $(call view_inputs,views) $(call stamp,$(VIEW_SDC) $(FINAL).spef)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib &: $(VIEW_INPUTS)
	$(call run_layout,views_ss,flow/views.tcl,$(FINAL).odb,$(VIEWS)/$(DESIGN)_ss.lib, \
	  VIEW_CORNER=SS VIEW_SDC='$(VIEW_SDC)' VIEW_SPEF='$(FINAL).spef' VIEW_LIB='$(VIEWS)/$(DESIGN)_ss.lib' \
	  VIEW_LEF='$(VIEWS)/$(DESIGN).lef' VIEW_LIB_FILES='$(SLOW_LIB_FILES)')
	@test -s $(VIEWS)/$(DESIGN).lef || { echo "flow/views.tcl wrote no LEF"; exit 1; }

$(VIEWS)/$(DESIGN)_ff.lib: $(VIEW_INPUTS)
	$(call run_layout,views_ff,flow/views.tcl,$(FINAL).odb,$@, \
	  VIEW_CORNER=FF VIEW_SDC='$(VIEW_SDC)' VIEW_SPEF='$(FINAL).spef' VIEW_LIB='$@' \
	  VIEW_LIB_FILES='$(FAST_LIB_FILES)')

# The script compares every port's slacks from the view with those from the
# working constraints, and fails on a difference or a warning.
# $(1) mode, $(2) corner, $(3) libraries of the corner
define view_constraints
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $$(call view_inputs,view_sdc) \
    $$(call stamp,$(FINAL).spef constraints/$(1).sdc)
	$$(call run_layout,view_sdc_$(1)_$(2),flow/view_sdc.tcl,$(FINAL).odb,$$@, \
	  VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_WORKING_SDC=constraints/$(1).sdc \
	  VIEW_SPEF='$(FINAL).spef' VIEW_SDC_OUTPUT='$$@' VIEW_LIB_FILES='$(3)')
	@grep -h '^view_sdc: $(1) $(2): ' $(LOGS)/view_sdc_$(1)_$(2).log
endef

$(foreach mode,$(VIEW_MODES), \
  $(eval $(call view_constraints,$(mode),ss,$(SLOW_LIB_FILES))) \
  $(eval $(call view_constraints,$(mode),ff,$(FAST_LIB_FILES))))

$(VIEWS)/$(DESIGN)_placement.tcl: $(call view_inputs,view_placement)
	$(call run_layout,view_placement,flow/view_placement.tcl,$(FINAL).odb,$@,VIEW_PLACEMENT_OUTPUT='$@')
	@grep -h '^view_placement: ' $(LOGS)/view_placement.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The layout picture of the README and the map of the spare groups and
# revision cells in the integration notes, both from the final DEF. The
# build of release 2.1 draws its own map, with the groups whose cells the
# fix takes marked.
SPARE_MAP   ?= doc/images/spares.svg
SPARE_TAKEN ?=

picture: $(FINAL).def
	$(call draw_layout,$(FINAL).def,doc/images/layout.png)
	python3 flow/spare_map.py --def $(FINAL).def --lef $(SC_LEF) $(MACRO_LEFS) --out $(SPARE_MAP) \
	  $(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN))

# ----------------------------------------------------------------------------
# Flow, sign-off and project checks
# ----------------------------------------------------------------------------

# The flow of release 2.1 ends at its own detailed routing.
flow: $(if $(LAYOUT_BASE),eco,route)

# Every script directly under checks/ is a project check, run from the
# repository root: Python with python3, shell with bash, Tcl in the layout
# tool. One that exits other than 0 fails. Those named checks/ci_* need only
# the flow through routing and run in CI as well. The Tcl checks read the
# LEFs through flow/common.tcl, and source the west pin order and their
# verdicts from checks/common/, which holds no check.
CHECK_SCRIPTS    = $(sort $(wildcard checks/*.py checks/*.sh checks/*.tcl))
CI_CHECK_SCRIPTS = $(filter checks/ci_%,$(CHECK_SCRIPTS))

# $(1) scripts
define run_checks
	@test -n "$(strip $(1))" || { echo "no project check scripts under checks/"; exit 1; }
	@status=0; \
	for script in $(1); do \
	  case $$script in \
	    *.py)  command="python3 $$script" ;; \
	    *.sh)  command="bash $$script" ;; \
	    *.tcl) command="$(LAYOUT_SCRIPT) $$script" ;; \
	  esac; \
	  if eval "$$command"; then echo "PASS $$script"; else echo "FAIL $$script"; status=1; fi; \
	done; \
	exit $$status
endef

checks:
	$(call run_checks,$(CHECK_SCRIPTS))

# Simulations behind two checks. checks/scan_shift.py writes into
# SCAN_SHIFT_DIR a copy of the final netlist with every cell under its RVT
# name and the shift patterns, then runs scan-shift. checks/xcheck.py runs
# xcheck and reads its log.
SCAN_SHIFT_DIR    ?= build/checks/scan_shift
SCAN_SHIFT_CYCLES ?= 1000
XCHECK_DIR        ?= build/checks/xcheck

scan-shift:
	$(call run_netlist_check,scan_shift_tb,$(SCAN_SHIFT_DIR)/netlist.v tests/scan_shift_tb.sv,$(SCAN_SHIFT_DIR)/simulation.log,+cycles=$(SCAN_SHIFT_CYCLES) +patterns=$(SCAN_SHIFT_DIR)/patterns.txt)

xcheck:
	$(call run_rtl_check,xcheck_tb,tests/xcheck_tb.sv,$(XCHECK_DIR)/simulation.log,)

# Release 1.1's final layout, rebuilt from its release commit in a folder of
# its own, is the start of the sign-off's frozen check of ports, pins, pin
# order and outline. The variables stand ahead of the sign-off rule, whose
# prerequisites make expands as it reads them.
RELEASE_1_1_COMMIT := 9945362
RELEASE_1_1_DIR    := build/release_1_1
RELEASE_1_1_DEF    := $(RELEASE_1_1_DIR)/7_final.def

release-1-1: $(RELEASE_1_1_DEF)

$(RELEASE_1_1_DEF):
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)/source
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)/source
	$(MAKE) -C $(RELEASE_1_1_DIR)/source --no-print-directory eco1 THREADS=$(THREADS) \
	  > $(RELEASE_1_1_DIR)/build.log 2>&1 || { tail -n 30 $(RELEASE_1_1_DIR)/build.log; exit 1; }
	cp $(RELEASE_1_1_DIR)/source/build/dpd_adapter_eco1/7_final.def $@

signoff: finish views $(RELEASE_1_1_DEF)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Simulation, equivalence and early constraint checks
# ----------------------------------------------------------------------------

BENCH_TOP := $(call design_value,["bench"]["top"])
SIM_DIR   ?= build/sim

sim:
	$(call run_bench,$(BENCH_TOP),$(SIM_DIR))

# The last netlist of the flow, written from the routed database
ROUTED        := $(if $(LAYOUT_BASE),6_eco,5_route)
EQUIV_NETLIST ?= $(RESULTS)/$(ROUTED).v
EQUIV_DIR     ?= build/equiv

$(RESULTS)/$(ROUTED).v: $(call stamp,$(RESULTS)/$(ROUTED).odb)
	$(call write_netlist,$(RESULTS)/$(ROUTED).odb,$@)

equiv: $(EQUIV_NETLIST) $(RESULTS)/1_synth.v
	$(call run_equivalence,$(EQUIV_NETLIST),$(RTL_FILES),$(RESULTS)/synth_stages,$(EQUIV_DIR))

# An RTL change that must keep the function is proved by the netlist of the
# current RTL against the RTL of FROZEN_COMMIT.
FROZEN_COMMIT ?= edd7822
FROZEN_DIR    := build/frozen_rtl

equiv-frozen: $(RESULTS)/1_synth.v
	@rm -rf $(FROZEN_DIR)
	@mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_COMMIT) $(RTL_FILES) | tar -x -C $(FROZEN_DIR)
	$(call run_equivalence,$(RESULTS)/1_synth.v,$(addprefix $(FROZEN_DIR)/,$(RTL_FILES)),$(RESULTS)/synth_stages,build/equiv_frozen)

$(RESULTS)/3_place.def: $(call stamp,$(RESULTS)/3_place.odb)
	$(call write_def,$(RESULTS)/3_place.odb,$@)

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(THREADS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/ci

ci-checks: flow
	$(call run_checks,$(CI_CHECK_SCRIPTS))

# Every part runs, and CI fails if any of them fails.
ci:
	@passed=0; failed=0; \
	for goal in ci-signoff flow early equiv ci-checks ci-eco2; do \
	  if $(MAKE) --no-print-directory $$goal; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$goal failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Release 2.1, a metal-only fix on the base layers of release 2.0
# ----------------------------------------------------------------------------
#
# The change of release 2.1 is one patch, eco/dpd_adapter_eco2.patch, which
# is applied to a copy of rtl/, tb/, model/, tests/ and design.json under
# build/dpd_adapter_eco2/source. The files of release 2.0 stay as they are,
# so that every rule above still builds its layout. The fix's own build runs
# those rules again in a second make, with RESULTS at build/dpd_adapter_eco2,
# the copy's design description, and LAYOUT_BASE at the build of release
# 2.0. Its synthesis gives the netlist of the patched RTL, to which sign-off
# proves the fixed layout equal, and its eco stage is flow/eco2.tcl, which
# connects the spare cells listed in eco/dpd_adapter_eco2.spares.

ECO_PATCH   := eco/$(ECO_NAME).patch
ECO_RESULTS := build/$(ECO_NAME)
ECO_SOURCE  := $(ECO_RESULTS)/source
ECO_JSON    := $(ECO_RESULTS)/design.json
ECO_COPIED  := rtl tb model tests design.json
ECO_INPUTS   = $(sort $(shell find $(ECO_COPIED) -type f ! -name '*.pyc')) $(ECO_PATCH) eco/copy_design.py

# The checks that read a routed database take the fix's, and its router's
# violations come from the eco stage.
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) DESIGN_JSON=$(ECO_JSON) \
             SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml LAYOUT_BASE=$(RESULTS) \
             EQUIV_DIR=build/equiv_eco2 SIM_DIR=build/sim_eco2 \
             SCAN_SHIFT_DIR=build/checks_eco2/scan_shift XCHECK_DIR=build/checks_eco2/xcheck \
             CHECK_DRC=$(ECO_RESULTS)/reports/eco2/6_eco2_drc.rpt \
             CHECK_SPARES=$(ECO_SPARES)

.PHONY: eco2-source eco2 eco2-picture eco2-signoff ci-eco2

eco2-source: $(ECO_JSON)

$(ECO_JSON): $(call stamp,$(ECO_INPUTS))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c --exclude=__pycache__ $(ECO_COPIED) | tar -x -C $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/copy_design.py $(ECO_SOURCE) > $@

# Layout and views of release 2.1
eco2: finish $(ECO_JSON)
	$(ECO_MAKE) finish views

# The README's picture and the spare map of release 2.1
eco2-picture: eco2
	$(ECO_MAKE) picture SPARE_MAP=doc/images/spares_2_1.svg SPARE_TAKEN=$(ECO_SPARES)

# Sign-off of release 2.1 and the project checks on its layout
eco2-signoff: eco2
	@status=0; \
	signoff run signoff/$(ECO_NAME).toml -j $(THREADS) || status=1; \
	$(ECO_MAKE) checks CHECK_DB=$(ECO_RESULTS)/7_final.odb || status=1; \
	exit $$status

# In CI the fix runs through its detailed routing, and its routed netlist is
# proved equal to the patched RTL.
ci-eco2: finish $(ECO_JSON)
	@status=0; \
	signoff run signoff/$(ECO_NAME).toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) \
	  --out build/signoff/ci_eco2 || status=1; \
	$(ECO_MAKE) equiv || status=1; \
	$(ECO_MAKE) ci-checks CHECK_DB=$(ECO_RESULTS)/6_eco.odb || status=1; \
	exit $$status

clean:
	rm -rf $(RESULTS) $(ECO_RESULTS) $(STAMPS) $(EQUIV_DIR) $(SIM_DIR)
