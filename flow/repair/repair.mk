# Release 1.5 repair, made as an ECO on release 1.4's layouts
#
# The patches of release 1.4 and of this release are applied in that order to
# a copy of the sources in $(REPAIR)/src. Each level's repair stages edit
# release 1.4's routed database of the level in $(REPAIR)/LEVEL, with the
# stage scripts of the guard ECO.

REPAIR = $(B)/repair
REPAIR_SRC = $(REPAIR)/src
REPAIR_PATCHES = $(GUARD_PATCHES) $(wildcard eco/repair_bench.patch) eco/repair_rtl.patch
REPAIR_RTL = $(patsubst $(GUARD_SRC)/%,$(REPAIR_SRC)/%,$(GUARD_RTL))
REPAIR_VIEWS = $(REPAIR)/dmu_stripe/views
REPAIR_VIEW_CORNERS = $(foreach corner,$(CORNERS),$(REPAIR_VIEWS)/dmu_stripe_$(corner).lib)
REPAIR_BLOCKS = $(addprefix repair-,$(BLOCKS))

# Macros of each level: the top reads the changed partition's views and GDS
REPAIR_MACRO_LEFS_dmu_stripe = $(SRAM_LEF)
REPAIR_MACRO_LEFS_dmu_top = $(REPAIR_VIEWS)/dmu_stripe.lef
$(foreach corner,$(CORNERS),$(eval REPAIR_MACRO_LIBS_dmu_stripe_$(corner) = $(SRAM_LIB_$(corner))))
$(foreach corner,$(CORNERS),$(eval REPAIR_MACRO_LIBS_dmu_top_$(corner) = $(SRAM_LIB_$(corner)) $(REPAIR_VIEWS)/dmu_stripe_$(corner).lib))
REPAIR_MACRO_GDS_dmu_stripe = $(SRAM_GDS)
REPAIR_MACRO_GDS_dmu_top = $(SRAM_GDS) $(REPAIR)/dmu_stripe/final.gds
REPAIR_DEPS_dmu_top = $(REPAIR_VIEW_CORNERS) $(REPAIR_VIEWS)/dmu_stripe.lef $(REPAIR)/dmu_stripe/scan_chains.txt
run_repair_stage = $(call run_eco_stage,REPAIR,$(1),$(2),$(3),$(4))

.PHONY: repair-sources repair $(REPAIR_BLOCKS) repair-views-stripe repair-bench repair-bench-stripe \
  repair-bench-full-frame repair-model-test $(addprefix repair-function-,$(BLOCKS))

# Sources of the release: release 1.4's patches, then this release's
$(REPAIR_SRC)/patches.sum: FORCE
	$(call content_sum,$(ECO_SOURCES) $(REPAIR_PATCHES))

$(REPAIR_SRC)/applied: $(REPAIR_SRC)/patches.sum
	$(call apply_patches,$(REPAIR_SRC),$(REPAIR_PATCHES))

repair-sources: $(REPAIR_SRC)/applied

# Synthesis of the patched RTL, the reference of the equivalence checks
$(REPAIR)/%/repair_synth.sum: FORCE $(REPAIR_SRC)/applied $$(REPAIR_DEPS_$$*)
	$(call content_sum,$(REPAIR_RTL) $(SDC_$*) tools/synth.tcl $(CELL_LIB_slow) $(REPAIR_MACRO_LIBS_$*_slow) $(TECH_LEF) $(CELL_LEF) $(REPAIR_MACRO_LEFS_$*),$(REPAIR_RTL) $(DONT_USE_CELLS))

$(REPAIR)/%/repair_synth.v: $(REPAIR)/%/repair_synth.sum
	@echo "synthesis of the repaired $*"
	$(call synthesize,$*,$(REPAIR_RTL),$(SDC_$*),$(REPAIR_MACRO_LIBS_$*_slow),$(REPAIR_MACRO_LEFS_$*),$(REPAIR)/$*/repair_synth.log)

# Synthesis of the logic that the edit adds
$(REPAIR)/%/repair_logic.sum: FORCE
	$(call content_sum,flow/repair/$*_patch.sv flow/guard/patch.sdc tools/synth.tcl $(CELL_LIB_slow) $(TECH_LEF) $(CELL_LEF),$(DONT_USE_CELLS))

$(REPAIR)/%/repair_logic.v: $(REPAIR)/%/repair_logic.sum
	@echo "synthesis of the repair logic of $*"
	$(call synthesize,$*_repair_patch,flow/repair/$*_patch.sv,flow/guard/patch.sdc,,,$(REPAIR)/$*/repair_logic.log)

