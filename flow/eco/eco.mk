# PATCHED SOURCES
# The released RTL, bench, model and test cases are copied, and the patches of
# eco/ are applied to the copy, those of the RTL first, then the model's and
# the bench's. The released sources stay as they are. The testbench runs from
# the project root, so the copy's testbench is pointed at the copy's cases,
# which hold the patch's own case.
ECO_BUILD ?= $(CURDIR)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= $(wildcard eco/*_rtl.patch) $(wildcard eco/*_model.patch) $(wildcard eco/*_tb.patch)
ECO_COPIED := rtl tb model tests/cases design.json

.PHONY: eco eco-sources eco-synth
eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ECO_PATCHES) FORCE
	test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC).next
	mkdir -p $(ECO_SRC).next
	cp -r --parents $(ECO_COPIED) $(ECO_SRC).next/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --forward -s -d $(ECO_SRC).next < $$patch \
			|| { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	find $(ECO_SRC).next -name '*.orig' -delete
	test "$$(grep -c '"tests/cases/"' $(ECO_SRC).next/tb/atr_tb.sv)" = 1 \
		|| { echo "eco: the testbench no longer names its case folder once"; exit 1; }
	sed -i 's|"tests/cases/"|"$(patsubst $(CURDIR)/%,%,$(ECO_SRC))/tests/cases/"|' $(ECO_SRC).next/tb/atr_tb.sv
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).next $(ECO_SRC)
	python3 $(CURDIR)/flow/eco/patched_design.py $(ECO_SRC)/design.json --root $(CURDIR) \
		--copied $(ECO_COPIED) > $@.next
	cmp -s $@.next $@ && rm $@.next || mv $@.next $@

# PATCHED SYNTHESIS
# The patched top is synthesized with the script and settings of the released
# one, and the partitions stay black boxes.
ECO_SYNTH := $(ECO_BUILD)/synth/atr_top
ECO_TOP_SOURCES := $(ECO_SRC)/rtl/atr_pkg.sv $(ECO_SRC)/rtl/atr_top.sv

$(ECO_SYNTH)/inputs.sha256: $(ECO_BUILD)/design.json $(TOP_SDC) constraints/atr_environment.tcl \
		tools/synth.tcl tools/tools.mk FORCE
	@$(call stamp_update,$(TOP_SETTINGS) $(shell cat $(ECO_SRC)/rtl/*.sv 2>/dev/null | sha256sum))

$(ECO_SYNTH)/atr_top.v: $(ECO_SYNTH)/inputs.sha256
	$(call synth_run,atr_top,$(ECO_SYNTH),$(CURDIR)/$(TOP_SDC),$(ECO_TOP_SOURCES),atr_part,$(TOP_LIBS),$(TOP_LEFS),$(ECO_SRC)/rtl)

eco-synth: $(ECO_SYNTH)/atr_top.v

# CONES
# The patched netlist is compared with the netlist of the released layout,
# and the changed cones are written as edits of the layout.
ECO_LEFS := $(STD_LEF) $(SRAM_LEF) $(PART_ABSTRACT)/atr_part.lef
ECO_EDITS := $(ECO_BUILD)/edits.tcl

$(ECO_EDITS): $(ECO_SYNTH)/atr_top.v $(TOP_RESULTS)/6_final.v $(CURDIR)/flow/eco/cones.py
	python3 $(CURDIR)/flow/eco/cones.py --layout $(TOP_RESULTS)/6_final.v --patched $< \
		$(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(STD_LIB_SLOW) --ignore-port 'scan_out*' \
		--out $@.next > $(ECO_BUILD)/cones.log 2>&1 || { tail $(ECO_BUILD)/cones.log; exit 1; }
	head -2 $(ECO_BUILD)/cones.log
	mv $@.next $@

# ECO STEPS
# Each step is a session of the router under the stock flow, with the released
# top's settings, and reads the database of the step before. A change of one
# step's script reruns that step and those after it. The ECO's results lie in
# build/flow/atr_top_eco as the flow variant eco.
ECO_WORK := $(ATR_BUILD)/atr_top_eco
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/atr_top/eco
ECO_LOGS := $(ECO_WORK)/logs/ihp-sg13g2/atr_top/eco
ECO_SCRIPTS := $(CURDIR)/flow/eco
ECO_THREADS ?= 6

# The kit's Liberty limits every net to 8 loads, the clock tree's included.
ECO_MAX_FANOUT := 8

ECO_VARIANT ?= eco
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ATR_FLOW)/atr_top/config.mk \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	ATR_ROOT=$(ATR_ROOT) ATR_FLOW=$(ATR_FLOW) ATR_BUILD=$(ATR_BUILD) ECO_EDITS=$(ECO_EDITS) \
	ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_SCRIPTS=$(ECO_SCRIPTS)

# eco_step SCRIPT,INPUT,OUTPUT
eco_step = mkdir -p $(ECO_RESULTS) && $(eco_flow) ECO_START=$(2) ECO_OUT=$(3).next run \
	RUN_SCRIPT=$(ECO_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) > /dev/null \
	|| { tail -20 $(ECO_LOGS)/$(basename $(notdir $(3))).log; exit 1; }; \
	grep '^ECO' $(ECO_LOGS)/$(basename $(notdir $(3))).log; mv $(3).next $(3)

ECO_COMMON := $(ECO_SCRIPTS)/common.tcl

$(ECO_RESULTS)/eco_1_netlist.odb: $(TOP_RESULTS)/6_final.odb $(ECO_EDITS) $(ECO_SCRIPTS)/netlist.tcl $(ECO_COMMON)
	$(call eco_step,netlist,$<,$@)

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_netlist.odb $(ECO_EDITS) $(ECO_SCRIPTS)/place.tcl $(ECO_COMMON) \
		$(SCRIPTS)/padding.tcl
	$(call eco_step,place,$<,$@)

$(ECO_RESULTS)/eco_3_scan.odb: $(ECO_RESULTS)/eco_2_place.odb $(ECO_SCRIPTS)/scan.tcl $(ECO_COMMON)
	$(call eco_step,scan,$<,$@)

$(ECO_RESULTS)/eco_4_repair.odb: $(ECO_RESULTS)/eco_3_scan.odb $(ECO_SCRIPTS)/repair.tcl $(ECO_COMMON) \
		$(SCRIPTS)/padding.tcl $(SCRIPTS)/strap_clearance.tcl $(CONSTRAINTS)
	$(call eco_step,repair,$<,$@)

$(ECO_RESULTS)/eco_5_route.odb: $(ECO_RESULTS)/eco_4_repair.odb $(ECO_SCRIPTS)/route.tcl $(ECO_COMMON) \
		$(ECO_SCRIPTS)/route_check.tcl \
		$(addprefix $(SCRIPTS)/,clock_trunks.tcl trunk_nets.tcl fastroute.tcl) $(TRUNK_ROUTING_TCL)
	$(call eco_step,route,$<,$@)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_5_route.odb $(ECO_SCRIPTS)/fill.tcl $(ECO_COMMON)
	$(call eco_step,fill,$<,$@)

# FINAL OUTPUTS
# The stock flow's final report and GDS merge run on the ECO's filled
# database as the flow variant eco, and the sign-off DEF keeps the keep-out and
# reserved-track blockages as the released top's does.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.*
	$(eco_flow) do-6_report do-gds > $(ECO_LOGS)/6_final.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_WORK)/final/atr_top.def: $(ECO_RESULTS)/6_final.odb $(SCRIPTS)/write_final.tcl
	mkdir -p $(@D)
	FINAL_DEF=$@ $(call router_session,atr_top,$(ECO_RESULTS)) $(SCRIPTS)/write_final.tcl > $(@D)/write_final.log
	cp $(ECO_RESULTS)/6_final.v $(@D)/atr_top.v
	cp $(ECO_RESULTS)/6_final.gds $(@D)/atr_top.gds
	cp $(ECO_RESULTS)/6_final.spef $(@D)/atr_top.spef
	cp $(ECO_RESULTS)/6_final.sdc $(@D)/atr_top.sdc

eco: $(ECO_WORK)/final/atr_top.def

# PICTURES
# The ECO'd top routed, and the cells that the ECO added (those of its DEF that
# the released top's DEF lacks) with their nets alone, over the macros.
.PHONY: pictures-eco
pictures-eco: $(ECO_WORK)/final/atr_top.def
	python3 $(SCRIPTS)/new_cells.py $(ATR_BUILD)/atr_top/final/atr_top.def $< > $(ECO_WORK)/new_cells.txt
	$(call picture,atr_top,$<,$(ATR_ROOT)/runs/atr_top_eco_routed.png)
	ONLY_CELLS=$(ECO_WORK)/new_cells.txt $(call picture,atr_top,$<,$(ATR_ROOT)/runs/atr_top_eco_cells.png)

# EQUIVALENCE
# The netlist of the ECO'd layout is proved against the patched RTL in the two
# links of the released top's proof: the patched synthesis against the patched
# RTL, then the ECO'd netlist against the patched synthesis, with scan held off.
ECO_EQUIV_NETLIST ?= $(ECO_WORK)/final/atr_top.v

.PHONY: equiv-top-eco
equiv-top-eco: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH)/atr_top.v
	$(call equiv_run,atr_top,$(ECO_SYNTH),$(ECO_SYNTH)/atr_top.v,$(TOP_LIBS))
	$(call equiv_gate_run,atr_top,$(ECO_SYNTH)/equiv-layout,$(ECO_SYNTH)/atr_top.v,$<,$(TOP_LIBS),$(ECO_SYNTH)/ref.v.boxes)

# CONTINUOUS INTEGRATION
# The patches must apply, and the ECO's route must be clean and keep the
# manufacturability rules, the keep-out, the reserved tracks and the chain
# limit. Each of the ECO's own checks must refuse its bad
# input: a patch that no longer applies, and a route with one net left open.
ECO_CASES := $(CURDIR)/tests/cases/check_eco

.PHONY: check-eco check-eco-negative
check-eco:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -f checks/checks.mk check-rules TOP_LAYOUT_DEF=$(ECO_WORK)/final/atr_top.def
	python3 $(ATR_FLOW)/check_floorplan.py --level atr_top --def $(ECO_WORK)/final/atr_top.def \
		--config $(ATR_FLOW)/atr_top/config.mk --part-lef $(PART_ABSTRACT)/atr_part.lef
	$(MAKE) --no-print-directory check-eco-negative

check-eco-negative: ECO_VARIANT := eco_negative
check-eco-negative:
	mkdir -p $(ECO_LOGS)
	! $(MAKE) --no-print-directory eco-sources ECO_BUILD=$(CURDIR)/build/eco_negative \
		ECO_PATCHES=$(ECO_CASES)/stale_rtl.patch > $(ECO_LOGS)/negative_patch.log 2>&1
	grep -q 'eco: .*stale_rtl.patch does not apply' $(ECO_LOGS)/negative_patch.log
	! $(eco_flow) ECO_START=$(ECO_RESULTS)/eco_5_route.odb run \
		RUN_SCRIPT=$(ECO_CASES)/open_net.tcl RUN_LOG_NAME_STEM=open_net > /dev/null 2>&1
	grep -q '^ECO: route check, 0 router violations, 1 unrouted nets' \
		$(ECO_WORK)/logs/ihp-sg13g2/atr_top/eco_negative/open_net.log
	@echo "the ECO refused a stale patch and an open net"
