SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth synth-part synth-top synth-timing-part synth-timing-top FORCE
.PHONY: equiv equiv-part equiv-top equiv-part-layout equiv-top-layout

all: synth

# KIT
PDK_ROOT ?= /opt/pdk
SIGNOFF_HOME ?= /opt/signoff
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STD_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STD_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

include tools/tools.mk
include products/product.mk

SYNTH_DIR := $(PRODUCT_BUILD)/synth

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds the hashes of the inputs and of the settings, and is rewritten
# only when they differ.
# stamp_update SETTINGS
define stamp_update
	mkdir -p $(@D)
	{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)' | sha256sum; } > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The files that synthesis read last time, or the whole RTL folder before the
# first run, so that an edit at one level leaves the other level's netlist alone.
# A product's copy of the sources is also an input, made first.
read_sources = $(or $(shell sed -n 's|^file ||p' $(1) 2>/dev/null),\
	$(patsubst $(CURDIR)/%,%,$(wildcard $(PRODUCT_SRC)/rtl/*.sv)))
PRODUCT_INPUTS := $(if $(PRODUCT_PATCHES),$(PRODUCT_BUILD)/design.json)

# PRODUCT SOURCES
# Each product builds from a copy of the frozen RTL, bench, model and cases,
# with its patches applied and its package values set.
# Its cases are generated again by the copy's model, and its design
# descriptions name the copy's files.
PRODUCT_COPIED := rtl tb model tests/cases design.json designs
PRODUCT_VALUES := CHANNELS_PER_PART=$(CHANNELS_PER_PART) SCAN_CHAINS_PART=$(SCAN_CHAINS_PART) \
	SCAN_CHAINS_TOP=$(SCAN_CHAINS_TOP)

.PHONY: product-sources product-package-check
product-sources: $(PRODUCT_INPUTS) product-package-check

# The copy is made again only when the content of its inputs changes.
$(PRODUCT_BUILD)/sources.sha256: products/$(PRODUCT).mk products/set_package.py $(PRODUCT_PATCHES) \
		$(shell find $(PRODUCT_COPIED) -type f) FORCE
	@$(call stamp_update,$(PRODUCT_VALUES))

$(PRODUCT_BUILD)/design.json: $(PRODUCT_BUILD)/sources.sha256
	rm -rf $(PRODUCT_SRC).next
	mkdir -p $(PRODUCT_SRC).next
	cp -r --parents $(PRODUCT_COPIED) $(PRODUCT_SRC).next/
	for patch in $(PRODUCT_PATCHES); do \
		patch -p1 --batch --forward -s -d $(PRODUCT_SRC).next < $$patch \
			|| { echo "product: $$patch does not apply"; exit 1; }; \
	done
	find $(PRODUCT_SRC).next -name '*.orig' -delete
	python3 products/set_package.py $(PRODUCT_SRC).next/rtl/atr_pkg.sv $(PRODUCT_VALUES)
	test "$$(grep -c '"tests/cases/"' $(PRODUCT_SRC).next/tb/atr_tb.sv)" = 1 \
		|| { echo "product: the testbench no longer names its case folder once"; exit 1; }
	sed -i 's|"tests/cases/"|"$(patsubst $(CURDIR)/%,%,$(PRODUCT_SRC))/tests/cases/"|' $(PRODUCT_SRC).next/tb/atr_tb.sv
	cd $(PRODUCT_SRC).next && python3 model/gen_cases.py > gen_cases.log 2>&1 \
		|| { tail gen_cases.log; exit 1; }
	rm -rf $(PRODUCT_SRC).old
	test ! -d $(PRODUCT_SRC) || mv $(PRODUCT_SRC) $(PRODUCT_SRC).old
	mv $(PRODUCT_SRC).next $(PRODUCT_SRC)
	rm -rf $(PRODUCT_SRC).old
	cp $(PRODUCT_SRC)/designs/atr_part.json $(PRODUCT_SRC)/atr_part.json
	python3 $(CURDIR)/flow/eco/patched_design.py $(PRODUCT_SRC)/atr_part.json --root $(CURDIR) \
		--copied $(PRODUCT_COPIED) > $(PRODUCT_BUILD)/atr_part.json.next
	cmp -s $(PRODUCT_BUILD)/atr_part.json.next $(PRODUCT_BUILD)/atr_part.json \
		&& rm $(PRODUCT_BUILD)/atr_part.json.next || mv $(PRODUCT_BUILD)/atr_part.json.next $(PRODUCT_BUILD)/atr_part.json
	python3 $(CURDIR)/flow/eco/patched_design.py $(PRODUCT_SRC)/design.json --root $(CURDIR) \
		--copied $(PRODUCT_COPIED) > $@.next
	cmp -s $@.next $@ && { rm $@.next; touch $@; } || mv $@.next $@

# The default product's package must hold its product file's values.
product-package-check:
	for item in $(PRODUCT_VALUES); do \
		grep -Eq "localparam int $${item%=*} = $${item#*=};" $(PRODUCT_SRC)/rtl/atr_pkg.sv \
			|| { echo "product: $(PRODUCT_SRC)/rtl/atr_pkg.sv does not hold $$item"; exit 1; }; \
	done

# PARTITION SYNTHESIS
PART_DIR := $(SYNTH_DIR)/atr_part
PART_SDC := constraints/atr_part_func.sdc
PART_SETTINGS := $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(STD_LIB_SLOW)

$(PART_DIR)/inputs.sha256: $(call read_sources,$(PART_DIR)/ref.findings) \
    $(PART_SDC) constraints/atr_part_ports.tcl constraints/atr_environment.tcl \
    tools/synth.tcl tools/tools.mk $(PRODUCT_INPUTS) FORCE
	@$(call stamp_update,$(PART_SETTINGS))

PART_SOURCES := $(PRODUCT_SRC)/rtl/atr_pkg.sv $(PRODUCT_SRC)/rtl/atr_part.sv

$(PART_DIR)/atr_part.v: $(PART_DIR)/inputs.sha256
	$(call synth_run,atr_part,$(PART_DIR),$(CURDIR)/$(PART_SDC),$(PART_SOURCES),,$(STD_LIB_SLOW),$(STD_LEF),$(PRODUCT_SRC)/rtl)

synth-part: $(PART_DIR)/atr_part.v

# TOP SYNTHESIS
# The partitions stay black boxes, and the table SRAMs are macros of their own
# Liberty, which is read after the standard cells.
TOP_DIR := $(SYNTH_DIR)/atr_top
TOP_SDC := constraints/atr_top_func.sdc
TOP_SETTINGS := $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(STD_LIB_SLOW) $(SRAM_LIB_SLOW)

$(TOP_DIR)/inputs.sha256: $(call read_sources,$(TOP_DIR)/ref.findings) \
    $(TOP_SDC) constraints/atr_environment.tcl tools/synth.tcl tools/tools.mk $(PRODUCT_INPUTS) FORCE
	@$(call stamp_update,$(TOP_SETTINGS))

TOP_SOURCES := $(PRODUCT_SRC)/rtl/atr_pkg.sv $(PRODUCT_SRC)/rtl/atr_top.sv
TOP_LIBS := $(STD_LIB_SLOW) $(SRAM_LIB_SLOW)
TOP_LEFS := $(STD_LEF) $(SRAM_LEF)

$(TOP_DIR)/atr_top.v: $(TOP_DIR)/inputs.sha256
	$(call synth_run,atr_top,$(TOP_DIR),$(CURDIR)/$(TOP_SDC),$(TOP_SOURCES),atr_part,$(TOP_LIBS),$(TOP_LEFS),$(PRODUCT_SRC)/rtl)

synth-top: $(TOP_DIR)/atr_top.v

synth: synth-part synth-top

# TIMING OF THE NETLISTS
# Slow corner, ideal clocks, no wires. The reports go beside the netlist.
STA := sta
synth_timing = cd $(2) && env TMPDIR=/tmp TOP=$(1) NETLIST=$(1).v SDC=$(CURDIR)/$(3) LIBS="$(4)" REPORT_DIR=timing \
    $(STA) -no_init -exit $(CURDIR)/scripts/synth_timing.tcl > timing.log 2>&1 && cat timing/summary.txt

synth-timing-part: $(PART_DIR)/atr_part.v
	$(call synth_timing,atr_part,$(PART_DIR),$(PART_SDC),$(STD_LIB_SLOW))

# The partitions are timed by their slow view once the layout has written one
# from the present partition netlist. An older view may have other port widths.
PART_VIEW := $(PRODUCT_BUILD)/flow/atr_part/abstract/atr_part_func_slow.lib
PART_VIEW_SLOW ?= $(shell test $(PART_VIEW) -nt $(PART_DIR)/atr_part.v && echo $(PART_VIEW))

synth-timing-top: $(TOP_DIR)/atr_top.v
	$(call synth_timing,atr_top,$(TOP_DIR),$(TOP_SDC),$(TOP_LIBS) $(PART_VIEW_SLOW))

# EQUIVALENCE
# Each run proves a netlist against the RTL, by default that of the last
# synthesis.
EQUIV_PART_NETLIST ?= $(PART_DIR)/atr_part.v
EQUIV_TOP_NETLIST ?= $(TOP_DIR)/atr_top.v

equiv-part: $(EQUIV_PART_NETLIST)
	$(call equiv_run,atr_part,$(PART_DIR),$(abspath $<),$(STD_LIB_SLOW))

equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equiv_run,atr_top,$(TOP_DIR),$(abspath $<),$(TOP_LIBS))

equiv: equiv-part equiv-top

# A netlist of the layout, with its scan chains, is proved against the same
# RTL. The default is the flow's final netlist of each level.
LAYOUT_PART_NETLIST ?= $(PRODUCT_BUILD)/flow/atr_part/results/ihp-sg13g2/atr_part/base/6_final.v
LAYOUT_TOP_NETLIST ?= $(PRODUCT_BUILD)/flow/atr_top/results/ihp-sg13g2/atr_top/base/6_final.v

equiv-part-layout: $(LAYOUT_PART_NETLIST) $(PART_DIR)/atr_part.v
	$(call equiv_scan_run,atr_part,$(PART_DIR),$<,$(STD_LIB_SLOW),$(PART_SOURCES),,$(PRODUCT_SRC)/rtl)

# At the top, the layout's timing repair rebuilds some multiplier logic, and a
# single proof from the RTL to the routed netlist ended undecided. The proof
# is made in two links that join: the synthesized netlist against the RTL,
# then the routed netlist against that synthesized netlist, which the layout
# read.
equiv-top-layout: $(LAYOUT_TOP_NETLIST) $(TOP_DIR)/atr_top.v
	$(call equiv_run,atr_top,$(TOP_DIR),$(TOP_DIR)/atr_top.v,$(TOP_LIBS))
	$(call equiv_gate_run,atr_top,$(TOP_DIR)/equiv-layout,$(TOP_DIR)/atr_top.v,$<,$(TOP_LIBS),$(TOP_DIR)/ref.v.boxes)

-include flow/flow.mk
-include checks/checks.mk

# CONTINUOUS INTEGRATION
# For each product: the testbench with coverage and mutants, the flow at full
# size through detailed routing at both levels, sign-off's early checks on
# each placed layout and its layout and timing checks on each routed one,
# equivalence of the routed netlists, and the floorplan and scan targets on
# the placed and routed layouts.
# Items listed in signoff/pending leave a level open without failing it.
SIGNOFF := signoff
SIGNOFF_OUT := build/signoff
LAYOUT_GROUPS := placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,structure,crossings
PRODUCTS := atr atr12
CI_OUT := $(SIGNOFF_OUT)/ci_$(PRODUCT)

.PHONY: check check-product check-function check-flow check-early check-layout check-placed signoff flows

check: flows
	for product in $(PRODUCTS); do $(MAKE) --no-print-directory PRODUCT=$$product check-product || exit 1; done

check-product: check-function check-flow check-early check-layout check-placed check-routed
	$(MAKE) equiv-part-layout LAYOUT_PART_NETLIST=$(PRODUCT_BUILD)/flow/atr_part/final/atr_part.v
	$(MAKE) equiv-top-layout LAYOUT_TOP_NETLIST=$(PRODUCT_BUILD)/flow/atr_top/final/atr_top.v
	$(if $(filter per_channel,$(HOLD_COLUMNS)),$(MAKE) -f flow/flow.mk exit-usage)

check-function: $(PRODUCT_INPUTS)
	$(SIGNOFF) run $(SIGNOFF_TOP) --only lock,design,bench,coverage,mutants --out $(CI_OUT)_top_function
	$(SIGNOFF) run $(SIGNOFF_PART) --only lock,design,bench --out $(CI_OUT)_part_function

# place-* also reports the placed timing and writes the placed DEF that the
# early checks read.
check-flow:
	$(MAKE) place-part
	$(MAKE) finish-part abstract-part
	$(MAKE) place-top
	$(MAKE) finish-top

check-early: check-flow
	$(SIGNOFF) run $(SIGNOFF_PART) --early $(PART_RESULTS)/3_place.def --out $(CI_OUT)_part_early
	$(SIGNOFF) run $(SIGNOFF_TOP) --early $(TOP_RESULTS)/3_place.def --out $(CI_OUT)_top_early

check-layout: check-flow
	$(SIGNOFF) run $(SIGNOFF_PART) --only $(LAYOUT_GROUPS) --out $(CI_OUT)_part_layout
	$(SIGNOFF) run $(SIGNOFF_TOP) --only $(LAYOUT_GROUPS) --out $(CI_OUT)_top_layout

check-placed: check-flow
	$(MAKE) -f flow/flow.mk check-floorplan

# BOTH PRODUCTS' FLOWS
# The two products' partitions are built side by side, the default product's
# flow on 8 threads and ATR-12's on 7, then their tops the same way. Each
# product's log is in build/logs.
FLOW_LOGS := build/logs
side_by_side = mkdir -p $(FLOW_LOGS); \
	$(MAKE) --no-print-directory $(1) > $(FLOW_LOGS)/atr_$(2).log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory PRODUCT=atr12 $(1) > $(FLOW_LOGS)/atr12_$(2).log 2>&1 & second=$$!; \
	failed=""; wait $$first || failed="$$failed atr"; wait $$second || failed="$$failed atr12"; \
	for product in $$failed; do tail -30 $(FLOW_LOGS)/$${product}_$(2).log; done; \
	test -z "$$failed" || { echo "flows: $(2) failed for$$failed"; exit 1; }; \
	echo "flows: $(2) of both products built"

flows:
	$(MAKE) --no-print-directory product-sources
	$(MAKE) --no-print-directory PRODUCT=atr12 product-sources
	$(call side_by_side,place-part finish-part abstract-part,part)
	$(call side_by_side,place-top finish-top,top)

# SIGN-OFF
# Every level of both products rebuilt from this checkout, the whole sign-off
# run at each level (each partition first, since its top's run needs its
# verdict), and the project's own checks on both products. The sign-off runs
# go one at a time.
# The checks read only the built layouts, so they run beside them, with their
# output in build/logs/signoff_checks.log.
.PHONY: signoff-runs signoff-checks
signoff: flows
	$(MAKE) --no-print-directory signoff-checks > $(FLOW_LOGS)/signoff_checks.log 2>&1 & checks=$$!; \
		$(MAKE) --no-print-directory signoff-runs || failed="sign-off runs"; \
		wait $$checks || { tail -40 $(FLOW_LOGS)/signoff_checks.log; failed="$$failed checks"; }; \
		test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }; \
		grep '^CHECKS ' $(FLOW_LOGS)/signoff_checks.log

signoff-runs:
	$(SIGNOFF) run signoff/atr_part.toml
	$(SIGNOFF) run signoff/atr_top.toml
	$(SIGNOFF) run signoff/atr12_part.toml
	$(SIGNOFF) run signoff/atr12_top.toml

signoff-checks:
	$(MAKE) checks
	$(MAKE) -f checks/checks.mk checks PRODUCT=atr12

# HAND-OFF VIEWS
# Per level: routed GDS, LEF abstract, the final netlist with its scan chains,
# Liberty and constraints per mode and corner, the flow's SPEF, the report of
# the rule check and a manifest, and at each level a merged Liberty view per
# corner that serves both modes. Each mode's constraints are written
# against the ports and clocks alone, once for each corner, because a budget
# counts from that corner's mean clock arrival. The check must refuse
# constraints that name a pin inside the block. The top's abstract leaves the
# reserved Metal5 tracks and the keep-out open for the SoC. The rule check's
# report is handed off whatever its verdict, and the manifest records that
# verdict.
VIEWS := $(patsubst $(CURDIR)/%,%,$(PRODUCT_BUILD))/views
VIEW_LEVELS := atr_part atr_top
VIEW_SETS := func:slow func:typ func:fast shift:slow shift:fast
MERGED_VIEWS := merged:slow merged:typ merged:fast
HANDOFF_SDC_CASE := tests/cases/check_handoff_sdc/atr_part_func_slow.sdc
VIEWS_COMMIT = $(shell git rev-parse HEAD; git --no-optional-locks status --porcelain | grep -q . && echo dirty)
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

.PHONY: views product-views model-accuracy top-merged-model
VIEW_RESULTS_atr_part = $(PART_RESULTS)
VIEW_FINAL_atr_part = $(ATR_BUILD)/atr_part/final
VIEW_RESULTS_atr_top = $(TOP_RESULTS)
VIEW_FINAL_atr_top = $(ATR_BUILD)/atr_top/final
VIEW_TOP_SPEF = $(TOP_RESULTS)/6_final.spef

# Each product's views go to its own folder, build/views and build/atr12/views.
views:
	for product in $(PRODUCTS); do $(MAKE) --no-print-directory PRODUCT=$$product product-views || exit 1; done

product-views:
	$(MAKE) finish-part abstract-part
	$(MAKE) finish-top
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(addprefix $(VIEWS)/,$(VIEW_LEVELS))

	for view in $(VIEW_SETS); do \
		for level in $(VIEW_LEVELS); do \
			log=$(VIEWS)/logs/$${level}_$${view%:*}_$${view#*:}.log; \
			LEVEL=$$level MODE=$${view%:*} CORNER=$${view#*:} VIEWS_DIR=$(CURDIR)/$(VIEWS)/$$level \
			PART_VIEWS_DIR=$(PART_ABSTRACT) \
				$(call router_session,$$level,$$(test $$level = atr_top && echo $(VIEW_RESULTS_atr_top) || echo $(VIEW_RESULTS_atr_part))) \
				$(SCRIPTS)/views.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
		done; \
	done
	python3 $(SCRIPTS)/check_handoff_sdc.py $(VIEWS)/*/*.sdc > $(VIEWS)/logs/handoff_sdc.log \
		|| { cat $(VIEWS)/logs/handoff_sdc.log; exit 1; }
	tail -1 $(VIEWS)/logs/handoff_sdc.log
	! python3 $(SCRIPTS)/check_handoff_sdc.py $(HANDOFF_SDC_CASE) > $(VIEWS)/logs/handoff_sdc_bad.log
	grep -q '^FAIL atr_part_func_slow.sdc line .*: -reference_pin names a pin inside the block' \
		$(VIEWS)/logs/handoff_sdc_bad.log

	python3 $(SCRIPTS)/top_abstract_lef.py $(VIEWS)/atr_top/atr_top.lef --plan $(TOP_PLAN)
	cp $(PART_ABSTRACT)/atr_part.lef $(PART_ABSTRACT)/atr_part_*.lib $(VIEWS)/atr_part/
	cp $(VIEW_FINAL_atr_part)/atr_part.gds $(VIEW_FINAL_atr_part)/atr_part.v $(VIEWS)/atr_part/
	cp $(VIEW_RESULTS_atr_part)/6_final.spef $(VIEWS)/atr_part/atr_part.spef
	cp $(VIEW_FINAL_atr_top)/atr_top.gds $(VIEW_FINAL_atr_top)/atr_top.v $(VIEWS)/atr_top/
	cp $(VIEW_TOP_SPEF) $(VIEWS)/atr_top/atr_top.spef

	$(call rules_run,$(PART_LAYOUT_DEF),) > $(VIEWS)/atr_part/atr_part_rules.txt || true
	$(call rules_run,$(VIEW_FINAL_atr_top)/atr_top.def,$(TOP_EXTRA_LEFS)) > $(VIEWS)/atr_top/atr_top_rules.txt || true

	$(MAKE) top-merged-model
	$(MAKE) model-accuracy VIEWS_COMMIT="$(VIEWS_COMMIT)" TOP_LAYOUT_NETLIST=$(VIEW_FINAL_atr_top)/atr_top.v \
		TOP_LAYOUT_SPEF=$(VIEW_TOP_SPEF)

	for level in $(VIEW_LEVELS); do \
		python3 $(SCRIPTS)/views_manifest.py $(VIEWS)/$$level --level $$level --commit "$(VIEWS_COMMIT)" \
			--extraction $(EXTRACTION_RULES) --views $(VIEW_SETS) --models $(MERGED_VIEWS) \
			> $(VIEWS)/logs/manifest_$$level.log || { cat $(VIEWS)/logs/manifest_$$level.log; exit 1; }; \
	done
	cat $(VIEWS)/atr_part/MANIFEST.txt $(VIEWS)/atr_top/MANIFEST.txt

# MERGED TOP MODEL
# As for the partition, each corner's model of the top that serves both modes
# is joined from two halves, one with scan_mode low and one with it high, each
# written in a session of its own. Under each mode's hand-off constraints, the
# merged model must give every port the slack that the mode's own model gives,
# and the comparison must refuse the functional model in shift mode, which
# lacks the reset bypass.
TOP_MERGED := $(VIEWS)/logs/merged
top-merged-model:
	rm -rf $(TOP_MERGED)
	mkdir -p $(TOP_MERGED)
	for corner in $(MERGED_CORNERS); do \
		for value in 0 1; do \
			log=$(TOP_MERGED)/atr_top_$${corner}_scan_mode$$value.log; \
			LEVEL=atr_top MODE=merged SCAN_MODE=$$value CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(TOP_MERGED) \
			PART_VIEWS_DIR=$(PART_ABSTRACT) \
				$(call router_session,atr_top,$(VIEW_RESULTS_atr_top)) $(SCRIPTS)/views.tcl > $$log 2>&1 \
				|| { tail $$log; exit 1; }; \
		done; \
		python3 $(SCRIPTS)/merge_views.py --pin scan_mode --library atr_top_merged_$$corner \
			$(TOP_MERGED)/atr_top_merged_$${corner}_scan_mode0.lib \
			$(TOP_MERGED)/atr_top_merged_$${corner}_scan_mode1.lib \
			--out $(VIEWS)/atr_top/atr_top_merged_$$corner.lib > $(TOP_MERGED)/$$corner.txt \
			|| { cat $(TOP_MERGED)/$$corner.txt; exit 1; }; \
		cat $(TOP_MERGED)/$$corner.txt; \
	done

	python3 $(SCRIPTS)/model_harness.py $(VIEWS)/atr_top/atr_top_merged_slow.lib --cell atr_top \
		--module atr_top_harness --out $(TOP_MERGED)/harness.v
	for session in $(addsuffix :own,$(VIEW_SETS)) $(addsuffix :merged,$(VIEW_SETS)) shift:slow:func; do \
		IFS=: read mode corner model <<< "$$session"; \
		test $$model = own && model=$$mode; \
		name=$(TOP_MERGED)/$${mode}_$${corner}_$$model; \
		MODEL=$(VIEWS)/atr_top/atr_top_$${model}_$$corner.lib SDC=$(VIEWS)/atr_top/atr_top_$${mode}_$$corner.sdc \
		HARNESS=$(TOP_MERGED)/harness.v HARNESS_MODULE=atr_top_harness SLACK_FILE=$$name.tsv \
			$(call router_session,atr_top,$(VIEW_RESULTS_atr_top)) $(SCRIPTS)/model_ports.tcl > $$name.log 2>&1 \
			|| { tail $$name.log; exit 1; }; \
	done
	for view in $(VIEW_SETS); do \
		mode=$${view%:*}; corner=$${view#*:}; \
		python3 $(SCRIPTS)/compare_models.py $(TOP_MERGED)/$${mode}_$${corner}_$$mode.tsv \
			$(TOP_MERGED)/$${mode}_$${corner}_merged.tsv --label "atr_top $$mode $$corner" || exit 1; \
	done
	! python3 $(SCRIPTS)/compare_models.py $(TOP_MERGED)/shift_slow_shift.tsv $(TOP_MERGED)/shift_slow_func.tsv \
		--label "atr_top shift slow, functional model" > $(TOP_MERGED)/compare_bad.log
	grep -q '^FAIL atr_top shift slow, functional model: rst_n hold' $(TOP_MERGED)/compare_bad.log

# TIMING VIEW ACCURACY
# The top's routed layout is timed with the partitions as their timing views,
# and flat with the partition netlists linked in, in one session a corner.
# Each mode is timed with its own view of the partition and with the merged
# view, which the top's sign-off reads in every mode. Both sessions of a pair
# must run in one timer. The router is the default, because it searches the
# paths through the thousand partition pins of a flat session in well under a
# second, where TIMER took over a minute for each partition.
ACCURACY := $(VIEWS)/model_accuracy.txt
ACCURACY_WORK := $(VIEWS)/model_accuracy
ACCURACY_TIMER ?= $(OPENROAD_EXE)
ACCURACY_SESSIONS := func:slow:func func:fast:func func:slow:merged func:fast:merged \
	shift:slow:shift shift:fast:shift shift:slow:merged shift:fast:merged

model-accuracy:
	rm -rf $(ACCURACY_WORK)
	mkdir -p $(ACCURACY_WORK)
	for session in $(ACCURACY_SESSIONS) func:slow:flat func:fast:flat shift:slow:flat shift:fast:flat; do \
		IFS=: read mode corner view <<< "$$session"; \
		libs="$(LIBS_SLOW)"; \
		test $$corner = slow || libs="$(LIBS_FAST)"; \
		test $$view = flat || libs="$$libs $(PART_ABSTRACT)/atr_part_$${view}_$$corner.lib"; \
		name=$(ACCURACY_WORK)/$${mode}_$${corner}_$$view; \
		env TMPDIR=/tmp ATR_ROOT=$(CURDIR) VIEW=$$view MODE=$$mode CORNER=$$corner LIBS="$$libs" \
			TOP_NETLIST=$(TOP_LAYOUT_NETLIST) PART_NETLIST=$(PART_LAYOUT_NETLIST) \
			TOP_SPEF=$(TOP_LAYOUT_SPEF) PART_SPEF=$(PART_LAYOUT_SPEF) \
			SDC=$(CURDIR)/constraints/atr_top_$$mode.sdc SLACK_FILE=$$name.tsv \
			$(ACCURACY_TIMER) -no_init -threads 8 -exit $(SCRIPTS)/endpoint_slack.tcl > $$name.log 2>&1 \
			|| { tail $$name.log; exit 1; }; \
		grep '^INFO' $$name.log; \
	done
	python3 $(SCRIPTS)/model_accuracy.py --work $(ACCURACY_WORK) --commit "$(VIEWS_COMMIT)" --out $(ACCURACY) \
		--timer "$(if $(filter $(OPENROAD_EXE),$(ACCURACY_TIMER)),the router,$(notdir $(firstword $(ACCURACY_TIMER))))" \
		$(ACCURACY_SESSIONS)