# Cell edits of a level on release 1.4's layout
$(REPAIR)/%/edit.sum: FORCE $(REPAIR)/%/repair_logic.v $(GUARD)/%/final.odb $$(REPAIR_DEPS_$$*)
	$(call content_sum,scripts/repair_eco.py scripts/guard_eco.py $(REPAIR)/$*/repair_logic.v flow/repair/$*_patch.sv \
	  $(GUARD)/$*/final.def $(TECH_LEF) $(CELL_LEF) $(REPAIR_MACRO_LEFS_$*))

$(REPAIR)/%/edit.tcl: $(REPAIR)/%/edit.sum
	@$(PYTHON) scripts/repair_eco.py --level $* --def $(GUARD)/$*/final.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(REPAIR_MACRO_LEFS_$*) --patch $(REPAIR)/$*/repair_logic.v --module $*_repair_patch \
	  --patch-source flow/repair/$*_patch.sv --pins $(REPAIR)/$*/edit_pins.txt --tcl $@.new \
	  --summary $(REPAIR)/$*/edit.json > $(REPAIR)/$*/edit.log 2>&1 \
	  || { tail -5 $(REPAIR)/$*/edit.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(REPAIR)/$*/edit.log

# Edit the database and route what changed
$(REPAIR)/%/edited.sum: FORCE $(REPAIR)/%/edit.tcl $$(REPAIR_DEPS_$$*)
	$(call content_sum,$(GUARD)/$*/final.odb $(REPAIR)/$*/edit.tcl $(SDC_$*) $(call stage_scripts,$*,guard_edit.tcl scan_chains.tcl) \
	  $(filter %scan_chains.txt,$(REPAIR_DEPS_$*)) $(foreach corner,slow fast,$(REPAIR_MACRO_LIBS_$*_$(corner))))

$(REPAIR)/%/edited.odb: $(REPAIR)/%/edited.sum
	@cp $(GUARD)/$*/final.odb $(REPAIR)/$*/start.odb
	$(call run_repair_stage,$*,guard_edit,GUARD_FROM=start GUARD_TO=edited GUARD_EDIT_TCL=$(REPAIR)/$*/edit.tcl)
	@rm -f $(REPAIR)/$*/start.odb

# Hold round: a delay cell ahead of each pin of the edit under the hold margin
$(REPAIR)/%/hold.sum: FORCE $(REPAIR)/%/edited.odb
	$(call content_sum,$(REPAIR)/$*/edited.odb $(REPAIR)/$*/edit_pins.txt $(SDC_$*) \
	  $(call stage_scripts,$*,guard_hold.tcl) scripts/repair_eco.py scripts/guard_eco.py \
	  $(foreach corner,slow fast,$(REPAIR_MACRO_LIBS_$*_$(corner))))

$(REPAIR)/%/hold.tcl: $(REPAIR)/%/hold.sum
	$(call run_repair_stage,$*,guard_hold,GUARD_FROM=edited GUARD_PINS=$(REPAIR)/$*/edit_pins.txt \
	  GUARD_HOLD_PINS=$(REPAIR)/$*/hold_pins.txt)
	@grep '^guard_hold: .* pins under' $(REPAIR)/$*/guard_hold.log
	@$(PYTHON) scripts/repair_eco.py --level $* --def $(REPAIR)/$*/edited.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(REPAIR_MACRO_LEFS_$*) --hold-pins $(REPAIR)/$*/hold_pins.txt \
	  --tcl $@.new --summary $(REPAIR)/$*/hold.json > $(REPAIR)/$*/hold_edit.log 2>&1 \
	  || { tail -5 $(REPAIR)/$*/hold_edit.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(REPAIR)/$*/hold_edit.log

$(REPAIR)/%/final.sum: FORCE $(REPAIR)/%/hold.tcl
	$(call content_sum,$(REPAIR)/$*/edited.odb $(REPAIR)/$*/hold.tcl)

$(REPAIR)/%/final.odb: $(REPAIR)/%/final.sum
	$(call run_repair_stage,$*,guard_edit,GUARD_FROM=edited GUARD_TO=final GUARD_EDIT_TCL=$(REPAIR)/$*/hold.tcl,_hold)

# GDS and metal fill
$(REPAIR)/%/gds.sum: FORCE $(REPAIR)/%/final.odb $$(filter $(REPAIR)/dmu_stripe/final.gds,$$(REPAIR_MACRO_GDS_$$*))
	$(call content_sum,$(REPAIR)/$*/final.def scripts/merge_gds.py $(filter-out $(SRAM_GDS),$(REPAIR_MACRO_GDS_$*)))

$(REPAIR)/%/unfilled.gds: $(REPAIR)/%/gds.sum
	@echo "GDS of the repaired $*"
	@$(PYTHON) scripts/merge_gds.py --def $(REPAIR)/$*/final.def --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEF) $(REPAIR_MACRO_LEFS_$*) --gds $(CELL_GDS) $(REPAIR_MACRO_GDS_$*) --out $@

$(REPAIR)/%/fill.sum: FORCE $(REPAIR)/%/unfilled.gds
	$(call content_sum,$(REPAIR)/$*/unfilled.gds $(REPAIR)/$*/final.def scripts/fill_gds.py $(KIT_FILLER) $(FILL_INPUTS_$*),$(FILL_OPTIONS_$*))

$(REPAIR)/%/final.gds: $(REPAIR)/%/fill.sum
	$(call fill_level,$*,$(REPAIR)/$*)

# Views of the repaired partition; its abstract must equal release 1.4's
$(REPAIR_VIEWS)/views.sum: FORCE $(REPAIR)/dmu_stripe/final.odb
	$(call content_sum,$(REPAIR)/dmu_stripe/final.odb $(SDC_dmu_stripe) $(call stage_scripts,dmu_stripe,abstract.tcl views.tcl))

$(REPAIR_VIEWS)/dmu_stripe.lef: $(REPAIR_VIEWS)/views.sum $(GUARD_VIEWS)/dmu_stripe.lef
	$(call run_repair_stage,dmu_stripe,abstract,VIEW_STAGE=final)
	@cmp -s $@ $(GUARD_VIEWS)/dmu_stripe.lef || { echo "FAIL repair views: the repaired partition's abstract differs from release 1.4's"; \
	  rm -f $@; exit 1; }
	@echo "PASS repair views: the repaired partition's abstract equals release 1.4's"

$(REPAIR_VIEWS)/dmu_stripe_%.lib: $(REPAIR_VIEWS)/views.sum
	$(call run_repair_stage,dmu_stripe,views,VIEW_STAGE=final CORNER=$*,_$*)

repair-views-stripe: $(REPAIR_VIEW_CORNERS) $(REPAIR_VIEWS)/dmu_stripe.lef

# Parasitics of the repaired layouts for the flat checks
$(REPAIR)/%/final.spef: $(REPAIR)/%/final.odb flow/lib/spef.tcl
	$(call run_repair_stage,$*,spef,SPEF_FILE=$@)

# Whole ECO of a level
$(REPAIR_BLOCKS): repair-%: $(REPAIR)/%/final.gds
repair: repair-dmu_stripe repair-views-stripe repair-dmu_top

# Chain file of the repaired partition, written by its edit
$(REPAIR)/dmu_stripe/scan_chains.txt: $(REPAIR)/dmu_stripe/final.odb

# Timing report of a level after the edit
$(REPAIR)/%/reports/guard_report.json: $(REPAIR)/%/final.odb flow/lib/guard_report.tcl
	$(call run_repair_stage,$*,guard_report)

# Benches, full-height frame and model tests on the repaired sources
REPAIR_BENCH = BENCH_RTL="$(REPAIR_RTL)" BENCH_DIR=$(REPAIR)/bench \
  BENCH_FILES="$(addprefix $(REPAIR_SRC)/,tb/dmu_tb_pkg.sv tb/dmu_tb_pixel_source.sv tb/dmu_tb_coef_host.sv tb/dmu_tb_jtag_host.sv tb/dmu_tb_scoreboard.sv tb/dmu_tb.sv)" \
  STRIPE_BENCH_FILES="$(addprefix $(REPAIR_SRC)/,tb/dmu_tb_pkg.sv tb/dmu_sram_fault.sv tb/dmu_stripe_tb.sv)"
REPAIR_BENCH_TESTS = $(BENCH_TESTS) black_level row3_wait bist_request_reset bist_result_reset

repair-bench: $(REPAIR_SRC)/applied
	@$(MAKE) --no-print-directory bench $(REPAIR_BENCH) BENCH_TESTS="$(REPAIR_BENCH_TESTS)"

repair-bench-stripe: $(REPAIR_SRC)/applied
	@$(MAKE) --no-print-directory bench-stripe $(REPAIR_BENCH) STRIPE_BENCH_TESTS="$(STRIPE_BENCH_TESTS) black_level"

repair-bench-full-frame: $(REPAIR_SRC)/applied
	@$(MAKE) --no-print-directory bench-full-frame $(REPAIR_BENCH)

repair-model-test: $(REPAIR_SRC)/applied
	@echo "model tests on the repaired sources' model"
	@$(PYTHON) -m pytest -q $(REPAIR_SRC)/tests/test_model.py > $(REPAIR)/model-test.log 2>&1; status=$$?; \
	tail -1 $(REPAIR)/model-test.log; \
	if [ $$status -eq 0 ]; then echo "PASS repair-model-test: $$(tail -1 $(REPAIR)/model-test.log)"; \
	else tail -20 $(REPAIR)/model-test.log; echo "FAIL repair-model-test: exit $$status"; exit 1; fi

# Sign-off's function checks of each level's repair configuration
$(addprefix repair-function-,$(BLOCKS)): repair-function-%: $(REPAIR_SRC)/applied
	@echo "sign-off of the $* repair in $(CI_FUNCTION)"
	@signoff run signoff/$*_repair.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(B)/signoff-ci/$*-repair \
	  > $(B)/repair-function-$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)|survivor' $(B)/repair-function-$*.log; \
	grep -q '^SIGNOFF PARTIAL' $(B)/repair-function-$*.log && [ $$status -eq 0 ]

