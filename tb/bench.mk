# Testbench runs on the RTL with Verilator

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 2
BENCH_RUNS := workload latency host update resets_fifo resets:+seed=1 bist shift
BENCH_RTL := rtl/cocoon_pkg.sv $(filter-out rtl/cocoon_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell.v $(BENCH_KIT)/sg13g2_io.v \
                $(BENCH_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BENCH_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(BENCH_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench bench-cases

# Build the bench; the kit's pad models drive input ports through inout pins, hence -Wno-ASSIGNIN
$(BENCH_DIR)/obj/cocoon_tb: $(BENCH_RTL) tb/cocoon_tb.sv
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ASSIGNIN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cocoon_tb -Mdir $(BENCH_DIR)/obj \
	  -o cocoon_tb $(BENCH_RTL) $(BENCH_MODELS) tb/cocoon_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E "^%Error" $(BENCH_DIR)/build.log | head -20; exit 1; }

# Run every run and count the results
bench: $(BENCH_DIR)/obj/cocoon_tb
	@rm -f $(BENCH_DIR)/*.log.result
	@printf "%s\n" $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I RUN bash -c ' \
	  name=$${0%%:*}; args=$$(echo "$$0" | cut -s -d: -f2- | tr ":" " "); \
	  log=$(BENCH_DIR)/$$name.log; \
	  timeout 300 $(BENCH_DIR)/obj/cocoon_tb +test=$$name $$args +period_ns=8.51 > $$log 2>&1; \
	  if grep -q "^BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then result=FAIL; else result=PASS; fi; \
	  echo "$$result $$name $$(grep -h "^FIGURE" $$log | tr "\n" " ")" | tee $$log.result' RUN
	@passed=$$(cat $(BENCH_DIR)/*.log.result | grep -c "^PASS"); \
	  failed=$$(cat $(BENCH_DIR)/*.log.result | grep -c "^FAIL"); \
	  echo "$$passed passed, $$failed failed"; \
	  rm -f $(BENCH_DIR)/*.log.result; test $$failed -eq 0

# Write the stimulus and expected results again from the model
bench-cases:
	python3 model/make_cases.py

# Netlist simulations
-include tb/netlist.mk
