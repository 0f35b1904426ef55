# Elephantgrass-DMU implementation flow

include tools/tools.mk
include tools/sim.mk
include tools/netlist_sim.mk

NUM_THREADS ?= 4
BUILD_DIR ?= build
SIGNOFF_MODE ?= func
PYTHON ?= python3
export NUM_THREADS SIGNOFF_MODE

BLOCKS = dmu_stripe dmu_top
B = $(BUILD_DIR)

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
SRAM_LIB_slow = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_typ = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
# The kit has no -40 C view of the SRAM: its -55 C view stands in at the fast corner
SRAM_LIB_fast = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNERS = slow typ fast
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllr*
CLOCK_GATE_CELL = sg13g2_slgcp_1
export PLATFORM_DIR TECH_LEF CELL_LEF RC_SCRIPT RCX_RULES

# Design sources, package first
RTL_FILES ?= rtl/dmu_pkg.sv $(filter-out rtl/dmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_dmu_stripe ?= constraints/dmu_stripe.sdc
SDC_dmu_top ?= constraints/dmu_top.sdc

# Partition views that the top reads
VIEWS = $(B)/dmu_stripe/views
VIEW_CORNERS = $(foreach corner,$(CORNERS),$(VIEWS)/dmu_stripe_$(corner).lib)
MACRO_LEFS_dmu_stripe = $(SRAM_LEF)
MACRO_LEFS_dmu_top = $(VIEWS)/dmu_stripe.lef
$(foreach corner,$(CORNERS),$(eval MACRO_LIBS_dmu_stripe_$(corner) = $(SRAM_LIB_$(corner))))
$(foreach corner,$(CORNERS),$(eval MACRO_LIBS_dmu_top_$(corner) = $(SRAM_LIB_$(corner)) $(VIEWS)/dmu_stripe_$(corner).lib))
MACRO_GDS_dmu_stripe = $(SRAM_GDS)
PARTITION_GDS_dmu_top = $(B)/dmu_stripe/final.gds
MACRO_GDS_dmu_top = $(SRAM_GDS) $(PARTITION_GDS_dmu_top)
VIEW_DEPS_dmu_top = $(VIEW_CORNERS) $(VIEWS)/dmu_stripe.lef
# The top's timed stages read the partition's timing views, which can change
# while its floorplan doesn't
TIMING_VIEWS_dmu_top = $(VIEW_CORNERS)
SCAN_CHAINS_dmu_top = $(B)/dmu_stripe/scan_chains.txt

.PHONY: all clean FORCE $(foreach stage,synth floorplan gpl place cts route gds eco picture,$(addprefix $(stage)-,$(BLOCKS))) views-stripe
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: place-dmu_stripe

# Rewrite a sum file only when the content of its inputs or settings changes, so
# that a stage reruns on new content and never on a new date alone. The new
# sum is written under the shell's process number, since two makes that share
# a source stage, such as CI's sign-off runs of both ECO levels, may write it
# at once.
define content_sum
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one stage of the layout flow in a session of its own
define run_stage
	@echo "$(2) of $(1)"
	@start=$$(date +%s); \
	BLOCK=$(1) STAGE=$(2) BLOCK_DIR=$(B)/$(1) FLOW_DIR=flow SDC_FILE=$(SDC_$(1)) \
	FLOW_MODES="$(if $(filter $(2),$(MULTI_MODE_STAGES)),$(MODES_$(1)))" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	LIBS_slow="$(CELL_LIB_slow) $(MACRO_LIBS_$(1)_slow)" \
	LIBS_typ="$(CELL_LIB_typ) $(MACRO_LIBS_$(1)_typ)" \
	LIBS_fast="$(CELL_LIB_fast) $(MACRO_LIBS_$(1)_fast)" \
	$(3) $(PNR) -log $(B)/$(1)/$(2)$(4).log flow/lib/$(2).tcl > /dev/null \
	|| { tail -20 $(B)/$(1)/$(2)$(4).log; exit 1; }; \
	echo "$(2) of $(1) took $$(( $$(date +%s) - start )) s"
endef

# Stages that time and repair every mode that sign-off times at the level, the
# main mode first; the others, the views among them, time the main mode alone
MULTI_MODE_STAGES = gpl place cts route eco fill_timing

# Scripts that each stage reads
stage_scripts = flow/lib/flow.tcl $(addprefix flow/lib/,$(2)) $(addprefix flow/$(1)/,setup.tcl $(3))

# Synthesis
$(B)/%/synth.sum: FORCE $$(VIEW_DEPS_$$*)
	$(call content_sum,$(RTL_FILES) $(SDC_$*) tools/synth.tcl $(CELL_LIB_slow) $(MACRO_LIBS_$*_slow) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$*),$(RTL_FILES) $(DONT_USE_CELLS))

# Synthesize a design into the target: design, sources, constraints, macro
# Liberty, macro LEFs, log
define synthesize
	@DESIGN=$(1) RTL_FILES="$(2)" SDC_FILE=$(3) SDC_DIR=/opt/signoff \
	LIB_FILES="$(CELL_LIB_slow) $(4)" LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(5)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) NETLIST=$@.new \
	$(SYNTHESIS) > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@mv $@.new $@
	@grep -E '^(cells|registers|area|worst slack) ' $(6)
endef

$(B)/%/synth.v: $(B)/%/synth.sum
	@echo "synthesis of $*"
	$(call synthesize,$*,$(RTL_FILES),$(SDC_$*),$(MACRO_LIBS_$*_slow),$(MACRO_LEFS_$*),$(B)/$*/synth.log)

# Floorplan, scan replacement and power grid
$(B)/%/floorplan.sum: FORCE $(B)/%/synth.v
	$(call content_sum,$(B)/$*/synth.v $(SDC_$*) $(call stage_scripts,$*,floorplan.tcl scan_swap.tcl,floorplan.tcl power.tcl) $(MACRO_LEFS_$*) $(MACRO_LIBS_$*_slow) $(MACRO_LIBS_$*_fast))

$(B)/%/floorplan.odb: $(B)/%/floorplan.sum
	$(call run_stage,$*,floorplan)

