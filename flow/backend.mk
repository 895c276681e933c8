# Layout flow from the clock tree to GDS and sign-off

.PHONY: cts hold route eco final gds

# Clock tree, routing and the final database, each from the previous database
$(eval $(call stage,4_1_cts,$(FLOW_BUILD)/3_4_scan.odb,cts,))
$(eval $(call stage,4_2_hold,$(FLOW_BUILD)/4_1_cts.odb,hold,))
$(eval $(call stage,5_1_global_route_setup,$(FLOW_BUILD)/4_2_hold.odb,global_route,))
$(eval $(call stage,5_1_global_route_fill,$(FLOW_BUILD)/5_1_global_route_setup.odb,global_route_hold,))
$(eval $(call stage,5_1_global_route,$(FLOW_BUILD)/5_1_global_route_fill.odb,global_route_clocks,))
$(eval $(call stage,5_1_route,$(FLOW_BUILD)/5_1_global_route.odb,detail_route,-gui))
$(eval $(call stage,6_final,$(FLOW_BUILD)/5_5_eco_slew.odb,finish,))
$(FLOW_BUILD)/6_final.odb: flow/net_names.tcl

# Timing ECO on the routed database, in the chain
# A session for each corner, as sign-off times them: the slow one repairs slew, capacitance,
# setup and slow-corner hold in func and capture and leaves its nets on the global route; the
# fast one repairs hold in func, capture and shift, then routes the changed nets. Every other
# net keeps its wires from the first route.
ECO_DEPS := flow/eco.tcl flow/extract.tcl flow/layer_rc.tcl flow/setup.tcl flow/net_names.tcl \
            constraints/flow.sdc constraints/func.sdc constraints/common.sdc constraints/capture.sdc constraints/shift.sdc
$(FLOW_BUILD)/5_2_eco_slow.odb: $(FLOW_BUILD)/5_1_route.odb $(ECO_DEPS)
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; ECO_CORNER=slow ECO_ROUTE=0 ECO_OUTPUT=5_2_eco_slow $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/5_2_eco_slow.log
$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/5_2_eco_slow.odb $(ECO_DEPS)
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; ECO_CORNER=fast ECO_INPUT=5_2_eco_slow $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/5_2_eco.log
# The final sessions time the final wires: slew, capacitance and setup at the slow corner,
# then hold at the fast corner, each in rounds of fixes, routes of the changed nets and
# extraction (run signoff_25 missed func setup by 0.241 ns on a net that no session had timed).
$(FLOW_BUILD)/5_3_eco_final.odb: $(FLOW_BUILD)/5_2_eco.odb $(ECO_DEPS)
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; ECO_CORNER=slow ECO_PASS=final ECO_INPUT=5_2_eco ECO_OUTPUT=5_3_eco_final \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_3_eco_final.log
$(FLOW_BUILD)/5_4_eco_hold.odb: $(FLOW_BUILD)/5_3_eco_final.odb $(ECO_DEPS)
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; ECO_CORNER=fast ECO_PASS=hold ECO_INPUT=5_3_eco_final ECO_OUTPUT=5_4_eco_hold \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_4_eco_hold.log

# A repeater beside each driver that the final session could not size out of a slew or
# capacitance limit, routed and timed again on the extracted wires (run signoff_31 failed
# sign-off's electrical check on one o21ai_1 net)
$(FLOW_BUILD)/5_5_eco_slew.odb: $(FLOW_BUILD)/5_4_eco_hold.odb flow/eco_slew.tcl $(ECO_DEPS)
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_5_eco_slew.log

# The tree stage, the fast-corner hold stage and the global route also repair hold in the test modes
$(FLOW_BUILD)/4_1_cts.odb: constraints/capture.sdc constraints/shift.sdc
$(FLOW_BUILD)/4_2_hold.odb: constraints/capture.sdc constraints/shift.sdc
$(FLOW_BUILD)/5_1_global_route_setup.odb: constraints/capture.sdc flow/layer_rc.tcl
$(FLOW_BUILD)/5_1_global_route_fill.odb: constraints/capture.sdc flow/layer_rc.tcl

