# PATHS
ATR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ATR_FLOW := $(ATR_ROOT)/flow
include $(ATR_ROOT)/products/product.mk
ATR_BUILD := $(PRODUCT_BUILD)/flow
PART_NETLIST ?= $(PRODUCT_BUILD)/synth/atr_part/atr_part.v
TOP_NETLIST ?= $(PRODUCT_BUILD)/synth/atr_top/atr_top.v
PICTURE_TOOL ?= openroad
SCRIPTS := $(ATR_FLOW)/scripts

PART_RESULTS := $(ATR_BUILD)/atr_part/results/ihp-sg13g2/atr_part/base
TOP_RESULTS := $(ATR_BUILD)/atr_top/results/ihp-sg13g2/atr_top/base
PART_PLAN := $(ATR_BUILD)/atr_part/plan/plan.json
TOP_PLAN := $(ATR_BUILD)/atr_top/plan/plan.json
PART_ABSTRACT := $(ATR_BUILD)/atr_part/abstract
CONSTRAINTS := $(wildcard $(ATR_ROOT)/constraints/*)

# The router is OPENROAD_EXE, which tools/tools.mk sets. This file also runs on
# its own with make -f.
ifeq ($(origin OPENROAD_EXE),undefined)
-include $(ATR_ROOT)/tools/tools.mk
endif

.PHONY: FORCE router-check
FORCE:

router-check:
	@test -n "$(OPENROAD_EXE)" || { echo "flow: OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }

# STAGES
# Each stage runs the stock flow's step without its date checks, and only when
# the stamp of the stage is new. A stamp holds the hashes of the stage's
# scripts, of its section of config.mk and of the stamp before it, and is
# rewritten only when they change, which also clears the results of that stage
# and of every later one.
# orfs_step LEVEL,RESULTS,TARGETS
orfs_step = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ATR_FLOW)/$(1)/config.mk WORK_HOME=$(ATR_BUILD)/$(1) \
	OPENROAD_EXE=$(OPENROAD_EXE) ATR_ROOT=$(ATR_ROOT) ATR_FLOW=$(ATR_FLOW) ATR_BUILD=$(ATR_BUILD) \
	$(if $(PRODUCT_THREADS),NUM_CORES=$(PRODUCT_THREADS)) $(if $(STRAP_HOLD_MOVED),STRAP_HOLD_MOVED=1) \
	$(if $(and $(TOP_SLEW_MARGIN),$(filter atr_top,$(1))),SLEW_MARGIN=$(TOP_SLEW_MARGIN)) \
	$(if $(and $(TOP_SETUP_MARGIN),$(filter atr_top,$(1))),SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN)) $(3)

router_session = TMPDIR=/tmp RESULTS_DIR=$(2) PLAN_DIR=$(ATR_BUILD)/$(1)/plan LEVEL=$(1) \
	ATR_ROOT=$(ATR_ROOT) ATR_BUILD=$(ATR_BUILD) $(OPENROAD_EXE) -no_init -threads $(or $(PRODUCT_THREADS),8) -exit

# stamp LEVEL,RESULTS,SECTIONS,FILES,PREVIOUS,CLEARED,VARIABLES
stamp = python3 $(SCRIPTS)/stage_stamp.py $@ --config $(ATR_FLOW)/$(1)/config.mk \
	--sections $(3) --files $(4) $(if $(5),--previous $(5)) $(if $(7),--env $(7)) \
	--clear $(foreach prefix,$(6),'$(2)/$(prefix)*')

PLAN_FILES := plan.json pins.tcl macros.tcl floorplan.mk plan.tcl
FLOORPLAN_SCRIPTS := tracks.tcl fastroute.tcl floorplan_setup.tcl post_floorplan.tcl scan_swap.tcl \
	power_vias.tcl
PLACE_SCRIPTS := scan_stitch.tcl padding.tcl
CTS_SCRIPTS := padding.tcl post_cts.tcl clock_trunks.tcl strap_clearance.tcl
ROUTE_SCRIPTS := pre_global_route.tcl post_global_route.tcl strap_clearance.tcl fastroute.tcl padding.tcl trunk_nets.tcl \
	route_trunks.tcl trunk_clearance.tcl

# A product other than the default sets flow variables in its file, which
# placement and the stages after it read.
PRODUCT_STAMP_FILES := $(if $(PRODUCT_PATCHES),$(ATR_ROOT)/products/$(PRODUCT).mk)

# level_stages LEVEL,RESULTS,FLOORPLAN_SECTIONS,EXTRA_FLOORPLAN_FILES,EXTRA_CTS_FILES
define level_stages
$(ATR_BUILD)/$(1)/stamps/floorplan.sha256: $(2)/1_2_yosys.v $(2)/1_2_yosys.sdc FORCE | router-check
	@$$(call stamp,$(1),$(2),$(3),$(2)/1_2_yosys.v $(CONSTRAINTS) \
		$(addprefix $(ATR_BUILD)/$(1)/plan/,$(PLAN_FILES)) $(addprefix $(SCRIPTS)/,$(FLOORPLAN_SCRIPTS)) \
		$(ROUTER_SETTINGS_TCL) $(4),,1_synth 2_ 3_ 4_ 5_ 6_)

$(ATR_BUILD)/$(1)/stamps/place.sha256: $(ATR_BUILD)/$(1)/stamps/floorplan.sha256 FORCE
	@$$(call stamp,$(1),$(2),PLACEMENT,$(addprefix $(SCRIPTS)/,$(PLACE_SCRIPTS)) $(PRODUCT_STAMP_FILES),$$<,3_ 4_ 5_ 6_)

$(ATR_BUILD)/$(1)/stamps/cts.sha256: $(ATR_BUILD)/$(1)/stamps/place.sha256 FORCE
	@$$(call stamp,$(1),$(2),CLOCK_TREE,$(addprefix $(SCRIPTS)/,$(CTS_SCRIPTS)) $(5),$$<,4_ 5_ 6_,CTS_SKEW_ARGS)

$(ATR_BUILD)/$(1)/stamps/route.sha256: $(ATR_BUILD)/$(1)/stamps/cts.sha256 FORCE
	@$$(call stamp,$(1),$(2),ROUTING,$(addprefix $(SCRIPTS)/,$(ROUTE_SCRIPTS)) $(TRUNK_ROUTING_TCL),$$<,5_ 6_)

$(ATR_BUILD)/$(1)/stamps/finish.sha256: $(ATR_BUILD)/$(1)/stamps/route.sha256 FORCE
	@$$(call stamp,$(1),$(2),FINISH,,$$<,6_)

$(2)/2_floorplan.odb: $(ATR_BUILD)/$(1)/stamps/floorplan.sha256
	rm -f $(2)/1_synth.* $(2)/2_*
	$(call orfs_step,$(1),$(2),do-1_synth do-floorplan)

$(2)/3_place.odb: $(ATR_BUILD)/$(1)/stamps/place.sha256 $(2)/2_floorplan.odb
	rm -f $(2)/3_*
	$(call orfs_step,$(1),$(2),do-place)

$(2)/4_cts.odb: $(ATR_BUILD)/$(1)/stamps/cts.sha256 $(2)/3_place.odb
	rm -f $(2)/4_*
	$(call orfs_step,$(1),$(2),do-cts)

$(2)/5_1_grt.odb: $(ATR_BUILD)/$(1)/stamps/route.sha256 $(2)/4_cts.odb
	rm -f $(2)/5_*
	$(call orfs_step,$(1),$(2),do-grt)

$(2)/5_route.odb: $(ATR_BUILD)/$(1)/stamps/route.sha256 $(2)/5_1_grt.odb
	rm -f $(2)/5_2_* $(2)/5_3_* $(2)/5_route.*
	$(call orfs_step,$(1),$(2),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final step writes the netlist and extracts the wires, and the GDS merge
# brings in the cells' and macros' layouts.
$(2)/6_final.odb: $(ATR_BUILD)/$(1)/stamps/finish.sha256 $(2)/5_route.odb
	rm -f $(2)/6_*
	$(call orfs_step,$(1),$(2),do-finish do-gds)

# Sign-off reads a DEF, the final netlist and the merged GDS from one folder.
$(ATR_BUILD)/$(1)/final/$(1).def: $(2)/6_final.odb
	mkdir -p $$(@D)
	FINAL_DEF=$$@ $(call router_session,$(1),$(2)) $(SCRIPTS)/write_final.tcl > $$(@D)/write_final.log
	cp $(2)/6_final.v $$(@D)/$(1).v
	cp $(2)/6_final.gds $$(@D)/$(1).gds
endef

# PARTITION
# The product sets the partition's growth over the scan netlist and the
# arrangement of the hold registers.
PLAN_PRODUCT = --package $(PRODUCT_SRC)/rtl/atr_pkg.sv --growth $(PART_GROWTH) --hold-columns $(HOLD_COLUMNS) \
	--sram-rows $(or $(SRAM_ROWS),4) $(if $(SRAM_CHANNEL),--sram-channel $(SRAM_CHANNEL)) \
	$(if $(SRAM_COLUMN_GAP),--sram-column-gap $(SRAM_COLUMN_GAP)) $(if $(BAND),--band $(BAND)) \
	$(if $(NORTH_MARGIN),--north-margin $(NORTH_MARGIN)) $(if $(SUPPLY_STACK_STEP),--stack-step $(SUPPLY_STACK_STEP))

$(PART_PLAN): $(PART_NETLIST) $(SCRIPTS)/floorplan.py $(PRODUCT_SRC)/rtl/atr_pkg.sv $(ATR_ROOT)/products/$(PRODUCT).mk
	python3 $(SCRIPTS)/floorplan.py part --netlist $(PART_NETLIST) $(PLAN_PRODUCT) --out $(@D)

$(PART_RESULTS)/1_2_yosys.v: $(PART_NETLIST) $(PART_PLAN)
	mkdir -p $(@D)
	cmp -s $< $@ && touch $@ || cp $< $@

$(PART_RESULTS)/1_2_yosys.sdc: $(CONSTRAINTS)
	mkdir -p $(@D)
	echo "source $(ATR_ROOT)/constraints/atr_part_layout.sdc" > $@.next
	cmp -s $@.next $@ && rm $@.next || mv $@.next $@

$(eval $(call level_stages,atr_part,$(PART_RESULTS),HEAD INPUTS FLOORPLAN,$(SCRIPTS)/pdn_part.tcl,))

.PHONY: floorplan-part place-part cts-part grt-part route-part finish-part report-part
.PHONY: abstract-part views-part clean-part
floorplan-part: $(PART_RESULTS)/2_floorplan.odb
place-part: $(PART_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -f $(ATR_FLOW)/flow.mk report-part
cts-part: $(PART_RESULTS)/4_cts.odb
grt-part: $(PART_RESULTS)/5_1_grt.odb
route-part: $(PART_RESULTS)/5_route.odb
finish-part: $(ATR_BUILD)/atr_part/final/atr_part.def

report-part: router-check
	$(call router_session,atr_part,$(PART_RESULTS)) $(SCRIPTS)/report_place.tcl \
		| tee $(ATR_BUILD)/atr_part/place_report.txt

# Each mode and corner's timing view is written in a session of its own, from
# the routed partition with its tree and extracted wires. Every signal pin of
# the abstract must carry its antenna area, and the check must refuse a copy
# that lacks the first gate area.
# The merged view, which the top's sign-off reads in both modes, is joined at
# each corner from two halves, one with scan_mode low and one with it high,
# each written in a session of its own. Arcs on which the halves differ are
# kept under their own value of scan_mode. The join must refuse halves of two
# corners.
PART_VIEWS := func:slow func:typ func:fast shift:slow shift:fast
MERGED_CORNERS := slow typ fast
$(PART_ABSTRACT)/atr_part.lef: $(PART_RESULTS)/6_final.odb $(CONSTRAINTS) $(SCRIPTS)/abstract.tcl \
		$(SCRIPTS)/abstract_lef.py $(SCRIPTS)/check_lef_antennas.py $(SCRIPTS)/merge_views.py
	rm -rf $(PART_ABSTRACT)
	mkdir -p $(PART_ABSTRACT)
	for view in $(PART_VIEWS); do \
		MODE=$${view%:*} CORNER=$${view#*:} ABSTRACT_DIR=$(PART_ABSTRACT) \
			$(call router_session,atr_part,$(PART_RESULTS)) $(SCRIPTS)/abstract.tcl \
			> $(PART_ABSTRACT)/$${view%:*}_$${view#*:}.log 2>&1 \
			|| { tail $(PART_ABSTRACT)/$${view%:*}_$${view#*:}.log; exit 1; }; \
	done

	mkdir -p $(PART_ABSTRACT)/merged
	for corner in $(MERGED_CORNERS); do \
		for value in 0 1; do \
			log=$(PART_ABSTRACT)/merged/$${corner}_scan_mode$$value.log; \
			MODE=merged SCAN_MODE=$$value CORNER=$$corner ABSTRACT_DIR=$(PART_ABSTRACT)/merged \
				$(call router_session,atr_part,$(PART_RESULTS)) $(SCRIPTS)/abstract.tcl > $$log 2>&1 \
				|| { tail $$log; exit 1; }; \
		done; \
		python3 $(SCRIPTS)/merge_views.py --pin scan_mode --library atr_part_merged_$$corner \
			$(PART_ABSTRACT)/merged/atr_part_merged_$${corner}_scan_mode0.lib \
			$(PART_ABSTRACT)/merged/atr_part_merged_$${corner}_scan_mode1.lib \
			--out $(PART_ABSTRACT)/atr_part_merged_$$corner.lib > $(PART_ABSTRACT)/merged/$$corner.txt \
			|| { cat $(PART_ABSTRACT)/merged/$$corner.txt; exit 1; }; \
		cat $(PART_ABSTRACT)/merged/$$corner.txt; \
	done
	! python3 $(SCRIPTS)/merge_views.py --pin scan_mode --library atr_part_mixed \
		$(PART_ABSTRACT)/merged/atr_part_merged_slow_scan_mode0.lib \
		$(PART_ABSTRACT)/merged/atr_part_merged_fast_scan_mode1.lib \
		--out $(PART_ABSTRACT)/merged/mixed.lib > $(PART_ABSTRACT)/merged/mixed.log 2>&1
	grep -q 'the views are of different corners' $(PART_ABSTRACT)/merged/mixed.log

	python3 $(SCRIPTS)/abstract_lef.py $(PART_ABSTRACT)/atr_part_bloated.lef \
		$(PART_ABSTRACT)/metal5_columns.txt $(PART_ABSTRACT)/pin_antennas.txt $@.next
	python3 $(SCRIPTS)/check_lef_antennas.py $@.next
	sed '0,/ANTENNAGATEAREA/{/ANTENNAGATEAREA/d}' $@.next > $(PART_ABSTRACT)/antenna_bad.lef
	! python3 $(SCRIPTS)/check_lef_antennas.py $(PART_ABSTRACT)/antenna_bad.lef > $(PART_ABSTRACT)/antenna_bad.log
	grep -q '^FAIL pin .* without ANTENNAGATEAREA' $(PART_ABSTRACT)/antenna_bad.log
	rm $(PART_ABSTRACT)/antenna_bad.lef
	mv $@.next $@

abstract-part views-part: router-check $(PART_ABSTRACT)/atr_part.lef

clean-part:
	rm -rf $(ATR_BUILD)/atr_part

# TOP
$(TOP_PLAN): $(TOP_NETLIST) $(PART_ABSTRACT)/atr_part.lef $(SCRIPTS)/floorplan.py \
		$(PRODUCT_SRC)/rtl/atr_pkg.sv $(ATR_ROOT)/products/$(PRODUCT).mk
	python3 $(SCRIPTS)/floorplan.py top --netlist $(TOP_NETLIST) $(PLAN_PRODUCT) \
		--part-lef $(PART_ABSTRACT)/atr_part.lef --out $(@D)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_PLAN)
	mkdir -p $(@D)
	cmp -s $< $@ && touch $@ || cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(CONSTRAINTS)
	mkdir -p $(@D)
	echo "source $(ATR_ROOT)/constraints/atr_top_layout.sdc" > $@.next
	cmp -s $@.next $@ && rm $@.next || mv $@.next $@

TOP_VIEWS := $(addprefix $(PART_ABSTRACT)/,atr_part.lef atr_part_func_slow.lib atr_part_func_fast.lib)
$(eval $(call level_stages,atr_top,$(TOP_RESULTS),HEAD INPUTS CORNERS FLOORPLAN, \
	$(SCRIPTS)/pdn_top.tcl $(SCRIPTS)/macro_place.tcl $(TOP_VIEWS),$(SCRIPTS)/sram_taps.tcl))

.PHONY: floorplan-top place-top cts-top grt-top route-top finish-top report-top clean-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -f $(ATR_FLOW)/flow.mk report-top
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
finish-top: $(ATR_BUILD)/atr_top/final/atr_top.def

report-top: router-check
	$(call router_session,atr_top,$(TOP_RESULTS)) $(SCRIPTS)/report_place.tcl \
		| tee $(ATR_BUILD)/atr_top/place_report.txt

clean-top:
	rm -rf $(ATR_BUILD)/atr_top

# FLAT TIMING BEFORE DETAILED ROUTING
# Each level's netlist and estimated wires at global route, for
# make -f checks/checks.mk check-flat LAYOUT_STAGES=5_1_grt.
GRT_LIBS_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: grt-parasitics
grt-parasitics: router-check
	LIBS="$(GRT_LIBS_SLOW)" $(call router_session,atr_part,$(PART_RESULTS)) $(SCRIPTS)/grt_parasitics.tcl \
		> $(ATR_BUILD)/atr_part/grt_parasitics.log 2>&1 || { tail $(ATR_BUILD)/atr_part/grt_parasitics.log; exit 1; }
	LIBS="$(GRT_LIBS_SLOW) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
		$(PART_ABSTRACT)/atr_part_func_slow.lib" $(call router_session,atr_top,$(TOP_RESULTS)) \
		$(SCRIPTS)/grt_parasitics.tcl > $(ATR_BUILD)/atr_top/grt_parasitics.log 2>&1 \
		|| { tail $(ATR_BUILD)/atr_top/grt_parasitics.log; exit 1; }
	ls -l $(PART_RESULTS)/5_1_grt.v $(PART_RESULTS)/5_1_grt.spef $(TOP_RESULTS)/5_1_grt.v $(TOP_RESULTS)/5_1_grt.spef

# STAGE REPORTS
# Timing, overflow and router violations of one level at one stage, for
# example make -f flow/flow.mk stage-report LEVEL=atr_part STAGE=5_route.
.PHONY: stage-report
stage-report: router-check
	STAGE=$(STAGE) $(call router_session,$(LEVEL),$(ATR_BUILD)/$(LEVEL)/results/ihp-sg13g2/$(LEVEL)/base) \
		$(SCRIPTS)/report_stage.tcl | tee $(ATR_BUILD)/$(LEVEL)/$(STAGE)_report.txt

# PLACEMENT REPAIR TRIAL
# Timing repair on the placed database, outside the flow's stages, tells paths
# that sizing closes from those that need a change of logic or floorplan.
.PHONY: place-repair-part place-repair-top
place-repair-part: router-check
	$(call orfs_step,atr_part,$(PART_RESULTS),PRE_REPAIR_TIMING_POST_PLACE_TCL=$(SCRIPTS)/padding.tcl \
		do-3_6_place_repair_timing)
	STAGE=3_6_place_repair_timing $(call router_session,atr_part,$(PART_RESULTS)) \
		$(SCRIPTS)/report_place.tcl | tee $(ATR_BUILD)/atr_part/place_repair_report.txt

place-repair-top: router-check
	$(call orfs_step,atr_top,$(TOP_RESULTS),PRE_REPAIR_TIMING_POST_PLACE_TCL=$(SCRIPTS)/padding.tcl \
		do-3_6_place_repair_timing)
	STAGE=3_6_place_repair_timing $(call router_session,atr_top,$(TOP_RESULTS)) \
		$(SCRIPTS)/report_place.tcl | tee $(ATR_BUILD)/atr_top/place_repair_report.txt

# IR DROP ESTIMATE
# The grid's static drop on the tree stage, before routing, at the power that
# sign-off's workload run measured: 22.3 mW for a partition, and 11.2 mW for
# the top's own cells and SRAMs, to which each partition adds its own. Each
# supply net is fed over its block pins, as at sign-off, and the limit is the
# level's share from signoff/.
PART_WORKLOAD_MW ?= 22.3
TOP_WORKLOAD_MW ?= 11.2
IR_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ir_limit = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(ATR_ROOT)/signoff/$(subst atr_,$(PRODUCT)_,$(1)).limits.toml', 'rb'))['limits']['ir_drop_pct'])")

# ir_estimate LEVEL,RESULTS,POWER_MW,LIBS
ir_estimate = mkdir -p $(ATR_BUILD)/$(1)/ir && IR_DIR=$(ATR_BUILD)/$(1)/ir STAGE=$(IR_STAGE) \
	IR_POWER_MW=$(3) IR_PART_POWER_MW=$(PART_WORKLOAD_MW) IR_LIMIT_PCT=$(call ir_limit,$(1)) \
	IR_SUPPLY_V=1.2 IR_LIBS="$(4)" IR_SDC=$(ATR_ROOT)/constraints/$(1)_func.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(call router_session,$(1),$(2)) \
	$(SCRIPTS)/ir_estimate.tcl | tee $(ATR_BUILD)/$(1)/ir/estimate.txt
IR_STAGE ?= 4_cts

.PHONY: ir-part ir-top
ir-part: router-check
	$(call ir_estimate,atr_part,$(PART_RESULTS),$(PART_WORKLOAD_MW), \
		$(IR_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib)

ir-top: router-check
	$(call ir_estimate,atr_top,$(TOP_RESULTS),$(TOP_WORKLOAD_MW), \
		$(IR_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(IR_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
		$(PART_ABSTRACT)/atr_part_func_typ.lib)

# PICTURES
# picture LEVEL,DEF,IMAGE
picture = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$(2) IMAGE=$(3) UM_PER_PIXEL=3 \
	PART_LEF=$(PART_ABSTRACT)/atr_part.lef $(PICTURE_TOOL) -no_init -threads 8 -exit $(SCRIPTS)/picture.tcl

# The top's floorplan with the gcells that its global route left over
# capacity, from the route's last congestion report.
.PHONY: congestion-map
congestion-map:
	python3 $(SCRIPTS)/congestion_map.py --plan $(TOP_PLAN) --congestion $(TOP_CONGESTION) \
		--out $(ATR_ROOT)/runs/$(PRODUCT)_top_congestion.png

.PHONY: pictures pictures-routed
pictures:
	$(call picture,atr_part,$(PART_RESULTS)/3_place.def,$(ATR_ROOT)/runs/$(PRODUCT)_part_placed.png)
	$(call picture,atr_top,$(TOP_RESULTS)/3_place.def,$(ATR_ROOT)/runs/$(PRODUCT)_top_placed.png)

pictures-routed:
	$(call picture,atr_part,$(ATR_BUILD)/atr_part/final/atr_part.def,$(ATR_ROOT)/runs/$(PRODUCT)_part_routed.png)
	$(call picture,atr_top,$(ATR_BUILD)/atr_top/final/atr_top.def,$(ATR_ROOT)/runs/$(PRODUCT)_top_routed.png)

# CHECKS
.PHONY: check-floorplan check-routed check-floorplan-cases
# floorplan_check LEVEL,DEF checks one level of the product against its
# package and limits.
floorplan_check = python3 $(ATR_FLOW)/check_floorplan.py --level $(1) --def $(2) \
	--config $(ATR_FLOW)/$(1)/config.mk --package $(PRODUCT_SRC)/rtl/atr_pkg.sv \
	--limits $(ATR_ROOT)/signoff/$(subst atr_,$(PRODUCT)_,$(1)).limits.toml \
	$(if $(filter atr_top,$(1)),--part-lef $(PART_ABSTRACT)/atr_part.lef)

check-floorplan:
	$(call floorplan_check,atr_part,$(PART_RESULTS)/3_place.def) --placed
	$(call floorplan_check,atr_top,$(TOP_RESULTS)/3_place.def) --placed

check-routed:
	$(call floorplan_check,atr_part,$(ATR_BUILD)/atr_part/final/atr_part.def)
	$(call floorplan_check,atr_top,$(ATR_BUILD)/atr_top/final/atr_top.def)

# SRAM CHANNEL EXITS
# With a hold column for each SRAM channel, the tracks that the routed top uses
# where each channel leaves the block, and every gcell there that the global
# route left over capacity, which fails. The check must refuse a report with
# one such gcell.
EXIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(PART_ABSTRACT)/atr_part.lef
TOP_CONGESTION := $(ATR_BUILD)/atr_top/reports/ihp-sg13g2/atr_top/base/congestion.rpt
exit_usage = TMPDIR=/tmp openroad -python -no_splash -exit $(SCRIPTS)/exit_usage.py --plan $(TOP_PLAN) \
	--def $(ATR_BUILD)/atr_top/final/atr_top.def $(addprefix --lef ,$(EXIT_LEFS)) --congestion $(1)

.PHONY: exit-usage
exit-usage:
	$(call exit_usage,$(TOP_CONGESTION)) > $(ATR_BUILD)/atr_top/exit_usage.log 2>&1 \
		|| { grep -v '^\[' $(ATR_BUILD)/atr_top/exit_usage.log; exit 1; }
	grep -v '^\[' $(ATR_BUILD)/atr_top/exit_usage.log
	python3 $(ATR_ROOT)/tests/cases/check_exits/overflow_at_exit.py $(TOP_PLAN) > $(ATR_BUILD)/atr_top/exit_bad.rpt
	! $(call exit_usage,$(ATR_BUILD)/atr_top/exit_bad.rpt) > $(ATR_BUILD)/atr_top/exit_bad.log 2>&1
	grep -q '^EXITS FAIL' $(ATR_BUILD)/atr_top/exit_bad.log
	@echo "the exit check refused a gcell over capacity at channel A's exit"

# The check must refuse a partition whose res_valid pin was moved to the east
# edge, and a Metal5 wire on a reserved track.
check-floorplan-cases:
	mkdir -p $(ATR_BUILD)
	! python3 $(ATR_FLOW)/check_floorplan.py --level atr_part --only pins \
		--def $(ATR_ROOT)/tests/cases/floorplan_moved_pin/atr_part.def \
		--config $(ATR_FLOW)/atr_part/config.mk > $(ATR_BUILD)/moved_pin.txt
	grep -q "FAIL pins: pin res_valid is on the east edge" $(ATR_BUILD)/moved_pin.txt
	! python3 $(ATR_FLOW)/check_floorplan.py --level atr_part --only reserved \
		--def $(ATR_ROOT)/tests/cases/floorplan_reserved_track/atr_part.def \
		--config $(ATR_FLOW)/atr_part/config.mk > $(ATR_BUILD)/reserved_track.txt
	grep -q "FAIL reserved Metal5: Metal5 shape .* within spacing of the track at 1.68" \
		$(ATR_BUILD)/reserved_track.txt
	@echo "check_floorplan refused both bad layouts"
