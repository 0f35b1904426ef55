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

.PHONY: guard-sources guard $(GUARD_BLOCKS) guard-views-stripe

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

# Stages of an ECO on a level after its edit script: name (guard or repair),
# its variables' prefix, the script that writes the edits, the folder of the
# start layouts, the start views' folder and the start release. Each edits
# the start release's database, routes what changed, puts a delay cell ahead
# of each pin of the edit under the hold margin in a second edit, and makes
# the GDS, fill, views and parasitics as for the released layouts.
define eco_stages
$$($(2))/%/edited.sum: FORCE $$($(2))/%/edit.tcl $$$$($(2)_DEPS_$$$$*)
	$$(call content_sum,$(4)/$$*/final.odb $$($(2))/$$*/edit.tcl $$(SDC_$$*) $$(call stage_scripts,$$*,guard_edit.tcl scan_chains.tcl) \
	  $$($(2)_CHAINS_$$*) $$(foreach corner,slow fast,$$($(2)_MACRO_LIBS_$$*_$$(corner))))

$$($(2))/%/edited.odb: $$($(2))/%/edited.sum
	@cp $(4)/$$*/final.odb $$($(2))/$$*/start.odb
	$$(call run_eco_stage,$(2),$$*,guard_edit,GUARD_FROM=start GUARD_TO=edited GUARD_EDIT_TCL=$$($(2))/$$*/edit.tcl)
	@rm -f $$($(2))/$$*/start.odb

$$($(2))/%/hold.sum: FORCE $$($(2))/%/edited.odb
	$$(call content_sum,$$($(2))/$$*/edited.odb $$($(2))/$$*/edit_pins.txt $$(SDC_$$*) \
	  $$(call stage_scripts,$$*,guard_hold.tcl) $$(sort scripts/guard_eco.py $(3)) $$(foreach corner,slow fast,$$($(2)_MACRO_LIBS_$$*_$$(corner))))

