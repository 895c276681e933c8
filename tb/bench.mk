# Testbench runs on the RTL with Verilator

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 2
BENCH_RUNS := workload latency host update resets_fifo resets:+seed=1 bist shift noise_cut
# Port closes swept across a match and the write-back of its refinement
BENCH_RUNS += refine_close
# Runs that need the probes of tb/cocoon_probes.sv; sign-off takes them as an extra bench
PROBE_RUNS := shift:+group_check bist_stuck:+fault_mem=3:+fault_bit=21:+fault_value=1 \
              bist_stuck:+fault_mem=13:+fault_bit=40:+fault_value=0
BENCH_LIST ?= $(BENCH_RUNS) $(PROBE_RUNS)
BENCH_RTL := rtl/cocoon_pkg.sv $(filter-out rtl/cocoon_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell.v $(BENCH_KIT)/sg13g2_io.v \
                $(BENCH_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BENCH_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(BENCH_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Reset sweeps, each with its seed and a random start of every flop and SRAM without reset
# They need the probe of the core's configuration register, which only the RTL bench builds in.
BENCH_PROBE := tb/core_probe.sv
SWEEP_START := +verilator+rand+reset+2
SWEEP_RUNS := ring_reset_cfg:+seed=1:$(SWEEP_START):+verilator+seed+1 \
              reset_sweep_cfg:+seed=2:$(SWEEP_START):+verilator+seed+2 \
              reset_sweep_write:+seed=3:$(SWEEP_START):+verilator+seed+3 \
              reset_sweep_read:+seed=4:$(SWEEP_START):+verilator+seed+4 \
              reset_sweep_fifo:+seed=5:$(SWEEP_START):+verilator+seed+5 \
              reset_sweep_event:+seed=6:$(SWEEP_START):+verilator+seed+6 \
              ring_reset_command:+seed=7:$(SWEEP_START):+verilator+seed+7
BENCH_RUNS += $(SWEEP_RUNS)

.PHONY: bench bench-probes bench-cases bench-stuck-fault bench-shift-fault

# Build the bench with its probes; the kit's pad models drive input ports through inout pins, hence -Wno-ASSIGNIN
$(BENCH_DIR)/obj/cocoon_tb: $(BENCH_RTL) tb/cocoon_tb.sv tb/cocoon_probes.sv $(BENCH_PROBE)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ASSIGNIN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cocoon_tb -Mdir $(BENCH_DIR)/obj \
	  -o cocoon_tb $(BENCH_RTL) $(BENCH_MODELS) tb/cocoon_tb.sv tb/cocoon_probes.sv $(BENCH_PROBE) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E "^%Error" $(BENCH_DIR)/build.log | head -20; exit 1; }

# Run every run and count the results
bench: $(BENCH_DIR)/obj/cocoon_tb
	@rm -f $(BENCH_DIR)/*.log.result
	@printf "%s\n" $(BENCH_LIST) | xargs -P $(BENCH_JOBS) -I RUN bash -c ' \
	  name=$${0%%:*}; args=$$(echo "$$0" | cut -s -d: -f2- | tr ":" " "); \
	  log=$(BENCH_DIR)/$$(echo "$$0" | tr ":" ",").log; \
	  timeout 300 $(BENCH_DIR)/obj/cocoon_tb +test=$$name $$args +period_ns=8.51 > $$log 2>&1; \
	  if grep -q "^BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then result=FAIL; else result=PASS; fi; \
	  echo "$$result $$name $$args $$(grep -h "^FIGURE" $$log | tr "\n" " ")" | tee $$log.result' RUN
	@passed=$$(cat $(BENCH_DIR)/*.log.result | grep -c "^PASS"); \
	  failed=$$(cat $(BENCH_DIR)/*.log.result | grep -c "^FAIL"); \
	  echo "$$passed passed, $$failed failed"; \
	  rm -f $(BENCH_DIR)/*.log.result; test $$failed -eq 0

# Probe runs alone
bench-probes:
	$(MAKE) --no-print-directory bench BENCH_LIST="$(PROBE_RUNS)"

# Bench on a copy of the RTL with one patch of tests/faults
BENCH_FAULT_DIR := $(BUILD)/bench_fault
comma := ,

$(BENCH_FAULT_DIR)/%/obj/cocoon_tb: tests/faults/%.patch $(BENCH_RTL) tb/cocoon_tb.sv tb/cocoon_probes.sv $(BENCH_PROBE)
	@rm -rf $(BENCH_FAULT_DIR)/$* && mkdir -p $(BENCH_FAULT_DIR)/$*
	cp -r rtl $(BENCH_FAULT_DIR)/$*/rtl
	patch -s -d $(BENCH_FAULT_DIR)/$* -p1 < tests/faults/$*.patch
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ASSIGNIN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cocoon_tb -Mdir $(BENCH_FAULT_DIR)/$*/obj \
	  -o cocoon_tb $(addprefix $(BENCH_FAULT_DIR)/$*/,$(BENCH_RTL)) $(BENCH_MODELS) tb/cocoon_tb.sv tb/cocoon_probes.sv $(BENCH_PROBE) \
	  > $(BENCH_FAULT_DIR)/$*/build.log 2>&1 \
	  || { grep -E "^%Error" $(BENCH_FAULT_DIR)/$*/build.log | head -20; exit 1; }

# Run one bench that must fail with the given message: directory, run, plusargs, message
define bench_must_fail
	@log=$(1)/$(2).log; echo "running $(2) $(3) in $(1)"; \
	  timeout 300 $(1)/obj/cocoon_tb +test=$(2) $(3) +period_ns=8.51 > $$log 2>&1; \
	  grep -E "ERROR|^BENCH" $$log | head -8; \
	  grep -q "^BENCH FAIL" $$log || { echo "$@: $(2) did not fail"; exit 1; }; \
	  grep -qF "ERROR $(4)" $$log || { echo "$@: no '$(4)' in $$log"; exit 1; }
endef

STUCK_BIT := +fault_mem=3 +fault_bit=21 +fault_value=1

# The stuck bit must fail a run that expects every controller to pass, and the stuck-bit run must
# fail when the controller of the stuck bit passes (its compare cut by the patch)
bench-stuck-fault: $(BENCH_DIR)/obj/cocoon_tb $(BENCH_FAULT_DIR)/bist_compare_off/obj/cocoon_tb
	$(call bench_must_fail,$(BENCH_DIR),sessions,$(STUCK_BIT),BIST controller 3: fail 1$(comma) expected 0)
	@test $$(grep -c "ERROR BIST controller" $(BENCH_DIR)/sessions.log) -eq 1 \
	  || { echo "$@: a controller other than 3 was reported"; exit 1; }
	$(call bench_must_fail,$(BENCH_FAULT_DIR)/bist_compare_off,bist_stuck,$(STUCK_BIT),BIST controller 3: fail 0$(comma) expected 1)
	@echo "$@: both runs caught controller 3"

# The shift run must fail when a burst starts with group 1
bench-shift-fault: $(BENCH_FAULT_DIR)/shift_phase_starts_at_one/obj/cocoon_tb
	$(call bench_must_fail,$(BENCH_FAULT_DIR)/shift_phase_starts_at_one,shift,+group_check,shift edge 0 clocked groups 0010$(comma) expected 0001)
	@echo "$@: the burst that starts with group 1 was caught"

# The ring reset sweep must fail on a ring whose shadow takes the ring reset again
# The bench is built by the rule above, from a patched copy of the RTL.
RING_FAULT_DIR := $(BUILD)/bench_ring_fault
RING_FAULT_LOG := $(RING_FAULT_DIR)/ring_reset_cfg.log

.PHONY: ring-reset-fault
ring-reset-fault:
	@rm -rf $(RING_FAULT_DIR) && mkdir -p $(RING_FAULT_DIR)
	cp -r rtl $(RING_FAULT_DIR)/rtl
	patch -s -d $(RING_FAULT_DIR) -p1 < tests/faults/ring_shadow_ring_reset.patch
	@echo "building the bench on the patched ring in $(RING_FAULT_DIR)"
	@$(MAKE) --no-print-directory BENCH_DIR=$(RING_FAULT_DIR) \
	  BENCH_RTL="$(addprefix $(RING_FAULT_DIR)/,$(BENCH_RTL))" $(RING_FAULT_DIR)/obj/cocoon_tb \
	  > $(RING_FAULT_DIR)/make.log 2>&1 || { tail -20 $(RING_FAULT_DIR)/make.log; exit 1; }
	@echo "running ring_reset_cfg on the patched ring"
	@timeout 300 $(RING_FAULT_DIR)/obj/cocoon_tb +test=ring_reset_cfg +seed=1 +period_ns=8.51 > $(RING_FAULT_LOG) 2>&1; \
	  grep -m 3 "ERROR" $(RING_FAULT_LOG); grep "sweep of\|^BENCH" $(RING_FAULT_LOG); \
	  grep -q "^BENCH FAIL" $(RING_FAULT_LOG) || { echo "$@: ring_reset_cfg passed on the patched ring"; exit 1; }; \
	  grep -q "ERROR core configuration is none of the allowed (old new)" $(RING_FAULT_LOG) \
	    || { echo "$@: no configuration outside the old and the new in $(RING_FAULT_LOG)"; exit 1; }
	@echo "$@: the core's configuration with reset fields was caught"

# The command sweep must fail on a ring that fires the commands at every take of a transfer
COMMAND_FAULT_DIR := $(BENCH_FAULT_DIR)/ring_commands_every_take
COMMAND_FAULT_LOG := $(COMMAND_FAULT_DIR)/ring_reset_command.log

.PHONY: ring-command-fault
ring-command-fault: $(COMMAND_FAULT_DIR)/obj/cocoon_tb
	@echo "running ring_reset_command on the patched ring"
	@timeout 300 $(COMMAND_FAULT_DIR)/obj/cocoon_tb +test=ring_reset_command +seed=7 $(SWEEP_START) +verilator+seed+7 \
	  +period_ns=8.51 > $(COMMAND_FAULT_LOG) 2>&1; \
	  grep -m 3 "ERROR" $(COMMAND_FAULT_LOG); grep "sweep of\|^BENCH" $(COMMAND_FAULT_LOG); \
	  grep -q "^BENCH FAIL" $(COMMAND_FAULT_LOG) || { echo "$@: ring_reset_command passed on the patched ring"; exit 1; }; \
	  grep -q "so bist_start acted twice" $(COMMAND_FAULT_LOG) \
	    || { echo "$@: no second BIST run in $(COMMAND_FAULT_LOG)"; exit 1; }
	@echo "$@: the BIST start that acted twice was caught"

# The transfer probe must fail the ring reset sweep on the ring of release 1.1, which reloads its
# shadows at the first ring_clk edge of a ring reset while the core takes the returned toggle
TAKE_FAULT_DIR := $(BENCH_FAULT_DIR)/ring_issue_in_reset
TAKE_FAULT_LOG := $(TAKE_FAULT_DIR)/ring_reset_cfg.log

.PHONY: ring-take-fault
ring-take-fault: $(TAKE_FAULT_DIR)/obj/cocoon_tb
	@echo "running ring_reset_cfg on the patched ring"
	@timeout 300 $(TAKE_FAULT_DIR)/obj/cocoon_tb +test=ring_reset_cfg +seed=1 $(SWEEP_START) +verilator+seed+1 \
	  +period_ns=8.51 > $(TAKE_FAULT_LOG) 2>&1; \
	  grep -m 3 "ERROR" $(TAKE_FAULT_LOG); grep "sweep of\|^BENCH" $(TAKE_FAULT_LOG); \
	  grep -q "^BENCH FAIL" $(TAKE_FAULT_LOG) || { echo "$@: ring_reset_cfg passed on the patched ring"; exit 1; }; \
	  grep -q "ERROR ring register changed while the core's take of request level 0 was open" $(TAKE_FAULT_LOG) \
	    || { echo "$@: no register change during an open take in $(TAKE_FAULT_LOG)"; exit 1; }
	@echo "$@: the shadows that changed while the core took the returned toggle were caught"

# The host case's template writes must reach the engine whose macro they write: with the
# engine bit of the host's template write cut (tests/faults/host_template_engine.patch), engine 1
# keeps its refined chunk over the host's word and engine 0 drops its own chunk for a write into
# engine 1's macro
HOST_FAULT_DIR := $(BENCH_FAULT_DIR)/host_template_engine

.PHONY: host-template-fault
host-template-fault: $(HOST_FAULT_DIR)/obj/cocoon_tb
	$(call bench_must_fail,$(HOST_FAULT_DIR),host,,memory read)
	@test $$(grep -c "ERROR memory read" $(HOST_FAULT_DIR)/host.log) -eq 2 \
	  || { echo "$@: not the two template words of the window writes"; exit 1; }
	@echo "$@: both engines' window writes were caught"

# Write the stimulus and expected results again from the model
bench-cases:
	python3 model/make_cases.py
	python3 model/reset_sweeps.py

# Netlist simulations
-include tb/netlist.mk