# Global placement and scan stitching
$(B)/%/gpl.sum: FORCE $(B)/%/floorplan.odb
	$(call content_sum,$(B)/$*/floorplan.odb $(SDC_$*) $(call stage_scripts,$*,gpl.tcl scan_stitch.tcl scan_chains.tcl) $(SCAN_CHAINS_$*) $(TIMING_VIEWS_$*))

$(B)/%/gpl.odb: $(B)/%/gpl.sum
	$(call run_stage,$*,gpl)
	@$(PYTHON) tools/log_figures.py $(B)/$*/gpl.log $(B)/$*/reports/gpl.json

# Repair and detailed placement
$(B)/%/place.sum: FORCE $(B)/%/gpl.odb
	$(call content_sum,$(B)/$*/gpl.odb $(SDC_$*) $(call stage_scripts,$*,place.tcl scan_chains.tcl) $(SCAN_CHAINS_$*) $(TIMING_VIEWS_$*))

$(B)/%/place.odb: $(B)/%/place.sum
	$(call run_stage,$*,place)

# Clock tree
$(B)/%/cts.sum: FORCE $(B)/%/place.odb
	$(call content_sum,$(B)/$*/place.odb $(SDC_$*) $(call stage_scripts,$*,cts.tcl,clock.tcl) $(TIMING_VIEWS_$*))

$(B)/%/cts.odb: $(B)/%/cts.sum
	$(call run_stage,$*,cts)

# Routing
$(B)/%/route.sum: FORCE $(B)/%/cts.odb
	$(call content_sum,$(B)/$*/cts.odb $(SDC_$*) $(call stage_scripts,$*,route.tcl partition_diodes.tcl) $(TIMING_VIEWS_$*))

$(B)/%/route.odb: $(B)/%/route.sum
	$(call run_stage,$*,route)
	@$(PYTHON) tools/log_figures.py $(B)/$*/route.log $(B)/$*/reports/route.json

# Fill cells and final database
$(B)/%/final.sum: FORCE $(B)/%/eco.odb
	$(call content_sum,$(B)/$*/eco.odb $(SDC_$*) $(call stage_scripts,$*,finish.tcl,$(notdir $(wildcard flow/$*/finish.tcl))))

$(B)/%/final.odb: $(B)/%/final.sum
	$(call run_stage,$*,finish)

# GDS of a level's layout, from its DEF and the cells' and macros' layouts
define merge_gds
	@echo "GDS of $(1)"
	@$(PYTHON) scripts/merge_gds.py --def $(2) --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEF) $(MACRO_LEFS_$(1)) --gds $(CELL_GDS) $(MACRO_GDS_$(1)) --out $@
endef

$(B)/%/gds.sum: FORCE $(B)/%/final.odb $$(PARTITION_GDS_$$*)
	$(call content_sum,$(B)/$*/final.def scripts/merge_gds.py $(PARTITION_GDS_$*))

$(B)/%/unfilled.gds: $(B)/%/gds.sum
	$(call merge_gds,$*,$(B)/$*/final.def)

# Metal and front-end fill by the kit's filler, with own fill on a layer that it
# leaves under the kit's minimum density. The partition is filled inside itself,
# clear of the SRAMs on their layers and of the TopMetal2 that the top's power
# plan draws over it; the top is filled around the partitions.
KIT_FILLER = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_*.lym)
# The partition's metal fill goes towards 40% in every 100 um tile: the top's
# density windows of 800 um that reach into the empty notch hold the upper
# part of partition 3, and need 34% inside the L to make the rules' 25%.
# Metal1 is filled so too, since the window at the east edge held it at 25.25%.
FILL_OPTIONS_dmu_stripe = --macros $(SRAM) --top-setup flow/dmu_top/setup.tcl \
  --tile-target 0.40 --tile-layers Metal1 Metal2 Metal3 Metal4 Metal5
FILL_OPTIONS_dmu_top = --blocks dmu_stripe --outline
FILL_INPUTS_dmu_stripe = flow/dmu_top/setup.tcl

$(B)/%/fill.sum: FORCE $(B)/%/unfilled.gds
	$(call content_sum,$(B)/$*/unfilled.gds $(B)/$*/final.def scripts/fill_gds.py $(KIT_FILLER) $(FILL_INPUTS_$*),$(FILL_OPTIONS_$*))

# Fill the GDS of a level in a folder: level, folder
define fill_level
	@echo "fill of $(2)"
	@start=$$(date +%s); \
	$(PYTHON) scripts/fill_gds.py --gds $(2)/unfilled.gds --def $(2)/final.def --work $(2)/fill \
	  $(FILL_OPTIONS_$(1)) --rects $(2)/fill/rects.txt --out $@.new > $(2)/fill.log 2>&1 \
	  || { tail -20 $(2)/fill.log; exit 1; }; \
	mv $@.new $@; \
	grep -E 'density|left out' $(2)/fill.log; \
	echo "fill of $(2) took $$(( $$(date +%s) - start )) s"
endef

$(B)/%/final.gds: $(B)/%/fill.sum
	$(call fill_level,$*,$(B)/$*)

# ECO round on the routed block
$(B)/%/eco.sum: FORCE $(B)/%/route.odb
	$(call content_sum,$(B)/$*/route.odb $(SDC_$*) $(call stage_scripts,$*,eco.tcl,eco.tcl) $(TIMING_VIEWS_$*))

$(B)/%/eco.odb: $(B)/%/eco.sum
	$(call run_stage,$*,eco)

# Partition views for the top: the abstract once, and each corner's timing in a session of its own
VIEW_STAGE ?= final
$(VIEWS)/views.sum: FORCE $(B)/dmu_stripe/$(VIEW_STAGE).odb
	$(call content_sum,$(B)/dmu_stripe/$(VIEW_STAGE).odb $(SDC_dmu_stripe) $(call stage_scripts,dmu_stripe,abstract.tcl views.tcl),$(VIEW_STAGE))

$(VIEWS)/dmu_stripe.lef: $(VIEWS)/views.sum
	$(call run_stage,dmu_stripe,abstract,VIEW_STAGE=$(VIEW_STAGE))

$(VIEWS)/dmu_stripe_%.lib: $(VIEWS)/views.sum
	$(call run_stage,dmu_stripe,views,VIEW_STAGE=$(VIEW_STAGE) CORNER=$*,_$*)