$$($(2))/%/hold.tcl: $$($(2))/%/hold.sum
	$$(call run_eco_stage,$(2),$$*,guard_hold,GUARD_FROM=edited GUARD_PINS=$$($(2))/$$*/edit_pins.txt \
	  GUARD_HOLD_PINS=$$($(2))/$$*/hold_pins.txt)
	@grep '^guard_hold: .* pins under' $$($(2))/$$*/guard_hold.log
	@$$(PYTHON) $(3) --level $$* --def $$($(2))/$$*/edited.def \
	  --lef $$(TECH_LEF) $$(CELL_LEF) $$($(2)_MACRO_LEFS_$$*) --hold-pins $$($(2))/$$*/hold_pins.txt \
	  --tcl $$@.new --summary $$($(2))/$$*/hold.json > $$($(2))/$$*/hold_edit.log 2>&1 \
	  || { tail -5 $$($(2))/$$*/hold_edit.log; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$($(2))/$$*/hold_edit.log

$$($(2))/%/final.sum: FORCE $$($(2))/%/hold.tcl
	$$(call content_sum,$$($(2))/$$*/edited.odb $$($(2))/$$*/hold.tcl)

$$($(2))/%/final.odb: $$($(2))/%/final.sum
	$$(call run_eco_stage,$(2),$$*,guard_edit,GUARD_FROM=edited GUARD_TO=final GUARD_EDIT_TCL=$$($(2))/$$*/hold.tcl,_hold)

$$($(2))/%/gds.sum: FORCE $$($(2))/%/final.odb $$$$(filter $$($(2))/dmu_stripe/final.gds,$$$$($(2)_MACRO_GDS_$$$$*))
	$$(call content_sum,$$($(2))/$$*/final.def scripts/merge_gds.py $$(filter-out $$(SRAM_GDS),$$($(2)_MACRO_GDS_$$*)))

$$($(2))/%/unfilled.gds: $$($(2))/%/gds.sum
	@echo "GDS of the $(1) ECO's $$*"
	@$$(PYTHON) scripts/merge_gds.py --def $$($(2))/$$*/final.def --tech-lef $$(TECH_LEF) \
	  --lef $$(CELL_LEF) $$($(2)_MACRO_LEFS_$$*) --gds $$(CELL_GDS) $$($(2)_MACRO_GDS_$$*) --out $$@

$$($(2))/%/fill.sum: FORCE $$($(2))/%/unfilled.gds
	$$(call content_sum,$$($(2))/$$*/unfilled.gds $$($(2))/$$*/final.def scripts/fill_gds.py $$(KIT_FILLER) $$(FILL_INPUTS_$$*),$$(FILL_OPTIONS_$$*))

$$($(2))/%/final.gds: $$($(2))/%/fill.sum
	$$(call fill_level,$$*,$$($(2))/$$*)

$$($(2)_VIEWS)/views.sum: FORCE $$($(2))/dmu_stripe/final.odb
	$$(call content_sum,$$($(2))/dmu_stripe/final.odb $$(SDC_dmu_stripe) $$(call stage_scripts,dmu_stripe,abstract.tcl views.tcl))

$$($(2)_VIEWS)/dmu_stripe.lef: $$($(2)_VIEWS)/views.sum $(5)/dmu_stripe.lef
	$$(call run_eco_stage,$(2),dmu_stripe,abstract,VIEW_STAGE=final)
	@cmp -s $$@ $(5)/dmu_stripe.lef || { echo "FAIL $(1) views: the changed partition's abstract differs from release $(6)'s"; \
	  rm -f $$@; exit 1; }
	@echo "PASS $(1) views: the changed partition's abstract equals release $(6)'s"

$$($(2)_VIEWS)/dmu_stripe_%.lib: $$($(2)_VIEWS)/views.sum
	$$(call run_eco_stage,$(2),dmu_stripe,views,VIEW_STAGE=final CORNER=$$*,_$$*)

$(1)-views-stripe: $$($(2)_VIEW_CORNERS) $$($(2)_VIEWS)/dmu_stripe.lef

$$($(2))/%/final.spef: $$($(2))/%/final.odb flow/lib/spef.tcl
	$$(call run_eco_stage,$(2),$$*,spef,SPEF_FILE=$$@)

$$($(2)_BLOCKS): $(1)-%: $$($(2))/%/final.gds
$(1): $(1)-dmu_stripe $(1)-views-stripe $(1)-dmu_top

$$($(2))/dmu_stripe/scan_chains.txt: $$($(2))/dmu_stripe/final.odb

$$($(2))/%/reports/guard_report.json: $$($(2))/%/final.odb flow/lib/guard_report.tcl
	$$(call run_eco_stage,$(2),$$*,guard_report)
endef

$(eval $(call eco_stages,guard,GUARD,scripts/guard_eco.py,$(B),$(VIEWS),1.3.1))

# Benches, model tests, sign-off's function checks, own checks, netlist
# simulations, fill timing and hand-off of an ECO: name (guard or repair),
# its variables' prefix, the bench's extra tests and extra bench files. The own checks leave
# out the idle power runs, which read release 1.3.1's configurations, and
# the hold buffer count, which follows the release flow's stages: each
# edit's hold round lists its own delay cells.
define eco_checks
$(2)_BENCH = BENCH_RTL="$$($(2)_RTL)" BENCH_DIR=$$($(2))/bench \
  BENCH_FILES="$$(addprefix $$($(2)_SRC)/,tb/dmu_tb_pkg.sv $(4) tb/dmu_tb_pixel_source.sv tb/dmu_tb_coef_host.sv tb/dmu_tb_jtag_host.sv tb/dmu_tb_scoreboard.sv tb/dmu_tb.sv)" \
  STRIPE_BENCH_FILES="$$(addprefix $$($(2)_SRC)/,tb/dmu_tb_pkg.sv tb/dmu_sram_fault.sv tb/dmu_stripe_tb.sv)"

.PHONY: $(1)-bench $(1)-bench-stripe $(1)-bench-full-frame $(1)-model-test $(1)-handoff \
  $$(addprefix $(1)-function-,$$(BLOCKS)) $$(addprefix $(1)-sim-,scan reset mbist tap) $$(addprefix $(1)-fill-timing-,$$(BLOCKS))

$(1)-bench: $$($(2)_SRC)/applied
	@$$(MAKE) --no-print-directory bench $$($(2)_BENCH) BENCH_TESTS="$$(BENCH_TESTS) $(3)"

$(1)-bench-stripe: $$($(2)_SRC)/applied
	@$$(MAKE) --no-print-directory bench-stripe $$($(2)_BENCH) STRIPE_BENCH_TESTS="$$(STRIPE_BENCH_TESTS) black_level"

$(1)-bench-full-frame: $$($(2)_SRC)/applied
	@$$(MAKE) --no-print-directory bench-full-frame $$($(2)_BENCH)

$(1)-model-test: $$($(2)_SRC)/applied
	@echo "model tests on the $(1) ECO's model"
	@$$(PYTHON) -m pytest -q $$($(2)_SRC)/tests/test_model.py > $$($(2))/model-test.log 2>&1; status=$$$$?; \
	tail -1 $$($(2))/model-test.log; \
	if [ $$$$status -eq 0 ]; then echo "PASS $(1)-model-test: $$$$(tail -1 $$($(2))/model-test.log)"; \
	else tail -20 $$($(2))/model-test.log; echo "FAIL $(1)-model-test: exit $$$$status"; exit 1; fi

$$(addprefix $(1)-function-,$$(BLOCKS)): $(1)-function-%: $$($(2)_SRC)/applied
	@echo "sign-off of the $$* $(1) ECO in $$(CI_FUNCTION)"
	@signoff run signoff/$$*_$(1).toml --only $$(CI_FUNCTION) -j $$(SIGNOFF_JOBS) --out $$(B)/signoff-ci/$$*-$(1) \
	  > $$(B)/$(1)-function-$$*.log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)|survivor' $$(B)/$(1)-function-$$*.log; \
	grep -q '^SIGNOFF PARTIAL' $$(B)/$(1)-function-$$*.log && [ $$$$status -eq 0 ]

