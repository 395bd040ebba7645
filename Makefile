# ============================================================================
# Makefile: build, layout, sign-off and hand-off of dpd_adapter
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
#
# The adapter is built in two levels: the lane tile, hardened once and placed
# eight times, and the top, which holds the rest and the tiles as macros.
# LEVEL selects one; every rule below serves either. The top's synthesis and
# layout read the tile's views, which a second make builds at the tile level.

LEVEL ?= top

TILE          := dpd_lane_tile
TILE_RESULTS  := build/$(TILE)
TILE_VIEWS    := $(TILE_RESULTS)/views
TILE_ONLY_RTL := rtl/dpd_covariance_bank.v rtl/dpd_lane.v rtl/dpd_lane_tile.v

ifeq ($(LEVEL),tile)
DESIGN         := $(TILE)
DESIGN_JSON    := designs/$(TILE).json
SIGNOFF_CONFIG := signoff/$(TILE).toml
FUNC_SDC       := constraints/tile_func.sdc
SHIFT_SDC      := constraints/tile_shift.sdc
else ifeq ($(LEVEL),top)
DESIGN         := dpd_adapter
DESIGN_JSON    := design.json
SIGNOFF_CONFIG := signoff/dpd_adapter_l8.toml
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift.sdc
# The tile's views as a macro of the top, at each corner
BLOCK_LEFS   := $(TILE_VIEWS)/$(TILE).lef
BLOCK_GDS    := $(TILE_VIEWS)/$(TILE).gds
BLOCK_LIB_SS := $(TILE_VIEWS)/$(TILE)_ss.lib
BLOCK_LIB_TT := $(TILE_VIEWS)/$(TILE)_tt.lib
BLOCK_LIB_FF := $(TILE_VIEWS)/$(TILE)_ff.lib
else
$(error LEVEL must be tile or top)
endif

RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS    := $(RESULTS)/logs
STAMPS  := build/stamps/$(DESIGN)

include tools/tools.mk

design_value = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); \
  print(" ".join(value) if isinstance(value, list) else value)')

RTL_FILES := $(call design_value,["files"])

# The top synthesizes and proves its own RTL, with the tile as a macro.
ifeq ($(LEVEL),top)
SYNTH_RTL_FILES := $(filter-out $(TILE_ONLY_RTL),$(RTL_FILES))
else
SYNTH_RTL_FILES := $(RTL_FILES)
endif

.PHONY: all synth floorplan place cts route eco finish views flow signoff picture tile-views \
        sim lockstep lockstep-bad equiv early ci ci-signoff ci-checks checks scan-shift xcheck flat-timing clean FORCE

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

# The tile's views come from a make at the tile level. They are files of this
# make only through their stamps, so that the top reruns only where their
# content changed.
ifeq ($(LEVEL),top)
BLOCK_VIEWS := $(BLOCK_LEFS) $(BLOCK_GDS) $(BLOCK_LIB_SS) $(BLOCK_LIB_TT) $(BLOCK_LIB_FF)

$(BLOCK_VIEWS): tile-views ;

tile-views:
	$(MAKE) --no-print-directory LEVEL=tile views
endif

synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v $(RESULTS)/1_synth.sdc &: \
    $(call stamp,$(SYNTH_RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(BLOCK_VIEWS)) $(STAMPS)/settings/synth
	$(call run_synthesis,$(DESIGN),$(SYNTH_RTL_FILES),$(FUNC_SDC),$(RESULTS)/1_synth.v,$(REPORTS)/synth,$(RESULTS)/synth_stages,$(LOGS)/synth.log)
	cp $(FUNC_SDC) $(RESULTS)/1_synth.sdc

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
#
# Each stage is one script, flow/STAGE.tcl, which the layout tool runs from
# the repository root at either level. It reads the checkpoint of the stage
# before and writes its own, and finds every path in its environment:
#
#   LEVEL            tile or top; flow/level_LEVEL.tcl holds what differs
#   STAGE            floorplan, place, cts, route, eco, finish or views
#   STAGE_INPUT      checkpoint to read
#   STAGE_OUTPUT     checkpoint to write
#   RESULTS_DIR      build/DESIGN
#   REPORTS_DIR      build/DESIGN/reports/STAGE
#   DESIGN_NAME      dpd_lane_tile or dpd_adapter
#   NETLIST          build/DESIGN/1_synth.v
#   SDC_FILE         build/DESIGN/1_synth.sdc, the functional constraints
#   SHIFT_SDC_FILE   the shift constraints of the level
#   PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SC_GDS LIB_FILES (slow)
#   TYPICAL_LIB_FILES FAST_LIB_FILES SETRC_FILE RCX_RULES DONT_USE_CELLS
#   BLOCK_GDS        the tile's GDS, at the top
#   THREADS
#
# The checkpoints are the following:
#
#   floorplan  1_synth.v        -> 2_floorplan.odb
#   place      2_floorplan.odb  -> 3_place.odb
#   cts        3_place.odb      -> 4_cts.odb
#   route      4_cts.odb        -> 5_route.odb (global and detailed routing)
#   eco        5_route.odb      -> 6_eco.odb
#   finish     6_eco.odb        -> 7_final.odb, and FINAL_DEF, FINAL_GDS,
#                                  FINAL_NETLIST, FINAL_SPEF (7_final.*)
#   views      7_final.odb      -> VIEW_LEF and VIEW_LIB, one session for each
#                                  VIEW_CORNER (SS, TT, FF), read with
#                                  VIEW_SDC, which is SDC_FILE without its
#                                  drivers, and with VIEW_SPEF, the
#                                  7_final.spef of finish
#
# Two more scripts of the views stage write from 7_final.odb and 7_final.spef
# the view constraints, one session for each VIEW_MODE and VIEW_CORNER
# (flow/view_sdc.tcl, VIEW_SDC_OUTPUT), and the placement script of the
# scripted registers (flow/view_placement.tcl, VIEW_PLACEMENT_OUTPUT). The
# three view scripts read the final layout through flow/view_common.tcl.
#
# SDC_FILE holds scan_en (and at the top scan_mode) at 0. The kit's scan flops
# keep a hold check on SI that does not depend on SE, so the stages still
# repair hold on the chains.
#
# A stage reruns when the content of its input checkpoint, its script, the
# shared scripts under flow/ (every file there but the stage scripts, the
# picture scripts, flow/view_common.tcl and the other level's file), the
# constraints or the kit settings change. flow/view_common.tcl is an input of the views stage only,
# so that a change there reruns no stage before it. A stage fails unless its
# script exits 0 and writes STAGE_OUTPUT.

LAYOUT_STAGES  := floorplan place cts route eco finish views
VIEW_SCRIPTS   := flow/view_sdc.tcl flow/view_placement.tcl
VIEW_SHARED    := flow/view_common.tcl
STAGE_SCRIPTS  := $(foreach stage,$(LAYOUT_STAGES),flow/$(stage).tcl) $(VIEW_SCRIPTS)
FLOW_SHARED    := $(filter-out $(STAGE_SCRIPTS) $(VIEW_SHARED) flow/picture.tcl flow/spare_map.py flow/level_%.tcl,$(wildcard flow/*)) \
                  flow/level_$(LEVEL).tcl
SETTINGS_layout = $(LAYOUT_SETTINGS)

layout_inputs = $(call stamp,$(1) flow/$(2).tcl $(FLOW_SHARED) $(RESULTS)/1_synth.sdc $(SHIFT_SDC) $(BLOCK_VIEWS)) \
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
$(eval $(call layout_stage,eco,$(RESULTS)/5_route.odb,$(RESULTS)/6_eco.odb))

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
              $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_tt.lib $(VIEWS)/$(DESIGN)_ff.lib $(VIEW_SDCS) \
              $(VIEWS)/$(DESIGN)_placement.tcl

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

# One session for each corner: with several corners loaded, every view would
# get the slow corner's clock-to-output.
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib &: $(VIEW_INPUTS)
	$(call run_layout,views_ss,flow/views.tcl,$(FINAL).odb,$(VIEWS)/$(DESIGN)_ss.lib, \
	  VIEW_CORNER=SS VIEW_SDC='$(VIEW_SDC)' VIEW_SPEF='$(FINAL).spef' VIEW_LIB='$(VIEWS)/$(DESIGN)_ss.lib' \
	  VIEW_LEF='$(VIEWS)/$(DESIGN).lef' VIEW_LIB_FILES='$(SLOW_LIB_FILES)')
	@test -s $(VIEWS)/$(DESIGN).lef || { echo "flow/views.tcl wrote no LEF"; exit 1; }

$(VIEWS)/$(DESIGN)_tt.lib: $(VIEW_INPUTS)
	$(call run_layout,views_tt,flow/views.tcl,$(FINAL).odb,$@, \
	  VIEW_CORNER=TT VIEW_SDC='$(VIEW_SDC)' VIEW_SPEF='$(FINAL).spef' VIEW_LIB='$@' \
	  VIEW_LIB_FILES='$(TYPICAL_LIB_FILES)')

$(VIEWS)/$(DESIGN)_ff.lib: $(VIEW_INPUTS)
	$(call run_layout,views_ff,flow/views.tcl,$(FINAL).odb,$@, \
	  VIEW_CORNER=FF VIEW_SDC='$(VIEW_SDC)' VIEW_SPEF='$(FINAL).spef' VIEW_LIB='$@' \
	  VIEW_LIB_FILES='$(FAST_LIB_FILES)')

# The script compares every port's slacks from the view with those from the
# working constraints, and fails on a difference or a warning.
# $(1) mode, $(2) corner, $(3) libraries of the corner
define view_constraints
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $$(call view_inputs,view_sdc) \
    $$(call stamp,$(FINAL).spef $(3))
	$$(call run_layout,view_sdc_$(1)_$(2),flow/view_sdc.tcl,$(FINAL).odb,$$@, \
	  VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_WORKING_SDC=$(3) \
	  VIEW_SPEF='$(FINAL).spef' VIEW_SDC_OUTPUT='$$@' VIEW_LIB_FILES='$(4)')
	@grep -h '^view_sdc: $(1) $(2): ' $(LOGS)/view_sdc_$(1)_$(2).log
endef

$(eval $(call view_constraints,func,ss,$(FUNC_SDC),$(SLOW_LIB_FILES)))
$(eval $(call view_constraints,func,ff,$(FUNC_SDC),$(FAST_LIB_FILES)))
$(eval $(call view_constraints,shift,ss,$(SHIFT_SDC),$(SLOW_LIB_FILES)))
$(eval $(call view_constraints,shift,ff,$(SHIFT_SDC),$(FAST_LIB_FILES)))

$(VIEWS)/$(DESIGN)_placement.tcl: $(call view_inputs,view_placement)
	$(call run_layout,view_placement,flow/view_placement.tcl,$(FINAL).odb,$@,VIEW_PLACEMENT_OUTPUT='$@')
	@grep -h '^view_placement: ' $(LOGS)/view_placement.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The layout picture of each level, and the map of the spare groups and
# revision cells in the integration notes, from the final DEF
PICTURE   ?= doc/images/layout_$(LEVEL).png
# Microns a pixel, so that either picture stays small
PICTURE_RESOLUTION ?= $(if $(filter tile,$(LEVEL)),0.1,0.25)
SPARE_MAP ?= doc/images/spares_$(LEVEL).svg

picture: $(FINAL).def
	$(call draw_layout,$(FINAL).def,$(PICTURE))
	python3 flow/spare_map.py --def $(FINAL).def --lef $(SC_LEF) $(MACRO_LEFS) --out $(SPARE_MAP) \
	  --fabric-groups $(if $(filter tile,$(LEVEL)),0,5)

# ----------------------------------------------------------------------------
# Flow and project checks
# ----------------------------------------------------------------------------

flow: route

# Every script directly under checks/ is a project check, run from the
# repository root: Python with python3, shell with bash, Tcl in the layout
# tool. One that exits other than 0 fails. Those named checks/ci_* need only
# the flow through routing and run in CI as well. The Tcl checks read the
# LEFs through flow/common.tcl, and source the west pin order and their
# verdicts from checks/common/, which holds no check. Each check runs at the
# levels that it concerns and says N/A at the other.
CHECK_SCRIPTS    = $(sort $(wildcard checks/*.py checks/*.sh checks/*.tcl))
CI_CHECK_SCRIPTS = $(filter checks/ci_%,$(CHECK_SCRIPTS))

# $(1) scripts
define run_checks
	@test -n "$(strip $(1))" || { echo "no project check scripts under checks/"; exit 1; }
	@status=0; \
	for script in $(1); do \
	  case $$script in \
	    *.py)  command="$(LAYOUT_ENV) python3 $$script" ;; \
	    *.sh)  command="bash $$script" ;; \
	    *.tcl) command="$(LAYOUT_SCRIPT) $$script" ;; \
	  esac; \
	  if eval "$$command"; then echo "PASS $(LEVEL) $$script"; else echo "FAIL $(LEVEL) $$script"; status=1; fi; \
	done; \
	exit $$status
endef

checks:
	$(call run_checks,$(CHECK_SCRIPTS))

# Simulations behind two checks. checks/scan_shift.py writes into
# SCAN_SHIFT_DIR a copy of the final netlist with every cell under its RVT
# name and the shift patterns, then runs scan-shift. checks/xcheck.py runs
# xcheck and reads its log.
SCAN_SHIFT_DIR    ?= build/checks/$(LEVEL)/scan_shift
SCAN_SHIFT_CYCLES ?= 1000
XCHECK_DIR        ?= build/checks/$(LEVEL)/xcheck

scan-shift:
	$(call run_netlist_check,scan_shift_tb,$(SCAN_SHIFT_DIR)/netlist.v tests/scan_shift_tb.sv,$(SCAN_SHIFT_DIR)/simulation.log,+cycles=$(SCAN_SHIFT_CYCLES) +patterns=$(SCAN_SHIFT_DIR)/patterns.txt)

xcheck:
	$(call run_rtl_check,xcheck_tb,tests/xcheck_tb.sv,$(XCHECK_DIR)/simulation.log,)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The tile is signed off whole first, then the top with the tile as a macro,
# then the project checks at both levels and the flat timing of the whole.
# The frozen checks of both levels start from release 3.0's final DEFs.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=tile finish views release-3-0 || status=1; \
	signoff run signoff/$(TILE).toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory LEVEL=top finish views || status=1; \
	signoff run signoff/dpd_adapter_l8.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory LEVEL=tile checks || status=1; \
	$(MAKE) --no-print-directory LEVEL=top checks || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	exit $$status

# Flat timing of the whole: the top's final netlist and parasitics with the
# tile's read once for each instance, at SS and FF in both modes
FLAT_DIR ?= build/flat_timing

flat-timing:
	$(MAKE) --no-print-directory LEVEL=tile finish
	$(MAKE) --no-print-directory LEVEL=top finish
	$(call run_flat_timing,$(TILE_RESULTS)/7_final,build/dpd_adapter/7_final,$(FLAT_DIR))

# ----------------------------------------------------------------------------
# Simulation, equivalence and early constraint checks
# ----------------------------------------------------------------------------

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SIM_DIR   ?= build/sim

sim:
	$(call run_bench,$(BENCH_TOP),$(SIM_DIR))

# Lockstep of release 3.0: every bench run with release 3.0's RTL beside the
# current RTL, bound into the adapter by checks/lockstep/dpd_lockstep.sv and
# compared at the ports. The release's RTL is taken from its commit into the
# build folder, with each module renamed by the prefix r30_. lockstep-bad
# runs it on a copy of the RTL with the covariance bank's read gate enabled
# a cycle late and passes only if the lockstep finds it.
LOCKSTEP_RELEASE  = $(RELEASE_3_0_COMMIT)
LOCKSTEP_DIR     ?= build/lockstep
LOCKSTEP_RTL     ?= rtl
LOCKSTEP_PATCH   := checks/lockstep/late_read_gate.patch

# $(1) folder of the RTL under test, $(2) run folder
define lockstep_runs
	@git rev-parse -q --verify '$(LOCKSTEP_RELEASE)^{commit}' > /dev/null 2>&1 \
	  || { echo "lockstep: release 3.0 ($(LOCKSTEP_RELEASE)) is not in this checkout's history"; exit 1; }
	@rm -rf $(2)/release_3_0
	@mkdir -p $(2)/release_3_0/source
	git archive $(LOCKSTEP_RELEASE) rtl design.json | tar -x -C $(2)/release_3_0/source
	python3 checks/lockstep/prefix_modules.py --source $(2)/release_3_0/source --prefix r30_ \
	  --out $(2)/release_3_0 > $(2)/release_3_0/files.txt
	python3 checks/lockstep/lockstep_runs.py design.json --rtl $(1) --release $(2)/release_3_0/files.txt \
	  --harness checks/lockstep/dpd_lockstep.sv > $(2)/runs.txt
	$(call run_lockstep,$(BENCH_TOP),$(2))
endef

lockstep:
	$(call lockstep_runs,$(LOCKSTEP_RTL),$(LOCKSTEP_DIR)/current)
	python3 checks/lockstep/lockstep_verdict.py $(LOCKSTEP_DIR)/current

lockstep-bad:
	@rm -rf $(LOCKSTEP_DIR)/late_gate
	@mkdir -p $(LOCKSTEP_DIR)/late_gate/source
	cp -r rtl $(LOCKSTEP_DIR)/late_gate/source/rtl
	patch -p1 --batch --forward -d $(LOCKSTEP_DIR)/late_gate/source < $(LOCKSTEP_PATCH)
	$(call lockstep_runs,$(LOCKSTEP_DIR)/late_gate/source/rtl,$(LOCKSTEP_DIR)/late_gate)
	python3 checks/lockstep/lockstep_verdict.py $(LOCKSTEP_DIR)/late_gate --expect-mismatch

# The last netlist of the flow, written from the routed database
EQUIV_NETLIST ?= $(RESULTS)/5_route.v
EQUIV_DIR     ?= build/equiv/$(LEVEL)

$(RESULTS)/5_route.v: $(call stamp,$(RESULTS)/5_route.odb)
	$(call write_netlist,$(RESULTS)/5_route.odb,$@)

equiv: $(EQUIV_NETLIST) $(RESULTS)/1_synth.v
	$(call run_equivalence,$(EQUIV_NETLIST),$(SYNTH_RTL_FILES),$(RESULTS)/synth_stages,$(EQUIV_DIR))

$(RESULTS)/3_place.def: $(call stamp,$(RESULTS)/3_place.odb)
	$(call write_def,$(RESULTS)/3_place.odb,$@)

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(THREADS) --out build/signoff/early_$(LEVEL)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The top's bench, coverage and mutants run on the whole RTL, the tiles'
# included, so the tile's own CI run checks its lock and design files.
ifeq ($(LEVEL),tile)
CI_SIGNOFF_CHECKS := lock,design
else
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
endif

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/ci_$(LEVEL)

ci-checks: flow
	$(call run_checks,$(CI_CHECK_SCRIPTS))

# Every part runs at both levels, the tile first, then the lockstep of both
# releases and its run on a late gate, and CI fails if any fails.
CI_GOALS := ci-signoff flow early equiv ci-checks

ci:
	@passed=0; failed=0; \
	for level in tile top; do \
	  for goal in $(CI_GOALS); do \
	    if $(MAKE) --no-print-directory LEVEL=$$level $$goal; then \
	      passed=$$((passed + 1)); \
	    else \
	      echo "ci: $$goal at the $$level level failed"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	for goal in lockstep lockstep-bad; do \
	  if $(MAKE) --no-print-directory $$goal; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$goal failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Earlier releases
# ----------------------------------------------------------------------------
#
# Releases 1.0 to 2.1 are four-lane flat blocks, and release 3.0 is the
# eight-lane block in two levels. Each rebuilds from its own commit, in a
# folder of its own under build/, by the goals that built its final layout
# then. Its sign-off target runs that commit's own make signoff there.
#
#   release-1-0   7240846   finish              build/dpd_adapter/7_final.def
#   release-1-1   9945362   eco1                build/dpd_adapter_eco1/7_final.def
#   release-2-0   5dcfe97   finish              build/dpd_adapter/7_final.def
#   release-2-1   c4b1d01   eco2                build/dpd_adapter_eco2/7_final.def
#   release-3-0   2d6d8b5   tile finish views,  build/dpd_lane_tile/7_final.def
#                           then top finish     build/dpd_adapter/7_final.def
#
# The own make signoff of releases 2.0, 2.1 and 3.0 rebuilds the release
# before it with git archive (releases 1.0 to 2.1 use it too, in their
# equiv-frozen target). Run from the release's folder, which lies inside this
# checkout's work tree, git archive would take only that folder's path in the
# commit and write an empty archive. The sign-off targets therefore give the
# release's make this checkout's git folder as GIT_DIR, so that each git
# archive there reads whole commits from this repository's history.
RELEASE_GIT_DIR = $(shell git rev-parse --absolute-git-dir)

# Release 2.1's build makes release 2.0's layout first, on which its eco stage
# runs. Each flat release copies its final DEF to build/release_N_M/7_final.def.
# Release 3.0 builds the tile first, since the top reads its views, and copies
# both final DEFs to build/release_3_0/ under the names of their designs.

# $(1) name, $(2) commit, $(3) goal, $(4) final DEF under the release's build
define release_rules
.PHONY: release-$(1) release-$(1)-signoff

release-$(1): build/release_$(subst -,_,$(1))/7_final.def

build/release_$(subst -,_,$(1))/7_final.def:
	rm -rf $$(@D)
	mkdir -p $$(@D)/source
	git archive $(2) | tar -x -C $$(@D)/source
	$$(MAKE) -C $$(@D)/source --no-print-directory $(3) THREADS=$$(THREADS) \
	  > $$(@D)/build.log 2>&1 || { tail -n 30 $$(@D)/build.log; exit 1; }
	cp $$(@D)/source/$(4) $$@

release-$(1)-signoff: build/release_$(subst -,_,$(1))/7_final.def
	GIT_DIR='$$(RELEASE_GIT_DIR)' $$(MAKE) -C build/release_$(subst -,_,$(1))/source --no-print-directory signoff THREADS=$$(THREADS)
endef

$(eval $(call release_rules,1-0,7240846,finish,build/dpd_adapter/7_final.def))
$(eval $(call release_rules,1-1,9945362,eco1,build/dpd_adapter_eco1/7_final.def))
$(eval $(call release_rules,2-0,5dcfe97,finish,build/dpd_adapter/7_final.def))
$(eval $(call release_rules,2-1,c4b1d01,eco2,build/dpd_adapter_eco2/7_final.def))

# Release 3.0
RELEASE_3_0        := build/release_3_0
RELEASE_3_0_DEFS   := $(RELEASE_3_0)/$(TILE).def $(RELEASE_3_0)/dpd_adapter.def
RELEASE_3_0_COMMIT := 2d6d8b5

.PHONY: release-3-0 release-3-0-signoff

release-3-0: $(RELEASE_3_0_DEFS)

$(RELEASE_3_0_DEFS) &:
	rm -rf $(RELEASE_3_0)
	mkdir -p $(RELEASE_3_0)/source
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASE_3_0)/source
	{ $(MAKE) -C $(RELEASE_3_0)/source --no-print-directory LEVEL=tile finish views THREADS=$(THREADS) && \
	  $(MAKE) -C $(RELEASE_3_0)/source --no-print-directory LEVEL=top finish THREADS=$(THREADS); } \
	  > $(RELEASE_3_0)/build.log 2>&1 || { tail -n 30 $(RELEASE_3_0)/build.log; exit 1; }
	cp $(RELEASE_3_0)/source/build/$(TILE)/7_final.def $(RELEASE_3_0)/$(TILE).def
	cp $(RELEASE_3_0)/source/build/dpd_adapter/7_final.def $(RELEASE_3_0)/dpd_adapter.def

release-3-0-signoff: $(RELEASE_3_0_DEFS)
	GIT_DIR='$(RELEASE_GIT_DIR)' $(MAKE) -C $(RELEASE_3_0)/source --no-print-directory signoff THREADS=$(THREADS)

clean:
	rm -rf build/$(TILE) build/dpd_adapter build/stamps build/equiv build/sim build/lockstep build/flat_timing
