# PATHS
# The product (products/product.mk) names the sources and layouts that the
# checks read, and the folder of their logs.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECKS_ROOT)/products/product.mk
CHECKS_DIR := $(CHECKS_ROOT)/checks
CHECKS_BUILD := $(PRODUCT_BUILD)/checks
CHECKS_PACKAGE ?= $(PRODUCT_SRC)/rtl/atr_pkg.sv
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases
PDK_ROOT ?= /opt/pdk
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECKS_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

# The simulator's commands. This file also runs on its own with make -f.
ifeq ($(origin sim_four_state),undefined)
include $(CHECKS_ROOT)/tools/sim.mk
endif

TIMER ?= sta
ODB_PYTHON ?= openroad -python -no_splash -exit

# LAYOUTS
# A check takes the newest database among LAYOUT_STAGES of each level. The
# default is the final layout; an earlier stage can be named for a trial, as
# in LAYOUT_STAGES=4_cts.
LAYOUT_STAGES ?= 6_final
CHECKS_PART_RESULTS ?= $(PRODUCT_BUILD)/flow/atr_part/results/ihp-sg13g2/atr_part/base
CHECKS_TOP_RESULTS ?= $(PRODUCT_BUILD)/flow/atr_top/results/ihp-sg13g2/atr_top/base
CHECKS_PART_LEF ?= $(PRODUCT_BUILD)/flow/atr_part/abstract/atr_part.lef
newest = $(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(1)/$(stage).$(2))) \
	$(1)/$(firstword $(LAYOUT_STAGES)).$(2))

PART_LAYOUT_DEF ?= $(call newest,$(CHECKS_PART_RESULTS),def)
TOP_LAYOUT_DEF ?= $(call newest,$(CHECKS_TOP_RESULTS),def)
PART_LAYOUT_NETLIST ?= $(call newest,$(CHECKS_PART_RESULTS),v)
TOP_LAYOUT_NETLIST ?= $(call newest,$(CHECKS_TOP_RESULTS),v)
PART_LAYOUT_SPEF ?= $(call newest,$(CHECKS_PART_RESULTS),spef)
TOP_LAYOUT_SPEF ?= $(call newest,$(CHECKS_TOP_RESULTS),spef)
PART_LAYOUT_GDS ?= $(PRODUCT_BUILD)/flow/atr_part/final/atr_part.gds
TOP_LAYOUT_GDS ?= $(PRODUCT_BUILD)/flow/atr_top/final/atr_top.gds

LIBS_SLOW := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_slow_1p08V_125C.lib
LIBS_FAST := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_fast_1p32V_m55C.lib
CELL_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v

.PHONY: checks checks-negative check-xcheck check-latency check-util check-skew check-flat
.PHONY: check-rules check-scanshift check-xcheck-negative check-latency-negative
.PHONY: check-util-negative check-skew-negative check-flat-negative check-rules-negative
.PHONY: check-scanshift-negative check-antenna check-antenna-negative

CHECKS := xcheck latency util skew flat rules scanshift antenna

