# Hand-off views of the final database

# VIEWS_FROM names the folder of the final database. It is the flow's own by default, and
# another build's folder can be named to make views of it without rebuilding it.
VIEWS := $(BUILD)/views
VIEWS_FROM ?= $(FLOW_BUILD)
VIEWS_THREADS ?= 2
VIEWS_ENV := COCOON_BUILD=$(abspath $(VIEWS_FROM)) FLOW_THREADS=$(VIEWS_THREADS) \
             FLOW_SDC=$(CURDIR)/constraints/flow.sdc VIEWS_DIR=$(abspath $(VIEWS))
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_DEPS := $(VIEWS_FROM)/6_final.odb flow/setup.tcl constraints/common.sdc \
              constraints/func.sdc constraints/capture.sdc constraints/shift.sdc
VIEWS_CORNERS := slow typ fast
VIEW_FILES := $(VIEWS)/cocoon.gds $(VIEWS)/cocoon.lef $(VIEWS)/cocoon.v $(VIEWS)/cocoon.pg.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/cocoon_$(corner).lib) \
              $(VIEWS)/cocoon_slow.spef $(VIEWS)/cocoon_fast.spef \
              $(foreach mode,func capture shift,$(VIEWS)/cocoon_$(mode).sdc)
VIEW_READS := $(VIEWS)/logs/read_netlist.log $(VIEWS)/logs/read_abstract.log \
              $(VIEWS)/logs/read_parasitics_slow.log $(VIEWS)/logs/read_parasitics_fast.log

.PHONY: views views-fault

views: $(VIEW_FILES) $(VIEW_READS)
	@echo "views: every view in $(VIEWS) was written and read back"

# Sealed and filled layout
$(VIEWS)/cocoon.gds: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(VIEWS)/logs
	cp $< $@
	cmp $< $@

# Abstract, netlists with and without supply pins, and each mode's constraints
$(VIEWS)/cocoon.lef $(VIEWS)/cocoon.v $(VIEWS)/cocoon.pg.v $(VIEWS)/cocoon_func.sdc \
$(VIEWS)/cocoon_capture.sdc $(VIEWS)/cocoon_shift.sdc &: $(VIEWS_DEPS) flow/views.tcl
	@mkdir -p $(VIEWS)/logs
	set -o pipefail; $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/views.log

# Liberty model and parasitics, one session a corner
# The typical corner's parasitics only serve its model and stay in the work folder.
define views_corner
$(VIEWS)/cocoon_$(1).lib $(2) &: $(VIEWS_DEPS) flow/views_corner.tcl
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work
	set -o pipefail; $(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_SPEF=$(abspath $(2)) \
	  $(VIEWS_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEWS)/logs/views_$(1).log
endef
$(eval $(call views_corner,slow,$(VIEWS)/cocoon_slow.spef))
$(eval $(call views_corner,typ,$(VIEWS)/work/cocoon_typ.spef))
$(eval $(call views_corner,fast,$(VIEWS)/cocoon_fast.spef))

# Read-back: the netlists by Icarus and Yosys
# Icarus elaborates the netlist against the kit's cell, pad and SRAM models. Yosys reads the
# netlist with supply pins, which no kit model has, and counts its cells against the other.
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_io.v $(SRAM_MODELS)
$(VIEWS)/logs/read_netlist.log: $(VIEWS)/cocoon.v $(VIEWS)/cocoon.pg.v
	@mkdir -p $(VIEWS)/work
	@echo "views: elaborating $(VIEWS)/cocoon.v with Icarus"
	iverilog -g2012 -s cocoon -o $(VIEWS)/work/cocoon.vvp $(VIEWS)/cocoon.v $(KIT_MODELS) \
	  > $(VIEWS)/work/iverilog.log 2>&1 || { tail -20 $(VIEWS)/work/iverilog.log; exit 1; }
	@echo "views: reading both netlists with Yosys"
	yosys -q -l $(VIEWS)/work/yosys.log -p "read_verilog $(VIEWS)/cocoon.pg.v; hierarchy -top cocoon; \
	  select -assert-count 4 w:VDD w:VSS w:IOVDD w:IOVSS; tee -q -o $(VIEWS)/work/cocoon.pg.stat stat; \
	  design -reset; read_verilog $(VIEWS)/cocoon.v; hierarchy -top cocoon; tee -q -o $(VIEWS)/work/cocoon.stat stat"
	@cells=$$(awk '$$2 == "cells" {print $$1}' $(VIEWS)/work/cocoon.stat); \
	  supplied=$$(awk '$$2 == "cells" {print $$1}' $(VIEWS)/work/cocoon.pg.stat); \
	  echo "views: $$cells cells in the netlist, $$supplied with supply pins" | tee $@.tmp; \
	  test -n "$$cells" && test "$$cells" -gt 0 && test "$$cells" = "$$supplied"
	mv $@.tmp $@

# Read-back: the abstract and the three models by OpenROAD
$(VIEWS)/logs/read_abstract.log: $(VIEWS)/cocoon.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/cocoon_$(corner).lib) \
                                 flow/views_read.tcl
	set -o pipefail; $(VIEWS_ENV) VIEWS_READ=abstract VIEWS_LEF=$(abspath $(VIEWS)/cocoon.lef) \
	  $(VIEWS_OPENROAD) flow/views_read.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# Read-back: each corner's parasitics on the netlist by OpenSTA, and at the slow corner the
