# Black-level guard of release 1.4, made as an ECO on release 1.3.1
#
# The frozen sources and layouts stay as they are. The patches of eco/ are
# applied to a copy of the RTL, model and benches in $(GUARD)/src, and each
# level's guard stages edit the level's released database in $(GUARD)/LEVEL.
# The stages are named guard-* so that they are not taken for the closure
# round that the flow's own eco stage makes on a routed block.

GUARD = $(B)/guard
GUARD_SRC = $(GUARD)/src
GUARD_PATCHES = eco/black_level_bench.patch eco/black_level_model.patch eco/black_level_rtl.patch
GUARD_RTL = $(GUARD_SRC)/rtl/dmu_pkg.sv $(filter-out $(GUARD_SRC)/rtl/dmu_pkg.sv,$(patsubst rtl/%,$(GUARD_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
GUARD_VIEWS = $(GUARD)/dmu_stripe/views
GUARD_VIEW_CORNERS = $(foreach corner,$(CORNERS),$(GUARD_VIEWS)/dmu_stripe_$(corner).lib)
GUARD_BLOCKS = $(addprefix guard-,$(BLOCKS))

# Macros of each level: the top reads the changed partition's views and GDS
GUARD_MACRO_LEFS_dmu_stripe = $(SRAM_LEF)
GUARD_MACRO_LEFS_dmu_top = $(GUARD_VIEWS)/dmu_stripe.lef
$(foreach corner,$(CORNERS),$(eval GUARD_MACRO_LIBS_dmu_stripe_$(corner) = $(SRAM_LIB_$(corner))))
$(foreach corner,$(CORNERS),$(eval GUARD_MACRO_LIBS_dmu_top_$(corner) = $(SRAM_LIB_$(corner)) $(GUARD_VIEWS)/dmu_stripe_$(corner).lib))
GUARD_MACRO_GDS_dmu_stripe = $(SRAM_GDS)
GUARD_MACRO_GDS_dmu_top = $(SRAM_GDS) $(GUARD)/dmu_stripe/final.gds
GUARD_DEPS_dmu_top = $(GUARD_VIEW_CORNERS) $(GUARD_VIEWS)/dmu_stripe.lef $(GUARD)/dmu_stripe/scan_chains.txt

.PHONY: guard-sources guard $(GUARD_BLOCKS) guard-views-stripe guard-bench guard-bench-stripe guard-bench-full-frame \
  guard-model-test $(addprefix guard-function-,$(BLOCKS))

# Apply an ECO's patches, in order, to a copy of the sources: folder, patches
ECO_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tb/* tests/cases/*/*)) tests/test_model.py scripts/gen_vectors.py
define apply_patches
	@echo "patches of eco/ on a copy of the sources in $(1)"
	@rm -rf $(addprefix $(1)/,rtl model tb tests scripts) && mkdir -p $(1)/tests $(1)/scripts
	@cp -r rtl model tb $(1)/ && cp -r tests/test_model.py tests/cases $(1)/tests/
	@cp scripts/gen_vectors.py $(1)/scripts/
	@for patch in $(2); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
endef

$(GUARD_SRC)/patches.sum: FORCE
	$(call content_sum,$(ECO_SOURCES) $(GUARD_PATCHES))

$(GUARD_SRC)/applied: $(GUARD_SRC)/patches.sum
	$(call apply_patches,$(GUARD_SRC),$(GUARD_PATCHES))

guard-sources: $(GUARD_SRC)/applied

# Run one stage of an ECO on a level in the router, in the ECO's folder of the
# level: ECO (GUARD or REPAIR), level, stage, settings, log suffix. The edits
# and their reports time every mode, the views the main mode alone.
ECO_MULTI_MODE_STAGES = guard_edit guard_hold guard_report fill_timing
define run_eco_stage
	@echo "$(3) of $(2)"
	@start=$$(date +%s); \
	BLOCK=$(2) STAGE=$(3) BLOCK_DIR=$($(1))/$(2) FLOW_DIR=flow SDC_FILE=$(SDC_$(2)) \
	FLOW_MODES="$(if $(filter $(3),$(ECO_MULTI_MODE_STAGES)),$(MODES_$(2)))" MACRO_LEFS="$($(1)_MACRO_LEFS_$(2))" \
	LIBS_slow="$(CELL_LIB_slow) $($(1)_MACRO_LIBS_$(2)_slow)" \
	LIBS_typ="$(CELL_LIB_typ) $($(1)_MACRO_LIBS_$(2)_typ)" \
	LIBS_fast="$(CELL_LIB_fast) $($(1)_MACRO_LIBS_$(2)_fast)" \
	$(4) $(PNR) -log $($(1))/$(2)/$(3)$(5).log flow/lib/$(3).tcl > /dev/null \
	|| { tail -20 $($(1))/$(2)/$(3)$(5).log; exit 1; }; \
	echo "$(3) of $(2) took $$(( $$(date +%s) - start )) s"
endef
run_guard_stage = $(call run_eco_stage,GUARD,$(1),$(2),$(3),$(4))

# Synthesis of the patched RTL: the reference of the equivalence checks, and
# the names of the new registers
$(GUARD)/%/guard_synth.sum: FORCE $(GUARD_SRC)/applied $$(GUARD_DEPS_$$*)
	$(call content_sum,$(GUARD_RTL) $(SDC_$*) tools/synth.tcl $(CELL_LIB_slow) $(GUARD_MACRO_LIBS_$*_slow) $(TECH_LEF) $(CELL_LEF) $(GUARD_MACRO_LEFS_$*),$(GUARD_RTL) $(DONT_USE_CELLS))

$(GUARD)/%/guard_synth.v: $(GUARD)/%/guard_synth.sum
	@echo "synthesis of the patched $*"
	$(call synthesize,$*,$(GUARD_RTL),$(SDC_$*),$(GUARD_MACRO_LIBS_$*_slow),$(GUARD_MACRO_LEFS_$*),$(GUARD)/$*/guard_synth.log)

# Synthesis of the guard's own logic, which the edit adds to the layout
$(GUARD)/%/guard_logic.sum: FORCE
	$(call content_sum,flow/guard/$*_patch.sv flow/guard/patch.sdc tools/synth.tcl $(CELL_LIB_slow) $(TECH_LEF) $(CELL_LEF),$(DONT_USE_CELLS))

$(GUARD)/%/guard_logic.v: $(GUARD)/%/guard_logic.sum
	@echo "synthesis of the guard logic of $*"
	$(call synthesize,$*_guard_patch,flow/guard/$*_patch.sv,flow/guard/patch.sdc,,,$(GUARD)/$*/guard_logic.log)

# Cell edits of a level: the guard logic, new registers and clock buffers in
# filler sites, and the new registers in the scan chains
GUARD_CHAINS_dmu_top = $(GUARD)/dmu_stripe/scan_chains.txt
# The top's segments are short, so its new registers are shared evenly
GUARD_EDIT_OPTIONS_dmu_top = --partition-chains $(GUARD)/dmu_stripe/scan_chains.txt --chain-slack 0
$(GUARD)/%/edit.sum: FORCE $(GUARD)/%/guard_logic.v $(GUARD)/%/guard_synth.v $(B)/%/final.odb
	$(call content_sum,scripts/guard_eco.py $(GUARD)/$*/guard_logic.v $(GUARD)/$*/guard_synth.v $(B)/$*/final.def \
	  $(B)/$*/scan_chains.txt $(GUARD_CHAINS_$*) $(TECH_LEF) $(CELL_LEF) $(GUARD_MACRO_LEFS_$*))

$(GUARD)/%/edit.tcl: $(GUARD)/%/edit.sum
	@$(PYTHON) scripts/guard_eco.py --level $* --def $(B)/$*/final.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(GUARD_MACRO_LEFS_$*) --patch $(GUARD)/$*/guard_logic.v --module $*_guard_patch \
	  --chains $(B)/$*/scan_chains.txt $(GUARD_EDIT_OPTIONS_$*) --reference $(GUARD)/$*/guard_synth.v \
	  --pins $(GUARD)/$*/edit_pins.txt --tcl $@.new --summary $(GUARD)/$*/edit.json > $(GUARD)/$*/edit.log 2>&1 \
	  || { tail -5 $(GUARD)/$*/edit.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(GUARD)/$*/edit.log

# Edit the released database and route what changed
$(GUARD)/%/edited.sum: FORCE $(GUARD)/%/edit.tcl
	$(call content_sum,$(B)/$*/final.odb $(GUARD)/$*/edit.tcl $(SDC_$*) $(call stage_scripts,$*,guard_edit.tcl scan_chains.tcl) \
	  $(GUARD_CHAINS_$*) $(foreach corner,slow fast,$(GUARD_MACRO_LIBS_$*_$(corner))))

$(GUARD)/%/edited.odb: $(GUARD)/%/edited.sum
	@cp $(B)/$*/final.odb $(GUARD)/$*/start.odb
	$(call run_guard_stage,$*,guard_edit,GUARD_FROM=start GUARD_TO=edited GUARD_EDIT_TCL=$(GUARD)/$*/edit.tcl)
	@rm -f $(GUARD)/$*/start.odb

# Find the pins of the edit under the hold margin, then put a delay cell
# ahead of each in a second edit
$(GUARD)/%/hold.sum: FORCE $(GUARD)/%/edited.odb
	$(call content_sum,$(GUARD)/$*/edited.odb $(GUARD)/$*/edit_pins.txt $(SDC_$*) \
	  $(call stage_scripts,$*,guard_hold.tcl) scripts/guard_eco.py $(foreach corner,slow fast,$(GUARD_MACRO_LIBS_$*_$(corner))))

$(GUARD)/%/hold.tcl: $(GUARD)/%/hold.sum
	$(call run_guard_stage,$*,guard_hold,GUARD_FROM=edited GUARD_PINS=$(GUARD)/$*/edit_pins.txt \
	  GUARD_HOLD_PINS=$(GUARD)/$*/hold_pins.txt)
	@grep '^guard_hold: .* pins under' $(GUARD)/$*/guard_hold.log
	@$(PYTHON) scripts/guard_eco.py --level $* --def $(GUARD)/$*/edited.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(GUARD_MACRO_LEFS_$*) --hold-pins $(GUARD)/$*/hold_pins.txt \
	  --tcl $@.new --summary $(GUARD)/$*/hold.json > $(GUARD)/$*/hold_edit.log 2>&1 \
	  || { tail -5 $(GUARD)/$*/hold_edit.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(GUARD)/$*/hold_edit.log

$(GUARD)/%/final.sum: FORCE $(GUARD)/%/hold.tcl
	$(call content_sum,$(GUARD)/$*/edited.odb $(GUARD)/$*/hold.tcl)

$(GUARD)/%/final.odb: $(GUARD)/%/final.sum
	$(call run_guard_stage,$*,guard_edit,GUARD_FROM=edited GUARD_TO=final GUARD_EDIT_TCL=$(GUARD)/$*/hold.tcl,_hold)

# GDS and metal fill, as for the released layouts
$(GUARD)/%/gds.sum: FORCE $(GUARD)/%/final.odb $$(filter $(GUARD)/dmu_stripe/final.gds,$$(GUARD_MACRO_GDS_$$*))
	$(call content_sum,$(GUARD)/$*/final.def scripts/merge_gds.py $(filter-out $(SRAM_GDS),$(GUARD_MACRO_GDS_$*)))

$(GUARD)/%/unfilled.gds: $(GUARD)/%/gds.sum
	@echo "GDS of the changed $*"
	@$(PYTHON) scripts/merge_gds.py --def $(GUARD)/$*/final.def --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEF) $(GUARD_MACRO_LEFS_$*) --gds $(CELL_GDS) $(GUARD_MACRO_GDS_$*) --out $@

$(GUARD)/%/fill.sum: FORCE $(GUARD)/%/unfilled.gds
	$(call content_sum,$(GUARD)/$*/unfilled.gds $(GUARD)/$*/final.def scripts/fill_gds.py $(KIT_FILLER) $(FILL_INPUTS_$*),$(FILL_OPTIONS_$*))

$(GUARD)/%/final.gds: $(GUARD)/%/fill.sum
	$(call fill_level,$*,$(GUARD)/$*)

# Views of the changed partition; its abstract must equal the release's
$(GUARD_VIEWS)/views.sum: FORCE $(GUARD)/dmu_stripe/final.odb
	$(call content_sum,$(GUARD)/dmu_stripe/final.odb $(SDC_dmu_stripe) $(call stage_scripts,dmu_stripe,abstract.tcl views.tcl))

$(GUARD_VIEWS)/dmu_stripe.lef: $(GUARD_VIEWS)/views.sum $(VIEWS)/dmu_stripe.lef
	$(call run_guard_stage,dmu_stripe,abstract,VIEW_STAGE=final)
	@cmp -s $@ $(VIEWS)/dmu_stripe.lef || { echo "FAIL guard views: the changed partition's abstract differs from release 1.3.1's"; \
	  rm -f $@; exit 1; }
	@echo "PASS guard views: the changed partition's abstract equals release 1.3.1's"

$(GUARD_VIEWS)/dmu_stripe_%.lib: $(GUARD_VIEWS)/views.sum
	$(call run_guard_stage,dmu_stripe,views,VIEW_STAGE=final CORNER=$*,_$*)

guard-views-stripe: $(GUARD_VIEW_CORNERS) $(GUARD_VIEWS)/dmu_stripe.lef

# Parasitics of the changed layouts for the flat checks
$(GUARD)/%/final.spef: $(GUARD)/%/final.odb flow/lib/spef.tcl
	$(call run_guard_stage,$*,spef,SPEF_FILE=$@)

# Whole ECO of a level
$(GUARD_BLOCKS): guard-%: $(GUARD)/%/final.gds
guard: guard-dmu_stripe guard-views-stripe guard-dmu_top

# Chain file of the changed partition, written by its edit
$(GUARD)/dmu_stripe/scan_chains.txt: $(GUARD)/dmu_stripe/final.odb

# Timing report of a level after the edit
$(GUARD)/%/reports/guard_report.json: $(GUARD)/%/final.odb flow/lib/guard_report.tcl
	$(call run_guard_stage,$*,guard_report)

# Benches, full-height frame and model tests on the patched sources
GUARD_BENCH = BENCH_RTL="$(GUARD_RTL)" BENCH_DIR=$(GUARD)/bench \
  BENCH_FILES="$(addprefix $(GUARD_SRC)/,tb/dmu_tb_pkg.sv tb/dmu_tb_pixel_source.sv tb/dmu_tb_coef_host.sv tb/dmu_tb_jtag_host.sv tb/dmu_tb_scoreboard.sv tb/dmu_tb.sv)" \
  STRIPE_BENCH_FILES="$(addprefix $(GUARD_SRC)/,tb/dmu_tb_pkg.sv tb/dmu_sram_fault.sv tb/dmu_stripe_tb.sv)"

guard-bench: $(GUARD_SRC)/applied
	@$(MAKE) --no-print-directory bench $(GUARD_BENCH) BENCH_TESTS="$(BENCH_TESTS) black_level"

guard-bench-stripe: $(GUARD_SRC)/applied
	@$(MAKE) --no-print-directory bench-stripe $(GUARD_BENCH) STRIPE_BENCH_TESTS="$(STRIPE_BENCH_TESTS) black_level"

guard-bench-full-frame: $(GUARD_SRC)/applied
	@$(MAKE) --no-print-directory bench-full-frame $(GUARD_BENCH)

guard-model-test: $(GUARD_SRC)/applied
	@echo "model tests on the patched model"
	@$(PYTHON) -m pytest -q $(GUARD_SRC)/tests/test_model.py > $(GUARD)/model-test.log 2>&1; status=$$?; \
	tail -1 $(GUARD)/model-test.log; \
	if [ $$status -eq 0 ]; then echo "PASS guard-model-test: $$(tail -1 $(GUARD)/model-test.log)"; \
	else tail -20 $(GUARD)/model-test.log; echo "FAIL guard-model-test: exit $$status"; exit 1; fi

# Sign-off's function checks of each level's ECO configuration
$(addprefix guard-function-,$(BLOCKS)): guard-function-%: $(GUARD_SRC)/applied
	@echo "sign-off of the $* guard ECO in $(CI_FUNCTION)"
	@signoff run signoff/$*_guard.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(B)/signoff-ci/$*-guard \
	  > $(B)/guard-function-$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)|survivor' $(B)/guard-function-$*.log; \
	grep -q '^SIGNOFF PARTIAL' $(B)/guard-function-$*.log && [ $$status -eq 0 ]

# Own checks of the changed layouts, on their sign-off reports. The idle power
# runs read release 1.3.1's configurations, and the hold buffer count follows
# the release flow's stages, so neither is repeated: the edit's hold round
# lists its own delay cells.
GUARD_OWN_CHECKS = $(addprefix guard-,flat-timing clock-skew scan-enable-timing utilization ir-sum \
  tap-currents supply-taps)
GUARD_CHECK_VARS = LEVEL_dmu_stripe=$(GUARD)/dmu_stripe LEVEL_dmu_top=$(GUARD)/dmu_top \
  SIGNOFF_OUT_dmu_stripe=$(B)/signoff/dmu_stripe-guard SIGNOFF_OUT_dmu_top=$(B)/signoff/dmu_top-guard \
  FLAT_DIR=$(GUARD)/flat FIGURES=$(GUARD)/figures

.PHONY: $(GUARD_OWN_CHECKS) $(addprefix guard-sim-,scan reset mbist tap) $(addprefix guard-fill-timing-,$(BLOCKS))
$(GUARD_OWN_CHECKS): guard-%:
	@$(MAKE) --no-print-directory $* $(GUARD_CHECK_VARS)

# Netlist simulations of the changed levels
GUARD_NETSIM = NETSIM_TOP_NETLIST=$(GUARD)/dmu_top/final.v NETSIM_STRIPE_NETLIST=$(GUARD)/dmu_stripe/final.v \
  NETSIM_TOP_CHAINS=$(GUARD)/dmu_top/scan_chains.txt NETSIM_STRIPE_CHAINS=$(GUARD)/dmu_stripe/scan_chains.txt \
  NETSIM_DIR=$(GUARD)/netsim

$(addprefix guard-sim-,scan reset mbist tap): guard-sim-%:
	@$(MAKE) --no-print-directory sim-$* $(GUARD_NETSIM)

# Worst slack with and without each changed level's metal fill
$(addprefix guard-fill-timing-,$(BLOCKS)): guard-fill-timing-%: $(GUARD)/%/final.gds flow/lib/fill_timing.tcl
	$(call run_guard_stage,$*,fill_timing,FILL_RECTS= SPEF_DIR=$(GUARD)/$*/fill/bare,_bare)
	$(call run_guard_stage,$*,fill_timing,FILL_RECTS=$(GUARD)/$*/fill/rects.txt SPEF_DIR=$(GUARD)/$*/fill/filled,_filled)
	@grep -h '^fill_timing:' $(GUARD)/$*/fill_timing_bare.log | sed 's/^/  without fill | /'
	@grep -h '^fill_timing:' $(GUARD)/$*/fill_timing_filled.log | sed 's/^/  with fill    | /'

# Hand-off views of the changed levels: the hand-off of release 1.3.1, made in
# the guard folder from the changed layouts and compared with their sign-off
.PHONY: guard-handoff
guard-handoff:
	@$(MAKE) --no-print-directory handoff BUILD_DIR=$(GUARD) \
	  SIGNOFF_OUT_dmu_stripe=$(B)/signoff/dmu_stripe-guard SIGNOFF_OUT_dmu_top=$(B)/signoff/dmu_top-guard

# Pictures of the new cells on each changed level, for the run records
runs/023_guard_cells.png: $(GUARD)/dmu_stripe/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(GUARD)/dmu_stripe/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --edits $(GUARD)/dmu_stripe/edit.tcl $(GUARD)/dmu_stripe/hold.tcl --width 1200 --out $@

runs/024_guard_cells.png: $(GUARD)/dmu_top/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(GUARD)/dmu_top/final.def --lef $(TECH_LEF) $(CELL_LEF) $(GUARD_VIEWS)/dmu_stripe.lef \
	  --edits $(GUARD)/dmu_top/edit.tcl $(GUARD)/dmu_top/hold.tcl --width 1600 --out $@

.PHONY: guard-pictures
guard-pictures: runs/023_guard_cells.png runs/024_guard_cells.png
