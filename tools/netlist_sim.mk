# Final netlist simulations in the simulator

# Keep the including makefile's default goal
NETSIM_MK_GOAL := $(.DEFAULT_GOAL)

BUILD_DIR ?= build
PDK_ROOT ?= /opt/pdk
NETSIM_DIR ?= $(BUILD_DIR)/netsim
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1

# Routed netlists and chain order of both levels
NETSIM_TOP_NETLIST ?= $(BUILD_DIR)/dmu_top/final.v
NETSIM_STRIPE_NETLIST ?= $(BUILD_DIR)/dmu_stripe/final.v
NETSIM_TOP_CHAINS ?= $(BUILD_DIR)/dmu_top/scan_chains.txt
NETSIM_STRIPE_CHAINS ?= $(BUILD_DIR)/dmu_stripe/scan_chains.txt

# Kit cell models and the SRAM's functional model
NETSIM_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_CELLS = $(NETSIM_CELL_DIR)/sg13g2_udp.v -v $(NETSIM_CELL_DIR)/sg13g2_stdcell.v
NETSIM_SRAM = $(NETSIM_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
NETSIM_SRAM_CORE = $(NETSIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_INPUTS = $(NETSIM_TOP_NETLIST) $(NETSIM_STRIPE_NETLIST) $(NETSIM_TOP_CHAINS) $(NETSIM_STRIPE_CHAINS) \
  $(NETSIM_CELL_DIR)/sg13g2_stdcell.v $(NETSIM_SRAM) $(NETSIM_SRAM_CORE)

NETSIM_BENCH = tb/dmu_tb_pkg.sv tb/dmu_tb_pixel_source.sv tb/dmu_tb_coef_host.sv tb/dmu_tb_jtag_host.sv \
  tests/netlist/dmu_netlist_tb.sv

# The faulty run swaps in a model with one stuck cell, in SRAM 7
NETSIM_FAULT_MODEL = tests/netlist/sram_stuck_bit.sv +define+SRAM_FAULT
NETSIM_FAULT_SRAM ?= 7

.PHONY: sim-scan sim-reset sim-mbist sim-tap sim-netlist

# Run one simulation of the whole block: four partitions under the top,
# in four states from X and without specify blocks. A run passes on exit 0
# with its PASS line and no FAIL line.
# Arguments: run name, bench top, SRAM model, bench files and plusargs
define netsim_run
	@mkdir -p $(NETSIM_DIR)
	@for file in $(NETSIM_INPUTS); do \
	  test -f $$file || { echo "$(1): FAIL, missing $$file (make gds-dmu_stripe views-stripe gds-dmu_top)"; exit 1; }; \
	done
	@echo "$(1): simulating the final netlists"
	@start=$$(date +%s); \
	{ poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL --top $(2) --seed $(NETSIM_SEED) \
	    --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --cache $(NETSIM_DIR)/cache \
	    $(NETSIM_CELLS) $(3) $(NETSIM_SRAM_CORE) $(NETSIM_STRIPE_NETLIST) $(NETSIM_TOP_NETLIST) $(4) 2>&1; \
	  echo $$? > $(NETSIM_DIR)/$(1).status; } | tee $(NETSIM_DIR)/$(1).log | sed 's/^/  /'; \
	status=$$(cat $(NETSIM_DIR)/$(1).status); \
	if [ "$$status" = 0 ] && grep -q ' PASS' $(NETSIM_DIR)/$(1).log && ! grep -q 'FAIL' $(NETSIM_DIR)/$(1).log; then \
	  echo "$(1): PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$(1): FAIL, exit $$status, log $(NETSIM_DIR)/$(1).log"; exit 1; \
	fi
endef

sim-scan:
	$(call netsim_run,scan,scan_shift_tb,$(NETSIM_SRAM),tb/dmu_tb_pkg.sv tests/netlist/scan_shift_tb.sv \
	  +top_chains=$(NETSIM_TOP_CHAINS) +stripe_chains=$(NETSIM_STRIPE_CHAINS))

sim-reset:
	$(call netsim_run,reset,dmu_netlist_tb,$(NETSIM_SRAM),$(NETSIM_BENCH) +test=reset)

sim-mbist:
	$(call netsim_run,mbist,dmu_netlist_tb,$(NETSIM_SRAM),$(NETSIM_BENCH) +test=mbist)
	$(call netsim_run,mbist_fault,dmu_netlist_tb,$(NETSIM_FAULT_MODEL),$(NETSIM_BENCH) +test=mbist \
	  $(if $(NETSIM_FAULT_SRAM),+fault_sram=$(NETSIM_FAULT_SRAM)))

sim-tap:
	$(call netsim_run,tap,dmu_netlist_tb,$(NETSIM_SRAM),$(NETSIM_BENCH) +test=tap)

sim-netlist: sim-scan sim-reset sim-mbist sim-tap

.DEFAULT_GOAL := $(NETSIM_MK_GOAL)