# written constraints of each mode against the source files
$(VIEWS)/logs/read_parasitics_%.log: $(VIEWS)/cocoon_%.spef $(VIEWS)/cocoon.v flow/views_read.tcl \
                                     $(foreach mode,func capture shift,$(VIEWS)/cocoon_$(mode).sdc)
	set -o pipefail; $(VIEWS_ENV) VIEWS_READ=parasitics VIEWS_CORNER=$* VIEWS_SPEF=$(abspath $<) \
	  $(if $(filter slow,$*),VIEWS_SDC_CHECK=1) $(VIEWS_OPENROAD) flow/views_read.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# The read-back must fail on a truncated abstract and on truncated parasitics
VIEWS_FAULT := $(VIEWS)/fault
views-fault: $(VIEWS)/cocoon.lef $(VIEWS)/cocoon_fast.spef $(VIEWS)/cocoon.v \
             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/cocoon_$(corner).lib)
	@mkdir -p $(VIEWS_FAULT)
	head -n $$(( $$(wc -l < $(VIEWS)/cocoon.lef) / 2 )) $(VIEWS)/cocoon.lef > $(VIEWS_FAULT)/cocoon.lef
	@if $(VIEWS_ENV) VIEWS_READ=abstract VIEWS_LEF=$(abspath $(VIEWS_FAULT)/cocoon.lef) \
	    $(VIEWS_OPENROAD) flow/views_read.tcl > $(VIEWS_FAULT)/read_abstract.log 2>&1; then \
	  tail -5 $(VIEWS_FAULT)/read_abstract.log; echo "views-fault: the truncated LEF was read back"; exit 1; fi
	@grep "views: FAIL" $(VIEWS_FAULT)/read_abstract.log
	head -n $$(( $$(wc -l < $(VIEWS)/cocoon_fast.spef) / 2 )) $(VIEWS)/cocoon_fast.spef > $(VIEWS_FAULT)/cocoon_fast.spef
	@if $(VIEWS_ENV) VIEWS_READ=parasitics VIEWS_CORNER=fast VIEWS_SPEF=$(abspath $(VIEWS_FAULT)/cocoon_fast.spef) \
	    $(VIEWS_OPENROAD) flow/views_read.tcl > $(VIEWS_FAULT)/read_parasitics.log 2>&1; then \
	  tail -5 $(VIEWS_FAULT)/read_parasitics.log; echo "views-fault: the truncated SPEF was read back"; exit 1; fi
	@grep "views: FAIL" $(VIEWS_FAULT)/read_parasitics.log
	@echo "views-fault: the truncated LEF and SPEF were caught"

# Pad table and sign-off figures for the integration notes
# HANDOFF_RUN names the run and commit that wrote the database and the sign-off output, for
# the tables' captions. Renew it with the run of record.
HANDOFF_RUN ?= run signoff_33 at commit 17927d5
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: pinout handoff-tables
pinout: $(VIEWS_FROM)/6_final.odb scripts/pinout.py
	openroad -python -no_splash -exit scripts/pinout.py $< doc/pinout.rst --source "$(HANDOFF_RUN)"
handoff-tables: scripts/handoff_tables.py
	python3 scripts/handoff_tables.py $(SIGNOFF_OUT) doc/handoff_figures.rst --run "$(HANDOFF_RUN)"