# Supply feed points for signoff/cocoon.toml, from the grid database
.PHONY: supply-sources
supply-sources: $(FLOW_BUILD)/2_2_grid.odb
	$(OPENROAD) flow/supply_sources.tcl

cts: $(FLOW_BUILD)/4_1_cts.odb
hold: $(FLOW_BUILD)/4_2_hold.odb
route: $(FLOW_BUILD)/5_1_route.odb
eco: $(FLOW_BUILD)/5_5_eco_slew.odb
final: $(FLOW_BUILD)/6_final.odb

# GDS: the final DEF with the kit's layouts, then the seal ring and fill
# The kit's filler.py fills only inside a seal ring, and its Activ and GatPoly step runs for
# well over half an hour on this die. fill_density.py fills those layers, and Metal1, where no
# instance stands; fill_metal.py fills Metal1 to Metal5 at the fill rules' least distances
# (in batch mode filler.py keeps 1.5 to 2 um, which left the routed bands under the density
# minimum in run signoff_14); filler.py then fills TopMetal1 and TopMetal2 alone.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts
GDS_MACROS := $(foreach size,512x64 256x64 256x48,RM_IHPSG13_1P_$(size)_c2_bm_bist) bondpad_70x70
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/sg13g2_io.lef $(foreach name,$(GDS_MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
               $(foreach name,$(GDS_MACROS),$(PLATFORM_DIR)/gds/$(name).gds)
# The kit's sealring.py gives its width to the ring's y extent, so the die's height goes in as width.
DIE_SIZE = $(shell awk '/^UNITS DISTANCE/ {units = $$4} /^DIEAREA/ {print ($$7 - $$3) / units, ($$8 - $$4) / units}' $(FLOW_BUILD)/6_final.def)

gds: $(FLOW_BUILD)/6_final.gds
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb scripts/stream_gds.py scripts/fill_density.py scripts/fill_metal.py
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; ( \
	  time klayout -zz -r scripts/stream_gds.py -rd def_file=$(FLOW_BUILD)/6_final.def \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_LAYOUTS)" -rd top=cocoon \
	    -rd output=$(FLOW_BUILD)/6_1_stream.gds && \
	  time $(KIT_RUN)/sealring.py -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) \
	    -rd input=$(FLOW_BUILD)/6_1_stream.gds -rd output=$(FLOW_BUILD)/6_2_seal.gds && \
	  time klayout -zz -r scripts/fill_density.py -rd input=$(FLOW_BUILD)/6_2_seal.gds \
	    -rd output=$(FLOW_BUILD)/6_3_fill.gds -rd top=cocoon && \
	  time klayout -zz -r scripts/fill_metal.py -rd input=$(FLOW_BUILD)/6_3_fill.gds \
	    -rd output=$(FLOW_BUILD)/6_3_metal_fill.gds -rd top=cocoon && \
	  time $(KIT_RUN)/filler.py -rd output_file=$(FLOW_BUILD)/6_4_metal_fill.gds -rd no_activ -rd no_metal \
	    $(FLOW_BUILD)/6_3_metal_fill.gds \
	) 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	mv $(FLOW_BUILD)/6_4_metal_fill.gds $@

# Everything to GDS, then the sign-off command, its shift and BIST power variants and the
# project's own checks on the final netlist. The steps run side by side (SIGNOFF_JOBS at a
# time), every step runs, and the target fails at the end if any failed; each step's output
# goes to build/signoff/logs. RECORD=--record renews runs/signoff.csv from the main run.
# bist-final and latency-final share the Verilator bench of the final netlist, which is built
# once before the steps start, with the RTL bench that latency-final also reads: in run
# signoff_24 both steps built it into one folder at once, and the compiler stopped with a bus
# error on a file that the other build was rewriting.
FINAL_NETLIST := $(FLOW_BUILD)/6_final.v
# RELEASE=1 adds the sign-off command's release run (its release bars; nothing may be open)
# beside the main run, on the same build, into build/signoff/cocoon-release. In run signoff_27
# the two runs side by side, with make views, ran the machine (47 GB) out of memory and the
# main run was stopped: give the release run a machine of its own or run it after the main one.
RELEASE ?=
SIGNOFF_STEPS := signoff-main $(if $(RELEASE),signoff-release) signoff-shift signoff-bist check-floorplan \
                 check-floorplan-pins-fault check-chains check-hold-area sim-scan-final sim-capture-final \
                 xcheck-final bist-final latency-final drc-windows drc-windows-fault
SIGNOFF_JOBS ?= 4
RECORD ?=
.PHONY: signoff $(SIGNOFF_STEPS) signoff-release
signoff: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(BUILD)/signoff/logs
	$(MAKE) --no-print-directory netlist-bench $(BENCH_DIR)/obj/cocoon_tb NETLIST=$(FINAL_NETLIST) \
	  > $(BUILD)/signoff/logs/netlist-bench.log 2>&1 \
	  || { tail -20 $(BUILD)/signoff/logs/netlist-bench.log; echo "signoff: failed: netlist-bench"; exit 1; }
	@for step in $(SIGNOFF_STEPS); do echo "$$step"; done | \
	  xargs -P $(SIGNOFF_JOBS) -I STEP sh -c '$(MAKE) --no-print-directory STEP > $(BUILD)/signoff/logs/STEP.log 2>&1; \
	    echo "signoff: STEP exit $$?"' | tee $(BUILD)/signoff/logs/steps.txt
	@failed=$$(awk '$$NF != 0 {print $$2}' $(BUILD)/signoff/logs/steps.txt | tr '\n' ' '); \
	  test $$(wc -l < $(BUILD)/signoff/logs/steps.txt) -eq $(words $(SIGNOFF_STEPS)) || failed="$$failed(steps missing)"; \
	  if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; echo "signoff: every step passed"

signoff-main:
	signoff run $(SIGNOFF_CONFIG) $(RECORD) --out $(BUILD)/signoff/cocoon -j $(THREADS)
signoff-release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/cocoon-release -j $(THREADS)
signoff-shift:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D variant=shift -D workload=shift -D power_mode=shift \
	  -D power_from=shift_start_ns -D power_to=shift_end_ns --out $(BUILD)/signoff/cocoon-shift -j $(THREADS)
signoff-bist:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D variant=bist -D workload=bist \
	  -D power_from=bist_start_ns -D power_to=bist_end_ns --out $(BUILD)/signoff/cocoon-bist -j $(THREADS)

# The kit's main deck (recommended rules on) and maximal deck (fill rules) on windows of the
# GDS, and TM2.bR over the whole die; sign-off leaves the maximal deck out on this die. The
# fault case, a window of planted GFil.j and TM2.bR faults, must fail with both rules named.
DRC_WINDOWS_JOBS ?= 4
.PHONY: drc-windows drc-windows-fault
drc-windows: $(FLOW_BUILD)/6_final.gds
	python3 scripts/drc_windows.py $< $(BUILD)/drc_windows --jobs $(DRC_WINDOWS_JOBS)
drc-windows-fault:
	@rm -rf $(BUILD)/drc_windows_fault && mkdir -p $(BUILD)/drc_windows_fault
	@python3 scripts/drc_windows.py - $(BUILD)/drc_windows_fault --plant > $(BUILD)/drc_windows_fault.log 2>&1; \
	  status=$$?; cat $(BUILD)/drc_windows_fault.log; \
	  test $$status -eq 1 || { echo "$@: the planted window did not fail (exit $$status)"; exit 1; }; \
	  for rule in "kit GFil.j" "kit TM2.bR" "own TM2.bR"; do \
	    grep -q "^  $$rule " $(BUILD)/drc_windows_fault.log || { echo "$@: no $$rule marker"; exit 1; }; \
	  done
	@echo "$@: the planted GFil.j and TM2.bR faults were caught"

# Hold buffers under 10% of the cell area; the check must fail on a netlist made mostly of them
check-hold-area: $(FINAL_NETLIST)
	python3 scripts/check_hold_area.py $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
check-hold-area-fault:
	@if python3 scripts/check_hold_area.py tests/cases/hold/too_many_hold_buffers.v \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef; then echo "check-hold-area-fault: passed"; exit 1; fi
	@echo "check-hold-area-fault: the bad netlist was caught"

# Chain flush, unknowns after reset and BIST sessions on the final netlist
sim-scan-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$<
xcheck-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory xcheck NETLIST=$<
bist-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory bist-netlist NETLIST=$<