# Picture of the placed level
$(B)/%/place.png: $(B)/%/place.odb flow/lib/picture.tcl
	@echo "picture of $*"
	@BLOCK=$* DEF_FILE=$(B)/$*/place.def PNG_FILE=$@ PNG_WIDTH=2400 MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(B)/$*/picture.log 2>&1 \
	|| { tail -20 $(B)/$*/picture.log; exit 1; }

# Targets by block
$(addprefix synth-,$(BLOCKS)): synth-%: $(B)/%/synth.v
$(addprefix floorplan-,$(BLOCKS)): floorplan-%: $(B)/%/floorplan.odb
$(addprefix gpl-,$(BLOCKS)): gpl-%: $(B)/%/gpl.odb
$(addprefix place-,$(BLOCKS)): place-%: $(B)/%/place.odb
$(addprefix cts-,$(BLOCKS)): cts-%: $(B)/%/cts.odb
$(addprefix route-,$(BLOCKS)): route-%: $(B)/%/route.odb
$(addprefix gds-,$(BLOCKS)): gds-%: $(B)/%/final.gds
$(addprefix eco-,$(BLOCKS)): eco-%: $(B)/%/eco.odb
$(addprefix picture-,$(BLOCKS)): picture-%: $(B)/%/place.png
views-stripe: $(VIEW_CORNERS) $(VIEWS)/dmu_stripe.lef

# Checks of the placed levels, on the last stage that CI builds
CHECK_STAGE ?= gpl
CLOCKS_dmu_stripe = clk
CLOCKS_dmu_top = clk coef_clk jtag_tck
MODES_dmu_stripe = func shift capture mbist
MODES_dmu_top = func shift capture mbist jtag
CHECK_LEFS_dmu_stripe = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
CHECK_LEFS_dmu_top = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(VIEWS)/dmu_stripe.lef
PARTITION_DEF_dmu_top = --partition-def $(B)/dmu_stripe/$(VIEW_STAGE).def
CI_STEPS = gpl-dmu_stripe stage-check-dmu_stripe equiv-dmu_stripe early-dmu_stripe gpl-dmu_top equiv-dmu_top \
  early-dmu_top floorplan-check-dmu_stripe floorplan-check-dmu_top

include tools/equiv.mk
include flow/guard/guard.mk
include flow/repair/repair.mk

.PHONY: ci-flow $(foreach check,equiv early stage-check floorplan-check,$(addprefix $(check)-,$(BLOCKS)))

# Netlist of the checked stage
$(B)/%/$(CHECK_STAGE).v: $(B)/%/$(CHECK_STAGE).odb flow/lib/netlist.tcl
	$(call run_stage,$*,netlist,NETLIST_STAGE=$(CHECK_STAGE) NETLIST_FILE=$@)

# Constraints in every mode, then macros and supplies once
$(addprefix stage-check-,$(BLOCKS)): stage-check-%: $(B)/%/$(CHECK_STAGE).odb flow/lib/stage_check.tcl
	@mkdir -p $(B)/$*/checks
	@status=0; layout=1; for mode in $(MODES_$*); do \
	  echo "stage check of $* in mode $$mode"; \
	  log=$(B)/$*/checks/stage_check_$$mode.log; \
	  BLOCK=$* BLOCK_DIR=$(B)/$* FLOW_DIR=flow SDC_FILE=$(SDC_$*) SIGNOFF_MODE=$$mode \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_LAYOUT=$$layout MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  LIBS_slow="$(CELL_LIB_slow) $(MACRO_LIBS_$*_slow)" LIBS_fast="$(CELL_LIB_fast) $(MACRO_LIBS_$*_fast)" \
	  $(PNR) -log $$log flow/lib/stage_check.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL|  )' $$log || { tail -5 $$log; status=1; }; \
	  layout=0; \
	done; \
	$(PYTHON) tools/stage_check_log.py $(foreach mode,$(MODES_$*),$(B)/$*/checks/stage_check_$(mode).log) || status=1; \
	exit $$status

# Early sign-off of the placed DEF
$(addprefix early-,$(BLOCKS)): early-%: $(B)/%/$(CHECK_STAGE).odb
	@echo "early sign-off of $*"
	@start=$$(date +%s); \
	signoff run signoff/$*.toml --early $(B)/$*/$(CHECK_STAGE).def --out $(B)/$*/early -j $(NUM_THREADS) \
	  > $(B)/$*/early.log 2>&1; status=$$?; \
	grep -E 'FAIL|ERROR|SIGNOFF' $(B)/$*/early.log | head -40; \
	echo "early sign-off of $* took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Floorplan and scan targets of the legalized placement, since cells of a global
# placement may still stand over the notch
FLOORPLAN_CHECK_STAGE ?= place
$(addprefix floorplan-check-,$(BLOCKS)): floorplan-check-%: $(B)/%/$(FLOORPLAN_CHECK_STAGE).odb scripts/check_floorplan.py
	@$(PYTHON) scripts/check_floorplan.py --block $* --def $(B)/$*/$(FLOORPLAN_CHECK_STAGE).def \
	  --lef $(CHECK_LEFS_$*) $(PARTITION_DEF_$*)

$(addprefix equiv-,$(BLOCKS)): equiv-%: $(B)/%/equiv/passed

