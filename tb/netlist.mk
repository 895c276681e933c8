# Netlist simulations with the kit's models

NETLIST ?= $(BUILD)/cocoon/1_synth.v
NETLIST_DIR := $(BUILD)/netlist
XCHECK_FAULT := tests/cases/xcheck/reset_tied.txt

.PHONY: xcheck xcheck-fault bist-netlist bist-netlist-report-fault latency-netlist latency-netlist-fault latency-final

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

# Bench on the netlist, in Verilator
# The kit's flop and latch tables, with a 0.1 ns output delay against clock tree races, ran at
# about 0.3 us a second, so sessions took 33 minutes and latency would take two hours. The
# bench is built instead with the same cells, their tables written as always blocks whose
# nonblocking updates let the clock tree settle before any flop changes, which runs about 100
# times faster. On the final netlist of run signoff_18 both gave the same sessions log.
NETLIST_BENCH_DIR := $(NETLIST_DIR)/bench
NETLIST_BENCH := $(NETLIST_BENCH_DIR)/obj/cocoon_tb
NETLIST_BENCH_MODELS := $(filter-out $(BENCH_KIT)/sg13g2_stdcell.v,$(BENCH_MODELS))

$(NETLIST_BENCH_DIR)/netlist.path: FORCE
	@mkdir -p $(NETLIST_BENCH_DIR)
	@echo "$(abspath $(NETLIST))" | cmp -s - $@ || echo "$(abspath $(NETLIST))" > $@

$(NETLIST_BENCH): $(NETLIST_BENCH_DIR)/netlist.path $(NETLIST) tb/cocoon_tb.sv scripts/netlist_cells.py
	@test -f $(NETLIST) || { echo "netlist bench: FAIL, no netlist $(NETLIST)"; exit 1; }
	python3 scripts/netlist_cells.py $(NETLIST_BENCH_DIR)/sg13g2_stdcell_always.v --netlist $(NETLIST)
	@echo "netlist bench: building $(NETLIST) with Verilator"
	@start=$$(date +%s); verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ASSIGNIN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cocoon_tb -Mdir $(NETLIST_BENCH_DIR)/obj \
	  -o cocoon_tb $(NETLIST) $(NETLIST_BENCH_DIR)/sg13g2_stdcell_always.v $(NETLIST_BENCH_MODELS) tb/cocoon_tb.sv \
	  > $(NETLIST_BENCH_DIR)/build.log 2>&1 \
	  || { grep -E "^%Error" $(NETLIST_BENCH_DIR)/build.log | head -20; echo "netlist bench: FAIL, build"; exit 1; }; \
	  echo "netlist bench: built in $$(( $$(date +%s) - start )) s"

.PHONY: netlist-bench
netlist-bench: $(NETLIST_BENCH)

# Every BIST session (run sessions, the start of run bist), with a table per session and controller
BIST_REPORT := $(NETLIST_BENCH_DIR)/bist_report.txt

bist-netlist: $(NETLIST_BENCH)
	@log=$(NETLIST_BENCH_DIR)/sessions.log; start=$$(date +%s); rm -f $(BIST_REPORT); \
	  echo "bist-netlist: running sessions on $(NETLIST)"; \
	  timeout 1800 stdbuf -oL $(NETLIST_BENCH) +test=sessions +period_ns=8.51 2>&1 | tee $$log \
	    | grep --line-buffered -E "ERROR|^FIGURE|^test |\] (shift|reset|BIST) "; \
	  echo "bist-netlist: $$(( $$(date +%s) - start )) s"; \
	  python3 scripts/bist_report.py $$log --case tests/cases/sessions --netlist $(NETLIST) --out $(BIST_REPORT); \
	  report=$$?; \
	  if grep -q "^BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log || [ $$report -ne 0 ]; then \
	    echo "bist-netlist: FAIL"; exit 1; fi; \
	  echo "bist-netlist: PASS"

# The table must fail on a run that did not pass and on a log without its busy lines
BIST_REPORT_FAULT := $(NETLIST_DIR)/bist_report_fault

