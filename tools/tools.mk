TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS ?= 3
SYNTH_EFFORT ?= medium

# Scan flops are swapped in after the floorplan, and hold cells belong to the
# router's repair, so synthesis maps to neither. The latch clock gate is left
# off the list, because the RTL instantiates it behind its wrapper.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

# The RTL folder, from which synthesis takes the modules that SOURCES leave
# out, is rtl/ unless RTL_DIR names a patched copy.
# synth_run TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES,LIBS,LEFS,RTL_DIR
define synth_run
	mkdir -p $(2)
	rm -rf $(2)/stages
	env TMPDIR=/tmp SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_LIBS="$(6)" SYNTH_TECH_LEF="$(TECH_LEF)" SYNTH_LEFS="$(7)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(5)" \
	    SYNTH_RTL_DIR="$(or $(8),$(CURDIR)/rtl)" SYNTH_SOURCES="$(4)" \
	    SYNTH_SDC="$(3)" SYNTH_SDC_DIR="$(SIGNOFF_HOME)" \
	    $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) > $(2)/synth.log 2>&1 \
	    || { grep -h 'ERROR' $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log
endef

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_JOB := $(TOOLS_DIR)/eqcheck/job.yaml.in
EQUIV_WALL_S ?= 3600

# The checker refuses paths through the build link and inputs in its working
# folder, so each job runs in the real folder with copies of its inputs below.
# Where the reference holds x (an index past the end of an array), any value
# of the netlist is accepted there, as the RTL leaves it open.
# equiv_job TOP,JOB_DIR,LIBS
define equiv_job
	golden_x=free; if grep -q '^x ' $(2)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(1)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@LIBS@|$(foreach lib,$(3),"$(lib)",)|' -e 's|,\]|]|' \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    $(EQUIV_JOB) > $(2)/job.yaml
endef

define equiv_check
	cd $$(realpath $(1)) && env TMPDIR=/tmp $(EQUIV) --config job.yaml > run.log 2>&1 \
	    || { grep -a 'Verdict' $(1)/run.log; exit 1; }
	@grep -a 'Verdict' $(1)/run.log
endef

# equiv_run TOP,SYNTH_DIR,NETLIST,LIBS
define equiv_run
	rm -rf $(2)/eqcheck
	mkdir -p $(2)/eqcheck/in
	cp $(2)/ref.v $(2)/ref.v.boxes $(2)/ref.findings $(2)/eqcheck/in/
	cp $(3) $(2)/eqcheck/in/netlist.v
	cp -r $(2)/stages $(2)/eqcheck/in/stages
	$(call equiv_job,$(1),$(2)/eqcheck,$(4))
	$(call equiv_check,$(2)/eqcheck)
endef

# Netlists of the layout carry the scan chains. Their check holds scan_en low
# and leaves the scan outputs out of the reference and of a copy of the
# netlist. The synthesis stages still serve as hints, and HINTS may add the
# stages of another synthesis, such as the released one for an ECO'd layout
# whose unchanged logic keeps the released structure.
# equiv_scan_run TOP,SYNTH_DIR,NETLIST,LIBS,SOURCES,BLACKBOXES,RTL_DIR,HINTS
define equiv_scan_run
	rm -rf $(2)/eqcheck-scan
	mkdir -p $(2)/eqcheck-scan/in
	env TMPDIR=/tmp $(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
	    $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out \
	    --findings $(2)/eqcheck-scan/in/ref.findings -o $(2)/eqcheck-scan/in/ref.v \
	    -y $(or $(7),$(CURDIR)/rtl) $(5) > $(2)/eqcheck-scan/ref.log 2>&1 \
	    || { grep -h 'ERROR' $(2)/eqcheck-scan/ref.log; exit 1; }
	python3 $(TOOLS_DIR)/eqcheck/drop_outputs.py --top $(1) --port scan_out $(3) $(2)/eqcheck-scan/in/netlist.v
	cp -r $(2)/stages $(2)/eqcheck-scan/in/stages
	$(call equiv_job,$(1),$(2)/eqcheck-scan,$(4))
	hints="'in/stages'"; count=0; for dir in $(8); do count=$$((count + 1)); \
	    cp -r $$dir $(2)/eqcheck-scan/in/hints_$$count; hints="$$hints, 'in/hints_$$count'"; done; \
	    sed -i "s|^hints: .*|hints: [$$hints]|" $(2)/eqcheck-scan/job.yaml
	echo 'constants: {scan_en: 0}' >> $(2)/eqcheck-scan/job.yaml
	$(call equiv_check,$(2)/eqcheck-scan)
endef

# A netlist of the layout is proved against the synthesized netlist that the
# layout read, whose own proof against the RTL (equiv_run) comes first: the two
# proofs join into one from the RTL to the layout. The golden is a netlist of
# cells, so the job needs no stages. Both copies lose scan_out, and scan_en is
# held at 0. A copy of the layout's netlist with one cell changed must be
# found unequal (exit 1), so that the job is seen to fail on a bad input.
# equiv_gate_run TOP,JOB_DIR,GOLDEN,NETLIST,LIBS,BOXES
define equiv_gate_run
	rm -rf $(2) $(2)-bad
	mkdir -p $(2)/in $(2)-bad/in
	python3 $(TOOLS_DIR)/eqcheck/drop_outputs.py --top $(1) --port scan_out $(3) $(2)/in/golden.v
	python3 $(TOOLS_DIR)/eqcheck/drop_outputs.py --top $(1) --port scan_out $(4) $(2)/in/netlist.v
	cp $(6) $(2)/in/ref.v.boxes
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(foreach lib,$(5),"$(lib)",)|' -e 's|,\]|]|' \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    $(TOOLS_DIR)/eqcheck/gate_job.yaml.in > $(2)/job.yaml
	$(call equiv_check,$(2))
	cp $(2)/job.yaml $(2)-bad/job.yaml
	cp $(2)/in/golden.v $(2)/in/ref.v.boxes $(2)-bad/in/
	python3 $(TOOLS_DIR)/eqcheck/flip_cell.py $(2)/in/netlist.v $(2)-bad/in/netlist.v
	cd $$(realpath $(2)-bad) && { status=0; env TMPDIR=/tmp $(EQUIV) --config job.yaml > run.log 2>&1 \
	    || status=$$?; grep -a 'Verdict' run.log; test $$status -eq 1; }
endef

# ROUTER
# The router takes OpenROAD's command line and Tcl, so the stock flow runs on it.
export OPENROAD_EXE := /usr/local/bin/laypnr
export ROUTER_SETTINGS_TCL := $(TOOLS_DIR)/router_settings.tcl

# The tree builder trades skew for slack unless it is bounded, so every tree
# gets a limit well inside the block's skew target.
export CTS_SKEW_ARGS := -max_skew 0.3

# Clock trunks that feed clock gates are not covered by set_routing_layers
# -clock, so the router gets each trunk's layers net by net.
export TRUNK_ROUTING_TCL := $(TOOLS_DIR)/trunk_routing.tcl