# Flow of the partition through global placement and the checks of both levels;
# every step runs, and any failure fails the whole
ci-flow:
	@failed=""; for step in $(CI_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-flow failed:$$failed"; exit 1; fi; echo "ci-flow passed"

# Continuous integration: model tests, the bench, coverage and mutants of
# both levels, of release 1.3.1 and of release 1.5's patched sources, the
# full-height frame, the partition bench and the mutant proofs side by side,
# then the flow checks
SIGNOFF_JOBS ?= 7
CI_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci model-test function-dmu_stripe function-dmu_top prove-mutants

# Proofs of the mutants that no test at the ports can tell apart, each with a
# control that must fail; the script's own lines are printed with a prefix, so
# that a control's expected FAIL is not read as the step's verdict
prove-mutants:
	@mkdir -p $(B)
	@echo "mutant proofs"
	@$(PYTHON) tests/formal/prove_mutants.py --out $(B)/formal > $(B)/formal.log 2>&1; status=$$?; \
	grep -E ': (PASS|FAIL)|passed' $(B)/formal.log | sed 's/^/  proof | /'; \
	if [ $$status -eq 0 ]; then echo "PASS prove-mutants: $$(tail -1 $(B)/formal.log)"; \
	else echo "FAIL prove-mutants: exit $$status, see $(B)/formal.log"; exit 1; fi

model-test:
	@echo "model tests"
	@$(PYTHON) -m pytest -q tests/test_model.py tests/test_supply_checks.py tests/test_idle_power.py tests/test_fill.py

$(addprefix function-,$(BLOCKS)): function-%:
	@echo "sign-off of $* in $(CI_FUNCTION)"
	@signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(B)/signoff-ci/$* \
	  > $(B)/function-$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)|survivor' $(B)/function-$*.log; \
	grep -q '^SIGNOFF PARTIAL' $(B)/function-$*.log && [ $$status -eq 0 ]

ci:
	@mkdir -p $(B)
	@$(MAKE) --no-print-directory model-test
	@$(MAKE) --no-print-directory repair-model-test
	@failed=""; \
	$(MAKE) --no-print-directory function-dmu_top > $(B)/ci-function-dmu_top.out 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory function-dmu_stripe > $(B)/ci-function-dmu_stripe.out 2>&1 & stripe=$$!; \
	$(MAKE) --no-print-directory repair-function-dmu_top > $(B)/ci-repair-function-dmu_top.out 2>&1 & repair_top=$$!; \
	$(MAKE) --no-print-directory repair-function-dmu_stripe > $(B)/ci-repair-function-dmu_stripe.out 2>&1 & repair_stripe=$$!; \
	$(MAKE) --no-print-directory bench-full-frame > $(B)/ci-full-frame.out 2>&1 & frame=$$!; \
	{ $(MAKE) --no-print-directory bench-stripe && $(MAKE) --no-print-directory prove-mutants; } \
	  > $(B)/ci-stripe-proofs.out 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory ci-flow || failed="$$failed ci-flow"; \
	wait $$top || failed="$$failed function-dmu_top"; \
	wait $$stripe || failed="$$failed function-dmu_stripe"; \
	wait $$frame || failed="$$failed bench-full-frame"; \
	wait $$proofs || failed="$$failed bench-stripe/prove-mutants"; \
	wait $$repair_top || failed="$$failed repair-function-dmu_top"; \
	wait $$repair_stripe || failed="$$failed repair-function-dmu_stripe"; \
	cat $(B)/ci-function-dmu_top.out $(B)/ci-function-dmu_stripe.out $(B)/ci-repair-function-dmu_top.out \
	  $(B)/ci-repair-function-dmu_stripe.out $(B)/ci-stripe-proofs.out; \
	grep -E '^(full_frame|pixels checked|case generated)' $(B)/ci-full-frame.out; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; echo "ci passed"

# Supply feed points of the partition, from its final DEF
signoff/dmu_stripe.sources.toml: $(B)/dmu_stripe/final.odb scripts/power_sources.py
	@$(PYTHON) scripts/power_sources.py --def $(B)/dmu_stripe/final.def --out $@

# Full sign-off: both levels from the RTL to GDS, the ECOs of releases 1.4
# and 1.5 on both, then sign-off of release 1.3.1 and of release 1.5 side by
# side, the partition first in each, then the own checks on the sign-off
# reports. The netlist simulations and the full-height frames run beside the
# sign-off runs. Every step runs, and the summary at the end fails the target
# on any miss. Release 1.4's own sign-off configurations and checks stay in
# the guard ECO's make include, outside this run.
SIGNOFF_RUN = $(B)/signoff-run
SIGNOFF_SIMS = sim-scan sim-reset sim-mbist sim-tap bench-full-frame bench-stripe prove-mutants \
  repair-sim-scan repair-sim-reset repair-sim-mbist repair-sim-tap repair-bench repair-bench-full-frame \
  repair-bench-stripe repair-model-test
SIGNOFF_STEPS = $(OWN_CHECKS) $(REPAIR_OWN_CHECKS) $(SIGNOFF_SIMS)
SIGNOFF_LEVELS = $(BLOCKS) $(addsuffix _repair,$(BLOCKS))

# Run one step into its own log and status file
define signoff_step
	$(MAKE) --no-print-directory $(1) > $(SIGNOFF_RUN)/$(1).log 2>&1; echo $$? > $(SIGNOFF_RUN)/$(1).status
endef

# Sign-off of some configurations, one after the other
define signoff_levels
	for level in $(1); do \
	  echo "sign-off of $$level"; start=$$(date +%s); \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_RUN)/$$level.log 2>&1; \
	  grep -E '^(FAIL|OPEN)|^SIGNOFF' $(SIGNOFF_RUN)/$$level.log; \
	  echo "sign-off of $$level took $$(( $$(date +%s) - start )) s"; \
	done
endef

.PHONY: signoff signoff-sims
signoff: gds-dmu_stripe views-stripe signoff/dmu_stripe.sources.toml gds-dmu_top repair
	@rm -rf $(SIGNOFF_RUN); mkdir -p $(SIGNOFF_RUN)
	@echo "netlist simulations and the full-height frames, in the background"
	@$(MAKE) --no-print-directory signoff-sims > $(SIGNOFF_RUN)/sims.out 2>&1 & sims=$$!; \
	{ $(call signoff_levels,$(BLOCKS)); } & release=$$!; \
	{ $(call signoff_levels,$(addsuffix _repair,$(BLOCKS))); } & repair=$$!; \
	wait $$release; wait $$repair; \
	mkdir -p $(FIGURES); \
	for check in $(OWN_CHECKS) $(REPAIR_OWN_CHECKS); do \
	  echo "own check $$check"; \
	  $(call signoff_step,$$check); \
	done; \
	wait $$sims
	@$(PYTHON) scripts/signoff_summary.py --logs $(SIGNOFF_RUN) --levels $(SIGNOFF_LEVELS) --steps $(SIGNOFF_STEPS)