# Every check runs, and the target fails when any of them did.
checks:
	@failed=""; for check in $(CHECKS); do \
		$(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; echo "CHECKS PASS"

checks-negative:
	@failed=""; for check in $(CHECKS); do \
		$(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk check-$$check-negative || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "NEGATIVE CASES NOT SHOWN:$$failed"; exit 1; fi; echo "NEGATIVE CASES SHOWN"

# expect_failure NAME,COMMAND,PATTERN runs a check on its bad input, which
# must fail and print PATTERN.
define expect_failure
	if { $(2) ; } > $(CHECKS_BUILD)/$(1).negative.log 2>&1; then \
		echo "check $(1) passed its bad input"; exit 1; fi
	grep -E '$(3)' $(CHECKS_BUILD)/$(1).negative.log
	@echo "check $(1) failed on its bad input, as it must"
endef

# X AFTER RESET
XCHECK_RTL ?= $(PRODUCT_SRC)/rtl

check-xcheck:
	SIM_COMMAND='$(call sim_four_state,xcheck_tb,files.f)' $(CHECKS_DIR)/xcheck.sh $(XCHECK_RTL) $(CHECKS_BUILD)/xcheck

# The bad input is the RTL with the reset of bvalid taken out.
check-xcheck-negative:
	rm -rf $(CHECKS_BUILD)/xcheck_bad
	mkdir -p $(CHECKS_BUILD)/xcheck_bad
	cp -r $(PRODUCT_SRC)/rtl $(CHECKS_BUILD)/xcheck_bad/rtl
	patch -s -d $(CHECKS_BUILD)/xcheck_bad -p1 < $(CHECKS_CASES)/check_xcheck/bvalid_no_reset.patch
	$(call expect_failure,xcheck,SIM_COMMAND='$(call sim_four_state,xcheck_tb,files.f)' \
		$(CHECKS_DIR)/xcheck.sh $(CHECKS_BUILD)/xcheck_bad/rtl $(CHECKS_BUILD)/xcheck_bad/run,^FAIL axi_bvalid)

# SAMPLE LATENCY
LATENCY_TOP_NETLIST ?= $(PRODUCT_BUILD)/synth/atr_top/atr_top.v
LATENCY_PART_NETLIST ?= $(PRODUCT_BUILD)/synth/atr_part/atr_part.v
# latency_run TOP_NETLIST,PART_NETLIST,PACKAGE
latency_run = python3 $(CHECKS_DIR)/latency.py --top-netlist $(1) --part-netlist $(2) \
	$(foreach lib,$(LIBS_SLOW),--liberty $(lib)) --package $(3)

check-latency:
	$(call latency_run,$(LATENCY_TOP_NETLIST),$(LATENCY_PART_NETLIST),$(CHECKS_PACKAGE))

# The bad input delays the samples of u_part3 by one more stage. Its netlists
# hold two channels a partition, so they are read with the default product's
# package. The second bad input is a package of one channel a partition for
# the same netlists.
LATENCY_CASE_TOP := $(CHECKS_CASES)/check_latency/atr_top.v
LATENCY_CASE_PART := $(CHECKS_CASES)/check_latency/atr_part.v

check-latency-negative:
	mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,latency,$(call latency_run,$(LATENCY_CASE_TOP),$(LATENCY_CASE_PART),$(CHECKS_ROOT)/rtl/atr_pkg.sv),^FAIL samp_data: the channels differ)
	sed -E 's/(CHANNELS_PER_PART =) [0-9]+/\1 1/' $(CHECKS_ROOT)/rtl/atr_pkg.sv > $(CHECKS_BUILD)/latency_one_channel_pkg.sv
	$(call expect_failure,latency_package,$(call latency_run,$(LATENCY_CASE_TOP),$(LATENCY_CASE_PART),$(CHECKS_BUILD)/latency_one_channel_pkg.sv),^FAIL u_part0: mixer operand registers of channel 1)

# UTILIZATION AND CHANNELS
check-util:
	$(CHECKS_DIR)/util.sh $(PART_LAYOUT_DEF) $(TOP_LAYOUT_DEF) $(CHECKS_PART_LEF) $(CHECKS_PACKAGE)

# The bad partition is filled to 90%, and the bad top has a 60 um channel.
check-util-negative:
	mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,util,$(CHECKS_DIR)/util.sh $(CHECKS_CASES)/check_util/atr_part.def \
		$(CHECKS_CASES)/check_util/atr_top.def $(CHECKS_CASES)/check_util/atr_part.lef $(CHECKS_ROOT)/rtl/atr_pkg.sv,^FAIL outline: utilization 9)
	grep -q "^FAIL macros: channel between u_part1 and u_part2 is 60.0 um" $(CHECKS_BUILD)/util.negative.log

# CLOCK INSERTION AND SKEW
# timing_session MODE,CORNER,LIBS,SCRIPT[,PACKAGE]
timing_session = env TMPDIR=/tmp MODE=$(1) CORNER=$(2) LIBS="$(3)" PACKAGE=$(or $(5),$(CHECKS_PACKAGE)) \
	TOP_NETLIST=$(TOP_LAYOUT_NETLIST) PART_NETLIST=$(PART_LAYOUT_NETLIST) \
	TOP_SPEF=$(TOP_LAYOUT_SPEF) PART_SPEF=$(PART_LAYOUT_SPEF) \
	SDC=$(CHECKS_ROOT)/constraints/atr_top_$(1).sdc $(TIMER) -no_init -exit $(CHECKS_DIR)/$(4) 2>&1 \
	| grep -E '^(PASS|FAIL|INFO|SKEW|FLAT) |^Endpoint|VIOLATED'

check-skew:
	set -o pipefail; $(call timing_session,func,slow,$(LIBS_SLOW),skew.tcl) | tee $(CHECKS_BUILD)/skew.log
	grep -q '^SKEW PASS$$' $(CHECKS_BUILD)/skew.log

