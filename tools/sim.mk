# Testbench runs in Verilator and in the simulator

# Keep the including makefile's default goal
SIM_MK_GOAL := $(.DEFAULT_GOAL)

BUILD_DIR ?= build
PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= $(BUILD_DIR)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 6.061
BENCH_SEED ?= 1

BENCH_TESTS ?= workload vectors reset_clk reset_coef reset_jtag frames late_rows blanking mbist backpressure held_stripe
BENCH_RTL ?= rtl/dmu_pkg.sv $(filter-out rtl/dmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES = tb/dmu_tb_pkg.sv tb/dmu_tb_pixel_source.sv tb/dmu_tb_coef_host.sv \
  tb/dmu_tb_jtag_host.sv tb/dmu_tb_scoreboard.sv tb/dmu_tb.sv

# Kit models: the SRAM's functional view, and for Verilator a model of the clock gate cell
BENCH_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_KIT_MODELS = $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELL_MODEL = tb/sg13g2_slgcp_1_model.sv
BENCH_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_CELL_LIB = $(BENCH_CELL_DIR)/sg13g2_udp.v -v $(BENCH_CELL_DIR)/sg13g2_stdcell.v

BENCH_BIN = $(BENCH_DIR)/verilator/Vdmu_tb

.PHONY: bench bench-full-frame bench-sim bench-build bench-stripe

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_CELL_MODEL)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "building the testbench in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL -j $(BENCH_THREADS) --top-module dmu_tb \
	  -Mdir $(BENCH_DIR)/verilator -o Vdmu_tb \
	  $(BENCH_KIT_MODELS) $(BENCH_CELL_MODEL) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -E '^%Error' $(BENCH_DIR)/verilator/build.log | head -20; exit 1; }

# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL;
# Verilator's own closing lines, which begin with "- ", are not counted
define bench_verdict
	last=$$(grep -v '^- ' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
	  verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	grep '^FIGURE' $(1) | sed "s/^/  /"; \
	echo "$$test: $$verdict in $$(( $$(date +%s%N) / 1000000 - start )) ms"
endef

# Run each test of a Verilator bench: binary, tests, log folder
define bench_runs
	@failed=0; total_start=$$(( $$(date +%s%N) / 1000000 )); \
	for test in $(2); do \
	  start=$$(( $$(date +%s%N) / 1000000 )); \
	  $(1) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(3)/$$test.log 2>&1; status=$$?; \
	  $(call bench_verdict,$(3)/$$test.log); \
	done; \
	echo "all runs: $$(( $$(date +%s%N) / 1000000 - total_start )) ms, $$failed failed"; \
	test $$failed -eq 0
endef

bench: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),$(BENCH_TESTS),$(BENCH_DIR))

# The partition bench drives dmu_stripe alone. Its stuck SRAM cells are
# bound into the kit's behavioral SRAM core, so it needs no model of its own.
# The 2,056-line frame runs here only, because it would take the partition's
# sign-off runs past their 40 seconds.
STRIPE_BENCH_TESTS ?= tall_frame late_row line_limit mbist_fault frame_2056
STRIPE_BENCH_FILES = tb/dmu_tb_pkg.sv tb/dmu_sram_fault.sv tb/dmu_stripe_tb.sv
STRIPE_BENCH_DIR = $(BENCH_DIR)/stripe
STRIPE_BENCH_BIN = $(STRIPE_BENCH_DIR)/verilator/Vdmu_stripe_tb

$(STRIPE_BENCH_BIN): $(BENCH_RTL) $(STRIPE_BENCH_FILES) $(BENCH_CELL_MODEL)
	@mkdir -p $(STRIPE_BENCH_DIR)/verilator
	@echo "building the partition bench in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL -j $(BENCH_THREADS) --top-module dmu_stripe_tb \
	  -Mdir $(STRIPE_BENCH_DIR)/verilator -o Vdmu_stripe_tb \
	  $(BENCH_KIT_MODELS) $(BENCH_CELL_MODEL) $(BENCH_RTL) $(STRIPE_BENCH_FILES) \
	  > $(STRIPE_BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -E '^%Error' $(STRIPE_BENCH_DIR)/verilator/build.log | head -20; exit 1; }

bench-stripe: $(STRIPE_BENCH_BIN)
	$(call bench_runs,$(STRIPE_BENCH_BIN),$(STRIPE_BENCH_TESTS),$(STRIPE_BENCH_DIR))

# Two whole frames from the reference model, correction enabled and then
# disabled, on the Verilator bench. The case is written at run time, because
# its files take about 110 MB. The run passes only if the scoreboard checked
# every pixel of both frames on all four stripes.
PYTHON ?= python3
FULL_FRAME_LINES ?= 2800
FULL_FRAME_SEED ?= 2800
FULL_FRAME_DIR ?= $(BENCH_DIR)/full_frame
FULL_FRAME_CASE ?= $(FULL_FRAME_DIR)/frame$(FULL_FRAME_LINES)

bench-full-frame: $(BENCH_BIN)
	@mkdir -p $(FULL_FRAME_DIR)
	@start=$$(( $$(date +%s%N) / 1000000 )); \
	$(PYTHON) scripts/gen_vectors.py --lines $(FULL_FRAME_LINES) --seed $(FULL_FRAME_SEED) \
	  --out $(FULL_FRAME_DIR) || exit 1; \
	echo "case generated in $$(( $$(date +%s%N) / 1000000 - start )) ms"
	@failed=0; test=full_frame; log=$(FULL_FRAME_DIR)/full_frame.log; \
	start=$$(( $$(date +%s%N) / 1000000 )); \
	{ $(BENCH_BIN) +test=full_frame +case=$(FULL_FRAME_CASE) +lines=$(FULL_FRAME_LINES) \
	    +period_ns=$(BENCH_PERIOD_NS) 2>&1; echo $$? > $(FULL_FRAME_DIR)/status; } | tee $$log; \
	status=$$(cat $(FULL_FRAME_DIR)/status); \
	$(call bench_verdict,$$log); \
	checked=$$(sed -n 's/^checked \([0-9]*\) output pixels$$/\1/p' $$log); \
	expected=$$(( 2 * $(FULL_FRAME_LINES) * 1280 )); \
	echo "pixels checked: $${checked:-none} of $$expected"; \
	if [ "$${checked:-0}" != "$$expected" ]; then echo "full_frame: FAIL, not every pixel was checked"; failed=1; fi; \
	test $$failed -eq 0

# The simulator compiles and runs in one step, with the kit's own cell model
bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; total_start=$$(( $$(date +%s%N) / 1000000 )); \
	for test in $(BENCH_TESTS); do \
	  start=$$(( $$(date +%s%N) / 1000000 )); \
	  poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --top dmu_tb --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/sim/cache \
	    $(BENCH_KIT_MODELS) $(BENCH_CELL_LIB) $(BENCH_RTL) $(BENCH_FILES) \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/sim/$$test.log 2>&1; status=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/sim/$$test.log); \
	done; \
	echo "all runs: $$(( $$(date +%s%N) / 1000000 - total_start )) ms, $$failed failed"; \
	test $$failed -eq 0

.DEFAULT_GOAL := $(SIM_MK_GOAL)