# The top's whole sign-off with the kit's extra DRC rules as well, in a folder
# of its own; run it after make signoff, whose partition report it reads:
# configuration, output name
define signoff_extra
	@echo "sign-off of $(1) with the kit's extra DRC rules"
	@start=$$(date +%s); \
	signoff run $(1) -j $(NUM_THREADS) --out $(B)/signoff-extra/$(2) \
	  > $(B)/signoff-extra-$(2).log 2>&1; status=$$?; \
	grep -E '^(FAIL|OPEN)|^SIGNOFF' $(B)/signoff-extra-$(2).log; \
	echo "sign-off with the extra rules took $$(( $$(date +%s) - start )) s"; exit $$status
endef

.PHONY: signoff-extra repair-signoff-extra
signoff-extra:
	$(call signoff_extra,signoff/dmu_top_extra.toml,dmu_top)

repair-signoff-extra:
	$(call signoff_extra,signoff/dmu_top_repair_extra.toml,dmu_top-repair)

# Power of both levels while idle, on a window of the bench's mbist run, and
# the check that it is at most a quarter of the workload's. Each partition
# counts at the top with its own idle run's power, which a copy of the top's
# idle configuration under build/ states.
IDLE_OUT = $(B)/signoff-idle
.PHONY: signoff-idle idle-power
signoff-idle:
	@mkdir -p $(IDLE_OUT)
	@signoff run signoff/dmu_stripe_idle.toml --only power --out $(IDLE_OUT)/dmu_stripe > $(IDLE_OUT)/dmu_stripe.log 2>&1; \
	grep -E '^figures' $(IDLE_OUT)/dmu_stripe.log | sed 's/^/  dmu_stripe idle /'; \
	grep -q '^PASS  power' $(IDLE_OUT)/dmu_stripe.log || { echo "FAIL signoff-idle: the partition's idle power run failed"; exit 1; }
	@$(PYTHON) -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	print("include = [\"signoff/dmu_top_idle.toml\"]\n\n[power]\nmacro_mw = { dmu_stripe = %.3f }" % power)' \
	  $(IDLE_OUT)/dmu_stripe/report.json > $(IDLE_OUT)/dmu_top_idle.toml
	@signoff run $(IDLE_OUT)/dmu_top_idle.toml --only power --out $(IDLE_OUT)/dmu_top > $(IDLE_OUT)/dmu_top.log 2>&1; \
	grep -E '^figures' $(IDLE_OUT)/dmu_top.log | sed 's/^/  dmu_top idle /'; \
	grep -q '^PASS  power' $(IDLE_OUT)/dmu_top.log || { echo "FAIL signoff-idle: the top's idle power run failed"; exit 1; }; \
	echo "PASS signoff-idle: both idle power runs passed"

idle-power:
	@$(PYTHON) scripts/idle_power.py --workload $(SIGNOFF_OUT_dmu_top)/report.json --idle $(IDLE_OUT)/dmu_top/report.json

signoff-sims:
	@mkdir -p $(SIGNOFF_RUN)
	@for step in $(SIGNOFF_SIMS); do \
	  echo "$$step"; \
	  $(call signoff_step,$$step); \
	done

# Own checks of the targets that sign-off leaves out, on the final layouts and
# the sign-off reports of both levels
FIGURES ?= $(B)/figures
FLAT_DIR ?= $(B)/flat
SIGNOFF_OUT_dmu_stripe ?= $(B)/signoff/dmu_stripe
SIGNOFF_OUT_dmu_top ?= $(B)/signoff/dmu_top
# Layout folders of the levels that the own checks read
LEVEL_dmu_stripe ?= $(B)/dmu_stripe
LEVEL_dmu_top ?= $(B)/dmu_top
LEVEL_VIEWS ?= $(VIEWS)
OWN_CHECKS = flat-timing clock-skew scan-enable-timing hold-buffers utilization ir-sum tap-currents supply-taps \
  signoff-idle idle-power
FLAT_ENV = BLOCK=dmu_top BLOCK_DIR=$(LEVEL_dmu_top) FLOW_DIR=flow SDC_FILE=$(SDC_dmu_top) MACRO_LEFS="$(SRAM_LEF)" \
  LIBS_slow="$(CELL_LIB_slow) $(SRAM_LIB_slow)" LIBS_fast="$(CELL_LIB_fast) $(SRAM_LIB_fast)" \
  TOP_NETLIST=$(LEVEL_dmu_top)/final.v PARTITION_NETLIST=$(LEVEL_dmu_stripe)/final.v \
  TOP_SPEF=$(LEVEL_dmu_top)/final.spef PARTITION_SPEF=$(LEVEL_dmu_stripe)/final.spef \
  FLAT_DIR=$(FLAT_DIR) FIGURES_DIR=$(FIGURES) MODES="$(MODES_dmu_top)"

.PHONY: own-checks $(OWN_CHECKS)

# Run a check of the flat design in the router, showing only its own lines
define run_flat
	@mkdir -p $(FLAT_DIR) $(FIGURES)
	@$(FLAT_ENV) $(PNR) -log $(FLAT_DIR)/$(1).log flow/lib/$(1).tcl | grep --line-buffered -E '^($(1):|PASS |FAIL )'; \
	grep -q '^PASS $(1):' $(FLAT_DIR)/$(1).log || { grep -q '^FAIL $(1):' $(FLAT_DIR)/$(1).log || tail -5 $(FLAT_DIR)/$(1).log; exit 1; }
endef

flat-timing: $(LEVEL_dmu_stripe)/final.spef $(LEVEL_dmu_top)/final.spef
	$(call run_flat,flat_timing)

clock-skew: $(LEVEL_dmu_stripe)/final.spef $(LEVEL_dmu_top)/final.spef
	$(call run_flat,clock_skew)

scan-enable-timing: $(LEVEL_dmu_stripe)/final.spef $(LEVEL_dmu_top)/final.spef
	$(call run_flat,scan_enable_timing)

hold-buffers:
	@$(PYTHON) scripts/hold_buffers.py --lef $(CHECK_LEFS_dmu_top) --figures $(FIGURES) \
	  --partition dmu_stripe $(B)/dmu_stripe/place.def $(LEVEL_dmu_stripe)/final.def \
	  --top dmu_top $(B)/dmu_top/place.def $(LEVEL_dmu_top)/final.def