# The first bad input delays the clock pin of one register in u_part2 by
# 1.5 ns. The second clocks the SRAMs without their buffers, as release 1.0
# did, which spreads the block's clock pins over 0.8 ns. The third is the
# product's package with one channel a partition, so that the layout holds
# more SRAMs than it names.
check-skew-negative:
	mkdir -p $(CHECKS_BUILD)
	sed -E 's/(CHANNELS_PER_PART =) [0-9]+/\1 1/' $(CHECKS_PACKAGE) > $(CHECKS_BUILD)/skew_one_channel_pkg.sv
	$(call expect_failure,skew,FAULT_TCL=$(CHECKS_CASES)/check_skew/late_clock_pin.tcl \
		$(call timing_session,func,slow,$(LIBS_SLOW),skew.tcl) | tee /dev/stderr | grep -q '^SKEW PASS$$',^FAIL u_part2: )
	$(call expect_failure,skew_sram,FAULT_TCL=$(CHECKS_CASES)/check_skew/sram_buffers_bypassed.tcl \
		$(call timing_session,func,slow,$(LIBS_SLOW),skew.tcl) | tee /dev/stderr | grep -q '^SKEW PASS$$',^FAIL block: )
	$(call expect_failure,skew_package,\
		$(call timing_session,func,slow,$(LIBS_SLOW),skew.tcl,$(CHECKS_BUILD)/skew_one_channel_pkg.sv) | tee /dev/stderr | grep -q '^SKEW PASS$$',^FAIL sram: [0-9]+ clock pins for the 4 tables of the package)

# FLAT TIMING
check-flat:
	mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for session in "func slow $(LIBS_SLOW)" "func fast $(LIBS_FAST)" "shift slow $(LIBS_SLOW)" "shift fast $(LIBS_FAST)"; do \
		set -- $$session; mode=$$1; corner=$$2; shift 2; \
		$(call timing_session,$$mode,$$corner,$$*,flat.tcl) > $(CHECKS_BUILD)/flat_$${mode}_$${corner}.log; \
		grep -v '^FLAT' $(CHECKS_BUILD)/flat_$${mode}_$${corner}.log; \
		grep -q "^FLAT $$mode $$corner PASS$$" $(CHECKS_BUILD)/flat_$${mode}_$${corner}.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FLAT FAIL"; exit 1; fi; echo "FLAT PASS"

# The bad input adds 8 ns to one data net in u_part1.
check-flat-negative:
	mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,flat,FAULT_TCL=$(CHECKS_CASES)/check_flat/slow_data_net.tcl \
		$(call timing_session,func,slow,$(LIBS_SLOW),flat.tcl) | tee /dev/stderr | grep -q '^FLAT func slow PASS$$',^FAIL func slow setup)
	endpoint=$$(sed -n 's/^INFO fault endpoint //p' $(CHECKS_BUILD)/flat.negative.log); \
		test -n "$$endpoint" && grep -F "$$endpoint" $(CHECKS_BUILD)/flat.negative.log | grep -q VIOLATED

# MANUFACTURABILITY RULES
rules_run = TMPDIR=/tmp $(ODB_PYTHON) $(CHECKS_DIR)/rules.py --def $(1) \
	--lef $(CHECKS_PLATFORM_LEF)/sg13g2_tech.lef --lef $(CHECKS_PLATFORM_LEF)/sg13g2_stdcell.lef $(2) 2>&1 \
	| grep -E '^(PASS|FAIL|RULES|level) |^  '
TOP_EXTRA_LEFS = --lef $(CHECKS_KIT)/sg13g2_sram/lef/$(CHECKS_SRAM).lef --lef $(CHECKS_PART_LEF)

check-rules:
	mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	$(call rules_run,$(PART_LAYOUT_DEF),) | tee $(CHECKS_BUILD)/rules_part.log; \
	grep -q '^RULES PASS$$' $(CHECKS_BUILD)/rules_part.log || failed=1; \
	$(call rules_run,$(TOP_LAYOUT_DEF),$(TOP_EXTRA_LEFS)) | tee $(CHECKS_BUILD)/rules_top.log; \
	grep -q '^RULES PASS$$' $(CHECKS_BUILD)/rules_top.log || failed=1; \
	if [ $$failed -ne 0 ]; then echo "RULES FAIL"; exit 1; fi; echo "RULES PASS"

