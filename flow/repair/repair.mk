# Release 1.5 repair, made as an ECO on release 1.4's layouts
#
# The patches of release 1.4 and of this release are applied in that order to
# a copy of the sources in $(REPAIR)/src. Each level's repair stages edit
# release 1.4's routed database of the level in $(REPAIR)/LEVEL, with the
# stage scripts of the guard ECO.

REPAIR = $(B)/repair
REPAIR_SRC = $(REPAIR)/src
REPAIR_PATCHES = $(GUARD_PATCHES) eco/repair_bench.patch eco/repair_rtl.patch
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
REPAIR_CHAINS_dmu_top = $(REPAIR)/dmu_stripe/scan_chains.txt
run_repair_stage = $(call run_eco_stage,REPAIR,$(1),$(2),$(3),$(4))

.PHONY: repair-sources repair $(REPAIR_BLOCKS) repair-views-stripe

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

# Edit release 1.4's database, route what changed, hold round, GDS, fill,
# views and parasitics
$(eval $(call eco_stages,repair,REPAIR,scripts/repair_eco.py,$(GUARD),$(GUARD_VIEWS),1.4))

# The repaired sources and their synthesis, which sign-off reads, come with
# each level's layout
$(REPAIR_BLOCKS): repair-%: $(REPAIR)/%/repair_synth.v

# Benches with the three repair tests, and the other checks, as for release
# 1.4. The top bench takes the stuck-cell model, so that the result test's run
# can fail.
$(eval $(call eco_checks,repair,REPAIR,black_level row3_wait bist_request_reset bist_result_reset,tb/dmu_sram_fault.sv))

# Pictures of the edits on each level, for the run records
runs/026_repair_cells.png: $(REPAIR)/dmu_stripe/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(REPAIR)/dmu_stripe/final.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --edits $(REPAIR)/dmu_stripe/edit.tcl $(REPAIR)/dmu_stripe/hold.tcl --width 1200 --out $@

runs/027_repair_cells.png: $(REPAIR)/dmu_top/final.odb scripts/guard_picture.py
	@$(PYTHON) scripts/guard_picture.py --def $(REPAIR)/dmu_top/final.def --lef $(TECH_LEF) $(CELL_LEF) $(REPAIR_VIEWS)/dmu_stripe.lef \
	  --edits $(REPAIR)/dmu_top/edit.tcl $(REPAIR)/dmu_top/hold.tcl --width 1600 --out $@

.PHONY: repair-pictures
repair-pictures: runs/026_repair_cells.png runs/027_repair_cells.png