utilization:
	@$(PYTHON) scripts/utilization.py --def $(LEVEL_dmu_stripe)/final.def --lef $(CHECK_LEFS_dmu_stripe) --figures $(FIGURES)

ir-sum:
	@$(PYTHON) scripts/ir_sum.py --partition-report $(SIGNOFF_OUT_dmu_stripe) --top-report $(SIGNOFF_OUT_dmu_top) \
	  --partition-def $(LEVEL_dmu_stripe)/final.def --top-def $(LEVEL_dmu_top)/final.def --figures $(FIGURES)

# Current of each supply tap and TopVia2 cut at 1.25 times the workload's power
tap-currents:
	@mkdir -p $(FIGURES)
	@$(PYTHON) scripts/tap_currents.py --ir-dir $(SIGNOFF_OUT_dmu_top)/ir --def $(LEVEL_dmu_top)/final.def \
	  --tech-lef $(TECH_LEF) --scale 1.25 --out $(FIGURES)/tap_currents.csv

# Supply taps of the top on its abstract and GDS
TAP_CHECK = $(PYTHON) scripts/check_supply_taps.py --cell dmu_top --taps-per-rail 5

$(LEVEL_dmu_top)/taps/%.lef: $(LEVEL_dmu_top)/%.odb flow/lib/handoff_lef.tcl flow/lib/flow.tcl
	@mkdir -p $(@D) $(LEVEL_dmu_top)/handoff-work
	@$(call handoff_run,dmu_top,handoff_lef,LAYOUT_STAGE=$* LEF_FILE=$@ BLOCK_DIR=$(LEVEL_dmu_top),abstract_$*)

supply-taps: $(LEVEL_dmu_top)/taps/final.lef $(LEVEL_dmu_top)/final.gds
	@$(TAP_CHECK) --lef $< --gds $(LEVEL_dmu_top)/final.gds

# Every own check runs, and any failure fails the whole
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Pictures of the final layouts for the documents
doc/%.png: $(B)/%/final.odb flow/lib/picture.tcl
	@echo "picture of the final $*"
	@BLOCK=$* DEF_FILE=$(B)/$*/final.def PNG_FILE=$@ PNG_WIDTH=$(if $(filter dmu_top,$*),1400,560) \
	MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(B)/$*/final_picture.log 2>&1 \
	|| { tail -20 $(B)/$*/final_picture.log; exit 1; }

.PHONY: pictures
pictures: doc/dmu_top.png doc/dmu_stripe.png

# Global-route overflow of the top around the notch's corner
CONGESTION_AREA = 4450 650 5250 1080
$(B)/dmu_top/route_congestion.png: $(B)/dmu_top/route.odb scripts/congestion_picture.py
	@$(PYTHON) scripts/congestion_picture.py --def $(B)/dmu_top/route.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_dmu_top) --report $(B)/dmu_top/reports/route_congestion.rpt \
	  --area $(CONGESTION_AREA) --out $@

# Supply metal at the south edge around the first two taps
SUPPLY_AREA = -5 -5 725 115
runs/012_taps.png: $(B)/dmu_top/final.odb scripts/supply_picture.py
	@$(PYTHON) scripts/supply_picture.py --lef $(CHECK_LEFS_dmu_top) --partition-lef $(VIEWS)/dmu_stripe.lef \
	  --area $(SUPPLY_AREA) --def $(B)/dmu_top/final.def --out $@

.PHONY: supply-picture
supply-picture: runs/012_taps.png

# Hand-off views of both levels, made from the final layouts as they stand. The
# hand-off rebuilds no stage of the flow: make gds-dmu_stripe views-stripe
# gds-dmu_top first.
HANDOFF = $(B)/handoff
TOP_VIEWS = $(B)/dmu_top/views
HANDOFF_BLOCKS = $(addprefix handoff-,$(BLOCKS))
RCX_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

# Parasitics of each hand-off corner. The kit's rules are nominal, so the slow
# and fast corners scale their capacitance by 1.12 and 0.88, as sign-off does.
# Extraction runs in OpenROAD from the final DEF, as at sign-off, because the
# router's own extractor reads about 5% more capacitance. The kit's separate
# minimum and maximum rule files give 2.2 to 2.8 times the capacitance of the
# nominal ones and agree with no sign-off corner, so they are not used.
CAPACITANCE_SCALE_slow = 1.12
CAPACITANCE_SCALE_typ = 1
CAPACITANCE_SCALE_fast = 0.88

# Partition views that the top's hand-off reads, from the partition's hand-off
HANDOFF_LEFS_dmu_stripe = $(SRAM_LEF)
HANDOFF_LEFS_dmu_top = $(SRAM_LEF) $(HANDOFF)/dmu_stripe/dmu_stripe.lef
$(foreach corner,$(CORNERS),$(eval HANDOFF_LIBS_dmu_stripe_$(corner) = $(CELL_LIB_$(corner)) $(SRAM_LIB_$(corner))))
$(foreach corner,$(CORNERS),$(eval HANDOFF_LIBS_dmu_top_$(corner) = \
  $(CELL_LIB_$(corner)) $(SRAM_LIB_$(corner)) $(HANDOFF)/dmu_stripe/dmu_stripe_$(corner).lib))
HANDOFF_DEPS_dmu_top = handoff-files-dmu_stripe

# Run a hand-off script of a level in the router, or in the timer given as the
# fifth argument, with its log in the level's work folder; one shell command,
# to be used within a loop
handoff_run = BLOCK=$(1) BLOCK_DIR=$(B)/$(1) FLOW_DIR=flow SDC_FILE=$(SDC_$(1)) MACRO_LEFS="$(HANDOFF_LEFS_$(1))" \
  LIBS_slow="$(HANDOFF_LIBS_$(1)_slow)" LIBS_typ="$(HANDOFF_LIBS_$(1)_typ)" LIBS_fast="$(HANDOFF_LIBS_$(1)_fast)" \
  $(3) $(or $(5),$(PNR)) -log $(B)/$(1)/handoff-work/$(4).log flow/lib/$(2).tcl > /dev/null \
  || { tail -20 $(B)/$(1)/handoff-work/$(4).log; exit 1; }