bist-netlist-report-fault:
	@mkdir -p $(BIST_REPORT_FAULT)
	@printf "%s\n" "FIGURE bist_start_ns 51742" "[136042000] BIST busy 00000000001111" \
	  "[220342000] BIST busy 00000011110000" "[304642000] BIST busy 00111100000000" \
	  "[332742000] BIST busy 11000000000000" "FIGURE bist_end_ns 417042" \
	  "[417100000] ERROR BIST segments: done 11111111111111 fail 00000000001000 busy 00000000000000 enable 11111111111111" \
	  "BENCH FAIL" > $(BIST_REPORT_FAULT)/failed.log
	@printf "%s\n" "FIGURE bist_start_ns 51742" "FIGURE bist_end_ns 417042" "BENCH PASS" > $(BIST_REPORT_FAULT)/quiet.log
	@for case in failed:"controller 3 (T3) ended with done 1, fail 1" quiet:"no BIST busy line in the log"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/bist_report.py $(BIST_REPORT_FAULT)/$$name.log --out $(BIST_REPORT_FAULT)/$$name.txt \
	      > $(BIST_REPORT_FAULT)/$$name.out; then \
	    cat $(BIST_REPORT_FAULT)/$$name.out; echo "bist-netlist-report-fault: the $$name log passed"; exit 1; fi; \
	  grep -F "FAIL: $$message" $(BIST_REPORT_FAULT)/$$name.out \
	    || { cat $(BIST_REPORT_FAULT)/$$name.out; echo "bist-netlist-report-fault: no '$$message'"; exit 1; }; \
	done
	@echo "bist-netlist-report-fault: both bad logs were caught"

# Trigger latency (run latency) and dropped samples (run workload) on the netlist, beside the
# RTL and the limits
FIGURES_DIR := $(NETLIST_DIR)/figures

latency-netlist: $(NETLIST_BENCH) $(BENCH_DIR)/obj/cocoon_tb
	python3 scripts/netlist_figures.py --rtl $(BENCH_DIR)/obj/cocoon_tb --netlist-bench $(NETLIST_BENCH) \
	  --netlist $(NETLIST) --jobs $(BENCH_JOBS) --work $(FIGURES_DIR)

# The figures must fail over their limits and without a figure
FIGURES_FAULT := $(NETLIST_DIR)/figures_fault

latency-netlist-fault:
	@for case in latency dropped missing; do \
	  dir=$(FIGURES_FAULT)/$$case; mkdir -p $$dir; \
	  latency="FIGURE trigger_latency_cycles 25"; dropped="FIGURE dropped_samples 0"; \
	  printf "%s\nBENCH PASS\n" "$$latency" > $$dir/rtl_latency.log; \
	  printf "%s\nBENCH PASS\n" "$$dropped" > $$dir/rtl_workload.log; \
	  case $$case in \
	    latency) latency="FIGURE trigger_latency_cycles 49"; \
	      message="trigger_latency_cycles 49 on the netlist is over the limit of 48";; \
	    dropped) dropped="FIGURE dropped_samples 1"; \
	      message="dropped_samples 1 on the netlist is over the limit of 0";; \
	    missing) latency=""; message="no trigger_latency_cycles in the latency run on the netlist";; \
	  esac; \
	  printf "%s\nBENCH PASS\n" "$$latency" > $$dir/netlist_latency.log; \
	  printf "%s\nBENCH PASS\n" "$$dropped" > $$dir/netlist_workload.log; \
	  if python3 scripts/netlist_figures.py --logs-only --work $$dir > $$dir/figures.out; then \
	    cat $$dir/figures.out; echo "latency-netlist-fault: the $$case logs passed"; exit 1; fi; \
	  grep -F "FAIL: $$message" $$dir/figures.out \
	    || { cat $$dir/figures.out; echo "latency-netlist-fault: no '$$message'"; exit 1; }; \
	done
	@echo "latency-netlist-fault: every bad figure was caught"

# The same on the final netlist, for the sign-off steps
latency-final:
	$(MAKE) --no-print-directory latency-netlist NETLIST=$(FINAL_NETLIST)

.PHONY: FORCE
FORCE:
