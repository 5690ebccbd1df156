# Team tools and their options

# Pin the thread count so that runs repeat
THREADS := 4

# Synthesis: the script takes the output folder, the constraints and the sources in compile order
SYNTHESIS = TMPDIR=/tmp gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY = grep -h 'FLOW-040'

# Place and route: runs one flow script and exits, failing on a Tcl error. The flow's calls of the router's own
# commands and options are procedures in layout.tcl, which flow/setup.tcl sources.
LAYOUT = TMPDIR=/tmp FLOW_TOOL_PROCS=tools/layout.tcl laypnr -exit -threads $(THREADS)

# Reference netlist of the RTL for the equivalence check, without the scan outputs that stitching drives
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_LIBS)/asap7sc7p5t_$(group))) \
  $(PLATFORM_LIBS)/fakeram_256x128.lib $(PLATFORM_LIBS)/fakeram7_64x256.lib
REFERENCE = TMPDIR=/tmp gatesyn ref --top fru $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(THREADS)

# Equivalence check of the last placed netlist against the reference, run in the real folder
EQUIVALENCE = TMPDIR=/tmp eqcheck

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))

# Recipe of the equivalence check: reference, a copy of the netlist without scan outputs, the job
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(REFERENCE) --findings $(EQUIV_DIR)/inputs/ref.found -o $(EQUIV_DIR)/inputs/ref.v $(RTL)
	python3 tools/strip_port.py scan_out $(NETLIST) $(EQUIV_DIR)/inputs/fru.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/inputs/stages
	sed "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; status=$$?; tail -15 equiv.log; exit $$status
endef