# Own checks of the repaired layouts, on their sign-off reports, as for
# release 1.4
REPAIR_OWN_CHECKS = $(addprefix repair-,flat-timing clock-skew scan-enable-timing utilization ir-sum \
  tap-currents supply-taps)
REPAIR_CHECK_VARS = LEVEL_dmu_stripe=$(REPAIR)/dmu_stripe LEVEL_dmu_top=$(REPAIR)/dmu_top \
  SIGNOFF_OUT_dmu_stripe=$(B)/signoff/dmu_stripe-repair SIGNOFF_OUT_dmu_top=$(B)/signoff/dmu_top-repair \
  FLAT_DIR=$(REPAIR)/flat FIGURES=$(REPAIR)/figures

.PHONY: $(REPAIR_OWN_CHECKS) $(addprefix repair-sim-,scan reset mbist tap) $(addprefix repair-fill-timing-,$(BLOCKS))
$(REPAIR_OWN_CHECKS): repair-%:
	@$(MAKE) --no-print-directory $* $(REPAIR_CHECK_VARS)

# Netlist simulations of the repaired levels
REPAIR_NETSIM = NETSIM_TOP_NETLIST=$(REPAIR)/dmu_top/final.v NETSIM_STRIPE_NETLIST=$(REPAIR)/dmu_stripe/final.v \
  NETSIM_TOP_CHAINS=$(REPAIR)/dmu_top/scan_chains.txt NETSIM_STRIPE_CHAINS=$(REPAIR)/dmu_stripe/scan_chains.txt \
  NETSIM_DIR=$(REPAIR)/netsim