# The bad partition breaks each rule once: a Metal2 trunk, a trunk beside
# another net, a neighbour in a padded site and a wire on a reserved track.
check-rules-negative:
	mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,rules,$(call rules_run,$(CHECKS_CASES)/check_rules/atr_part.def,) \
		| tee /dev/stderr | grep -q '^RULES PASS$$',^FAIL trunk layers)
	grep -q '^FAIL trunk spacing' $(CHECKS_BUILD)/rules.negative.log
	grep -q '^FAIL padding' $(CHECKS_BUILD)/rules.negative.log
	grep -q '^FAIL reserved Metal5' $(CHECKS_BUILD)/rules.negative.log

# SCAN SHIFT
# scanshift_run TOP,NETLISTS,MODELS,OUT[,PACKAGE]
scanshift_run = SIM_COMMAND='$(call sim_gate_level,scanshift_tb,files.f)' python3 $(CHECKS_DIR)/scanshift.py \
	--top $(1) $(foreach netlist,$(2),--netlist $(netlist)) $(foreach model,$(3),--model $(model)) --out $(4) \
	--package $(or $(5),$(CHECKS_PACKAGE))

check-scanshift:
	@failed=0; \
	echo "atr_part: $(PART_LAYOUT_NETLIST)"; \
	$(call scanshift_run,atr_part,$(PART_LAYOUT_NETLIST),$(CELL_MODELS),$(CHECKS_BUILD)/scanshift_part) || failed=1; \
	echo "atr_top: $(TOP_LAYOUT_NETLIST) with the partition"; \
	$(call scanshift_run,atr_top,$(TOP_LAYOUT_NETLIST) $(PART_LAYOUT_NETLIST),$(CELL_MODELS) $(SRAM_MODELS),$(CHECKS_BUILD)/scanshift_top) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "SCANSHIFT FAIL"; exit 1; fi; echo "SCANSHIFT PASS"

# The first bad input is the partition netlist with the scan enable of its
# first scan flop tied low. The second is the top netlist with the scan ports
# of u_part0 and u_part1 swapped, and the third the product's package with one
# chain a partition.
check-scanshift-negative:
	mkdir -p $(CHECKS_BUILD)
	python3 $(CHECKS_CASES)/check_scanshift/scan_enable_low.py $(PART_LAYOUT_NETLIST) $(CHECKS_BUILD)/scanshift_bad.v
	$(call expect_failure,scanshift,$(call scanshift_run,atr_part,$(CHECKS_BUILD)/scanshift_bad.v,$(CELL_MODELS),$(CHECKS_BUILD)/scanshift_bad),^FAIL chain [0-9]+: .* bits wrong)
	python3 $(CHECKS_CASES)/check_scanshift/chains_swapped.py $(TOP_LAYOUT_NETLIST) $(CHECKS_BUILD)/scanshift_swapped.v
	$(call expect_failure,scanshift_swapped,$(call scanshift_run,atr_top,$(CHECKS_BUILD)/scanshift_swapped.v $(PART_LAYOUT_NETLIST),$(CELL_MODELS) $(SRAM_MODELS),$(CHECKS_BUILD)/scanshift_swapped),^FAIL chain 0 holds [0-9]+ flops outside u_part0)
	sed -E 's/(SCAN_CHAINS_PART =) [0-9]+/\1 1/' $(CHECKS_PACKAGE) > $(CHECKS_BUILD)/scanshift_one_chain_pkg.sv
	$(call expect_failure,scanshift_package,$(call scanshift_run,atr_part,$(PART_LAYOUT_NETLIST),$(CELL_MODELS),$(CHECKS_BUILD)/scanshift_package,$(CHECKS_BUILD)/scanshift_one_chain_pkg.sv),^FAIL atr_part has [0-9]+ chains for the 1 of the package)

# STRICT ANTENNA RULES
# The merged GDS of each level, the top with its partitions and SRAMs.
check-antenna:
	$(CHECKS_DIR)/antenna.sh $(CHECKS_BUILD)/antenna $(PART_LAYOUT_GDS):atr_part $(TOP_LAYOUT_GDS):atr_top

# The bad input is one transistor whose gate ends on a 100 um Metal1 wire.
check-antenna-negative:
	rm -rf $(CHECKS_BUILD)/antenna_bad
	mkdir -p $(CHECKS_BUILD)/antenna_bad
	klayout -b -r $(CHECKS_CASES)/check_antenna/long_gate_wire.py -rd output=$(CHECKS_BUILD)/antenna_bad/antenna_case.gds
	$(call expect_failure,antenna,$(CHECKS_DIR)/antenna.sh $(CHECKS_BUILD)/antenna_bad/run \
		$(CHECKS_BUILD)/antenna_bad/antenna_case.gds:antenna_case,^FAIL antenna_case: Ant.b_Metal1 1)