# The router's timer takes the early latency of a port delay's reference pin
# where sign-off's takes the late one, which moved the top's port paths by up
# to 0.28 ns, so the hand-off views are timed in OpenROAD as at sign-off, the
# modes side by side with a thread each
HANDOFF_STA = openroad -no_init -no_splash -threads 1 -exit

.PHONY: handoff $(HANDOFF_BLOCKS) $(addprefix handoff-files-,$(BLOCKS)) $(addprefix handoff-compare-,$(BLOCKS))

# Parasitics of the final layout, then one copy a corner with its capacitance scale
$(B)/%/handoff-work/spef.sum: FORCE $$(HANDOFF_DEPS_$$*)
	$(call content_sum,$(B)/$*/final.def $(RCX_RULES) flow/lib/handoff_spef.tcl $(TECH_LEF) $(CELL_LEF) $(HANDOFF_LEFS_$*))

$(B)/%/handoff-work/spef.done: $(B)/%/handoff-work/spef.sum
	@mkdir -p $(HANDOFF)/$*
	@echo "parasitics of $*"
	@TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(HANDOFF_LEFS_$*)" DEF_FILE=$(B)/$*/final.def \
	  RCX_RULES=$(RCX_RULES) SPEF_FILE=$(@D)/nominal.spef \
	  $(HANDOFF_STA) -log $(@D)/spef.log flow/lib/handoff_spef.tcl > /dev/null || { tail -20 $(@D)/spef.log; exit 1; }
	@grep -q '^\*C_UNIT 1 PF$$' $(@D)/nominal.spef || { echo "$(@D)/nominal.spef has no C_UNIT of 1 PF"; exit 1; }
	@$(foreach corner,$(CORNERS),sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(CAPACITANCE_SCALE_$(corner)) PF/' \
	  $(@D)/nominal.spef > $(HANDOFF)/$*/$*_$(corner).spef;)
	@touch $@

# Abstract and timing views of the top, each corner in a session of its own
$(B)/dmu_top/handoff-work/views.sum: FORCE handoff-files-dmu_stripe
	$(call content_sum,$(B)/dmu_top/final.odb $(SDC_dmu_top) flow/lib/flow.tcl flow/lib/handoff_lef.tcl \
	  flow/lib/views.tcl flow/dmu_top/setup.tcl $(HANDOFF_LEFS_dmu_top) $(foreach corner,$(CORNERS),$(HANDOFF_LIBS_dmu_top_$(corner))))

$(B)/dmu_top/handoff-work/views.done: $(B)/dmu_top/handoff-work/views.sum
	@echo "abstract of dmu_top"
	@$(call handoff_run,dmu_top,handoff_lef,LEF_FILE=$(TOP_VIEWS)/dmu_top.lef,abstract)
	@$(foreach corner,$(CORNERS),echo "$(corner) timing view of dmu_top"; \
	  $(call handoff_run,dmu_top,views,VIEW_STAGE=final CORNER=$(corner),views_$(corner));)
	@touch $@

# Constraints of every mode with all values resolved
$(B)/%/handoff-work/sdc.sum: FORCE $(B)/%/handoff-work/spef.done $$(HANDOFF_DEPS_$$*)
	$(call content_sum,$(B)/$*/final.odb $(SDC_$*) /opt/signoff/sdc.tcl flow/lib/flow.tcl flow/lib/handoff_sdc.tcl \
	  $(foreach corner,$(CORNERS),$(HANDOFF)/$*/$*_$(corner).spef $(HANDOFF_LIBS_$*_$(corner))) $(HANDOFF_LEFS_$*),$(MODES_$*))

$(B)/%/handoff-work/sdc.done: $(B)/%/handoff-work/sdc.sum
	@$(foreach mode,$(MODES_$*),echo "$(mode) constraints of $*"; \
	  $(call handoff_run,$*,handoff_sdc,HANDOFF_MODE=$(mode) HANDOFF_SDC=$(HANDOFF)/$*/$*_$(mode).sdc \
	  $(foreach corner,$(CORNERS),SPEF_$(corner)=$(HANDOFF)/$*/$*_$(corner).spef),sdc_$(mode));)
	@touch $@

# Timing of the hand-off netlist, parasitics and constraints in every mode, and
# of sign-off's own parasitics where its run left them
SIGNOFF_SPEF = $(wildcard $(SIGNOFF_OUT_$(1))/parasitics/$(2)_*.spef)
SIGNOFF_SPEFS = $(strip $(foreach corner,$(CORNERS),$(call SIGNOFF_SPEF,$(1),$(corner))))

$(B)/%/handoff-work/timing.sum: FORCE $(B)/%/handoff-work/sdc.done handoff-files-%
	$(call content_sum,$(foreach mode,$(MODES_$*),$(HANDOFF)/$*/$*_$(mode).sdc) $(HANDOFF)/$*/$*.v \
	  $(foreach corner,$(CORNERS),$(HANDOFF)/$*/$*_$(corner).spef $(HANDOFF_LIBS_$*_$(corner))) $(HANDOFF_LEFS_$*) \
	  flow/lib/flow.tcl flow/lib/handoff_timing.tcl $(call SIGNOFF_SPEFS,$*),$(MODES_$*) $(HANDOFF_STA))

$(B)/%/handoff-work/timing.done: $(B)/%/handoff-work/timing.sum
	@rm -f $(@D)/timing_*.tsv
	@echo "timing of $* in $(MODES_$*)"
	@printf '%s\n' $(MODES_$*) | xargs -P $(NUM_THREADS) -I {} sh -c '$(call handoff_run,$*,handoff_timing,\
	  HANDOFF_MODE={} HANDOFF_SDC=$(HANDOFF)/$*/$*_{}.sdc NETLIST=$(HANDOFF)/$*/$*.v \
	  RESULT_FILE=$(@D)/timing_{}.tsv FULL_ANNOTATION=1 \
	  $(foreach corner,$(CORNERS),SPEF_$(corner)=$(HANDOFF)/$*/$*_$(corner).spef),timing_{},$(HANDOFF_STA))'
	@$(if $(call SIGNOFF_SPEFS,$*),echo "timing of $* in $(MODES_$*) on sign-off's parasitics"; \
	  printf '%s\n' $(MODES_$*) | xargs -P $(NUM_THREADS) -I {} sh -c '$(call handoff_run,$*,handoff_timing,\
	  HANDOFF_MODE={} HANDOFF_SDC=$(HANDOFF)/$*/$*_{}.sdc NETLIST=$(HANDOFF)/$*/$*.v \
	  RESULT_FILE=$(@D)/timing_{}_signoff.tsv FULL_ANNOTATION=0 \
	  $(foreach corner,$(CORNERS),SPEF_$(corner)=$(call SIGNOFF_SPEF,$*,$(corner))),timing_{}_signoff,$(HANDOFF_STA))',true)
	@{ head -1 $(@D)/timing_$(firstword $(MODES_$*)).tsv; \
	  for mode in $(MODES_$*); do tail -n +2 $(@D)/timing_$$mode.tsv; done; } > $(HANDOFF)/$*/$*_slack.tsv
	@touch $@

# Sources of the TAP description: an ECO's hand-off reads its patched copy
HANDOFF_RTL ?= rtl

# Layout, netlist, views, scan chains and the TAP description of a level; the
# GDS and views must have been made from the content of the final layout as it
# stands, which their stages' sum files record
HANDOFF_VIEWS_dmu_top = $(B)/dmu_top/handoff-work/views.done
HANDOFF_VIEWS_SUM_dmu_stripe = $(VIEWS)/views.sum
HANDOFF_VIEWS_SUM_dmu_top = $(B)/dmu_top/handoff-work/views.sum

# Fail unless a sum file records the current content of a file
define made_from
	@grep -qxF "$$(sha256sum $(2))" $(1) || { echo "$(1) does not record the current content of $(2): make its stage again"; exit 1; }
endef
SCAN_PARTITION_dmu_top = --partition dmu_stripe --partition-chains $(B)/dmu_stripe/scan_chains.txt \
  --partition-netlist $(B)/dmu_stripe/final.v

$(addprefix handoff-files-,$(BLOCKS)): handoff-files-%: $$(HANDOFF_VIEWS_$$*)
	$(call made_from,$(HANDOFF_VIEWS_SUM_$*),$(B)/$*/final.odb)
	$(call made_from,$(B)/$*/gds.sum,$(B)/$*/final.def)
	$(call made_from,$(B)/$*/fill.sum,$(B)/$*/unfilled.gds)
	$(call made_from,$(B)/$*/fill.sum,$(B)/$*/final.def)
	@mkdir -p $(HANDOFF)/$*
	@cp $(B)/$*/final.gds $(HANDOFF)/$*/$*.gds
	@cp $(B)/$*/final.v $(HANDOFF)/$*/$*.v
	@cp $(B)/$*/views/$*.lef $(foreach corner,$(CORNERS),$(B)/$*/views/$*_$(corner).lib) $(HANDOFF)/$*/
	@$(PYTHON) scripts/handoff_scan.py --level $* --chains $(B)/$*/scan_chains.txt --netlist $(B)/$*/final.v \
	  $(SCAN_PARTITION_$*) --csv $(HANDOFF)/$*/$*_scan_chains.csv --summary $(HANDOFF)/$*/$*_scan_chains.txt
	@$(if $(filter dmu_top,$*),$(PYTHON) scripts/handoff_tap.py --tap $(HANDOFF_RTL)/dmu_jtag_tap.sv \
	  --sequencer $(HANDOFF_RTL)/dmu_mbist_seq.sv --top $(HANDOFF_RTL)/dmu_top.sv \
	  --line-sequencer $(HANDOFF_RTL)/dmu_line_seq.sv --out $(HANDOFF)/dmu_top/dmu_top_tap.txt)

# Whole hand-off of a level
$(HANDOFF_BLOCKS): handoff-%: handoff-files-% $(B)/%/handoff-work/timing.done

# Worst slack of the last hand-off views against the sign-off run of the same layout
$(addprefix handoff-compare-,$(BLOCKS)): handoff-compare-%:
	@$(PYTHON) scripts/handoff_slack.py --block $* --report $(SIGNOFF_OUT_$*)/report.json --layout $(B)/$*/final.def \
	  --handoff $(foreach mode,$(MODES_$*),$(B)/$*/handoff-work/timing_$(mode).tsv) \
	  $(if $(call SIGNOFF_SPEFS,$*),--signoff-parasitics $(foreach mode,$(MODES_$*),$(B)/$*/handoff-work/timing_$(mode)_signoff.tsv)) \
	  --out $(B)/$*/handoff-work/slack_compare.txt

# Both levels and the manifest, then the comparison of each level, which runs
# for both even when the first fails
handoff: $(HANDOFF_BLOCKS)
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | sed 's|^\./||' \
	  | while read -r file; do printf '%s  %12d  %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; \
	  done > manifest.txt
	@echo "hand-off views in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"
	@failed=""; for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory handoff-compare-$$block || failed="$$failed $$block"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off timing differs from sign-off or cannot be compared:$$failed"; exit 1; fi

# Worst slack at the slow and fast corners from the flow's extraction, without
# the level's metal fill and with it taken as grounded metal
.PHONY: $(addprefix fill-timing-,$(BLOCKS))
$(addprefix fill-timing-,$(BLOCKS)): fill-timing-%: $(B)/%/final.gds flow/lib/fill_timing.tcl
	$(call run_stage,$*,fill_timing,FILL_RECTS= SPEF_DIR=$(B)/$*/fill/bare,_bare)
	$(call run_stage,$*,fill_timing,FILL_RECTS=$(B)/$*/fill/rects.txt SPEF_DIR=$(B)/$*/fill/filled,_filled)
	@grep -h '^fill_timing:' $(B)/$*/fill_timing_bare.log | sed 's/^/  without fill | /'
	@grep -h '^fill_timing:' $(B)/$*/fill_timing_filled.log | sed 's/^/  with fill    | /'

$(B)/%/final.spef: $(B)/%/final.odb flow/lib/spef.tcl
	$(call run_stage,$*,spef,SPEF_FILE=$@)

clean:
	rm -rf $(addprefix $(B)/,$(BLOCKS))