$(addprefix repair-sim-,scan reset mbist tap): repair-sim-%:
	@$(MAKE) --no-print-directory sim-$* $(REPAIR_NETSIM)

# Worst slack with and without each repaired level's metal fill
$(addprefix repair-fill-timing-,$(BLOCKS)): repair-fill-timing-%: $(REPAIR)/%/final.gds flow/lib/fill_timing.tcl
	$(call run_repair_stage,$*,fill_timing,FILL_RECTS= SPEF_DIR=$(REPAIR)/$*/fill/bare,_bare)
	$(call run_repair_stage,$*,fill_timing,FILL_RECTS=$(REPAIR)/$*/fill/rects.txt SPEF_DIR=$(REPAIR)/$*/fill/filled,_filled)
	@grep -h '^fill_timing:' $(REPAIR)/$*/fill_timing_bare.log | sed 's/^/  without fill | /'
	@grep -h '^fill_timing:' $(REPAIR)/$*/fill_timing_filled.log | sed 's/^/  with fill    | /'

# Hand-off views of the repaired levels, made as for release 1.3.1 in the
# repair folder and compared with their sign-off
.PHONY: repair-handoff
repair-handoff:
	@$(MAKE) --no-print-directory handoff BUILD_DIR=$(REPAIR) \
	  SIGNOFF_OUT_dmu_stripe=$(B)/signoff/dmu_stripe-repair SIGNOFF_OUT_dmu_top=$(B)/signoff/dmu_top-repair

# Pictures of the edits on each level, for the run records
runs/026_repair_cells.png: $(REPAIR)/dmu_stripe/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(REPAIR)/dmu_stripe/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --edits $(REPAIR)/dmu_stripe/edit.tcl $(REPAIR)/dmu_stripe/hold.tcl --width 1200 --out $@

runs/027_repair_cells.png: $(REPAIR)/dmu_top/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(REPAIR)/dmu_top/final.def --lef $(TECH_LEF) $(CELL_LEF) $(REPAIR_VIEWS)/dmu_stripe.lef \
	  --edits $(REPAIR)/dmu_top/edit.tcl $(REPAIR)/dmu_top/hold.tcl --width 1600 --out $@

.PHONY: repair-pictures
repair-pictures: runs/026_repair_cells.png runs/027_repair_cells.png