$(2)_OWN_CHECKS = $$(addprefix $(1)-,flat-timing clock-skew scan-enable-timing utilization ir-sum tap-currents supply-taps)
$(2)_CHECK_VARS = LEVEL_dmu_stripe=$$($(2))/dmu_stripe LEVEL_dmu_top=$$($(2))/dmu_top \
  SIGNOFF_OUT_dmu_stripe=$$(B)/signoff/dmu_stripe-$(1) SIGNOFF_OUT_dmu_top=$$(B)/signoff/dmu_top-$(1) \
  FLAT_DIR=$$($(2))/flat FIGURES=$$($(2))/figures

.PHONY: $$($(2)_OWN_CHECKS)
$$($(2)_OWN_CHECKS): $(1)-%:
	@$$(MAKE) --no-print-directory $$* $$($(2)_CHECK_VARS)

$(2)_NETSIM = NETSIM_TOP_NETLIST=$$($(2))/dmu_top/final.v NETSIM_STRIPE_NETLIST=$$($(2))/dmu_stripe/final.v \
  NETSIM_TOP_CHAINS=$$($(2))/dmu_top/scan_chains.txt NETSIM_STRIPE_CHAINS=$$($(2))/dmu_stripe/scan_chains.txt \
  NETSIM_DIR=$$($(2))/netsim

$$(addprefix $(1)-sim-,scan reset mbist tap): $(1)-sim-%:
	@$$(MAKE) --no-print-directory sim-$$* $$($(2)_NETSIM)

$$(addprefix $(1)-fill-timing-,$$(BLOCKS)): $(1)-fill-timing-%: $$($(2))/%/final.gds flow/lib/fill_timing.tcl
	$$(call run_eco_stage,$(2),$$*,fill_timing,FILL_RECTS= SPEF_DIR=$$($(2))/$$*/fill/bare,_bare)
	$$(call run_eco_stage,$(2),$$*,fill_timing,FILL_RECTS=$$($(2))/$$*/fill/rects.txt SPEF_DIR=$$($(2))/$$*/fill/filled,_filled)
	@grep -h '^fill_timing:' $$($(2))/$$*/fill_timing_bare.log | sed 's/^/  without fill | /'
	@grep -h '^fill_timing:' $$($(2))/$$*/fill_timing_filled.log | sed 's/^/  with fill    | /'

$(1)-handoff:
	@$$(MAKE) --no-print-directory handoff BUILD_DIR=$$($(2)) HANDOFF_RTL=$$($(2)_SRC)/rtl \
	  SIGNOFF_OUT_dmu_stripe=$$(B)/signoff/dmu_stripe-$(1) SIGNOFF_OUT_dmu_top=$$(B)/signoff/dmu_top-$(1)
endef

$(eval $(call eco_checks,guard,GUARD,black_level))

# Pictures of the new cells on each changed level, for the run records
runs/023_guard_cells.png: $(GUARD)/dmu_stripe/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(GUARD)/dmu_stripe/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --edits $(GUARD)/dmu_stripe/edit.tcl $(GUARD)/dmu_stripe/hold.tcl --width 1200 --out $@

runs/024_guard_cells.png: $(GUARD)/dmu_top/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(GUARD)/dmu_top/final.def --lef $(TECH_LEF) $(CELL_LEF) $(GUARD_VIEWS)/dmu_stripe.lef \
	  --edits $(GUARD)/dmu_top/edit.tcl $(GUARD)/dmu_top/hold.tcl --width 1600 --out $@

.PHONY: guard-pictures
guard-pictures: runs/023_guard_cells.png runs/024_guard_cells.png
