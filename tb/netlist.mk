# Netlist simulations with the kit's models

NETLIST ?= $(BUILD)/cocoon/1_synth.v
NETLIST_DIR := $(BUILD)/netlist
XCHECK_FAULT := tests/cases/xcheck/reset_tied.txt

.PHONY: xcheck xcheck-fault bist-netlist

# No control output unknown after reset, in Icarus
xcheck:
	scripts/xcheck $(NETLIST) --build $(NETLIST_DIR)/xcheck

# Tie one flop's reset high in a copy of the netlist; the check must fail on that output
xcheck-fault:
	@mkdir -p $(NETLIST_DIR)
	@net=$$(sed -n 's/^net //p' $(XCHECK_FAULT)); output=$$(sed -n 's/^unknown //p' $(XCHECK_FAULT)); \
	  log=$(NETLIST_DIR)/xcheck_fault.log; \
	  scripts/xcheck $(NETLIST) --build $(NETLIST_DIR)/xcheck_fault --fault $$net > $$log 2>&1; \
	  cat $$log; \
	  if grep -q "^XCHECK FAIL" $$log && grep -q "unknown: $$output " $$log; then \
	    echo "xcheck-fault: PASS, the tied reset of $$net leaves $$output unknown"; \
	  else \
	    echo "xcheck-fault: FAIL, the check missed the tied reset of $$net"; exit 1; \
	  fi

# Bench run sessions (every BIST session, the start of run bist) on the netlist, in Verilator
# The whole bist run takes 11 ms of simulated time, which the delayed cell models run at about
# 0.4 us a second; sessions ends after the first 0.42 ms.
BIST_NETLIST_DIR := $(NETLIST_DIR)/bist
BIST_NETLIST_MODELS := $(filter-out $(BENCH_KIT)/sg13g2_stdcell.v,$(BENCH_MODELS))

$(BIST_NETLIST_DIR)/netlist.path: FORCE
	@mkdir -p $(BIST_NETLIST_DIR)
	@echo "$(abspath $(NETLIST))" | cmp -s - $@ || echo "$(abspath $(NETLIST))" > $@

$(BIST_NETLIST_DIR)/obj/cocoon_tb: $(BIST_NETLIST_DIR)/netlist.path $(NETLIST) tb/cocoon_tb.sv scripts/xcheck
	@test -f $(NETLIST) || { echo "bist-netlist: FAIL, no netlist $(NETLIST)"; exit 1; }
	scripts/xcheck --cells $(BIST_NETLIST_DIR)/sg13g2_stdcell_delayed.v --verilator
	@echo "bist-netlist: building $(NETLIST) with Verilator"
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ASSIGNIN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cocoon_tb -Mdir $(BIST_NETLIST_DIR)/obj \
	  -o cocoon_tb $(NETLIST) $(BIST_NETLIST_DIR)/sg13g2_stdcell_delayed.v $(BIST_NETLIST_MODELS) tb/cocoon_tb.sv \
	  > $(BIST_NETLIST_DIR)/build.log 2>&1 \
	  || { grep -E "^%Error" $(BIST_NETLIST_DIR)/build.log | head -20; echo "bist-netlist: FAIL, build"; exit 1; }

bist-netlist: $(BIST_NETLIST_DIR)/obj/cocoon_tb
	@log=$(BIST_NETLIST_DIR)/bist.log; start=$$(date +%s); \
	  echo "bist-netlist: running sessions on $(NETLIST)"; \
	  timeout 3600 stdbuf -oL $(BIST_NETLIST_DIR)/obj/cocoon_tb +test=sessions +period_ns=8.51 2>&1 | tee $$log \
	    | grep --line-buffered -E "ERROR|^FIGURE|^test |\] (shift|reset) "; \
	  echo "bist-netlist: $$(( $$(date +%s) - start )) s"; \
	  if grep -q "^BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then echo "bist-netlist: FAIL"; exit 1; fi; \
	  echo "bist-netlist: PASS"

.PHONY: FORCE
FORCE:
