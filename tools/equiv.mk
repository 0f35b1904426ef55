# Equivalence of a placed netlist with the RTL

EQUIV_WALL_S ?= 1800
EQUIV_LIBS = $(CELL_LIB_slow) $(SRAM_LIB_slow)
EQUIV_BOXES_dmu_top = --blackbox dmu_stripe

# Hold scan_en low and leave the scan outputs out of both sides, since the
# chains are stitched in layout and the RTL has only the ports. The scan inputs
# of the partitions keep their RTL drivers in the netlist copy for the same reason.
EQUIV_CONSTANTS = scan_en=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_BOX_INPUTS = scan_in

$(B)/%/equiv/passed: $(B)/%/$(CHECK_STAGE).v $(B)/%/synth.v $(RTL_FILES) tools/equiv_job.py
	@echo "equivalence of $*"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_BOXES_$*) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(@D)/in/ref.findings \
	  -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@$(PYTHON) tools/equiv_job.py --top $* --netlist $< --stages $(B)/$*/stages --work $(@D) \
	  --liberty $(EQUIV_LIBS) --clocks $(CLOCKS_$*) --constant $(EQUIV_CONSTANTS) \
	  --remove-port $(EQUIV_REMOVED_PORTS) --box-input $(EQUIV_BOX_INPUTS) --wall $(EQUIV_WALL_S) --threads $(NUM_THREADS)
	@start=$$(date +%s); cd $$(realpath $(@D)) && $(EQUIVALENCE) job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -E 'Verdict|Found difference|diagnosis' eqcheck.out | head -12; \
	echo "equivalence of $* took $$(( $$(date +%s) - start )) s, exit $$status (0 equivalent, 1 not, 2 no answer, 3 to 5 refused or not run)"; \
	test $$status -eq 0 && touch passed
