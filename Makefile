# Leatherback-FRU build

include tools/tools.mk

BUILD := build/fru
RTL := rtl/fru_pkg.sv $(filter-out rtl/fru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(wildcard constraints/*.sdc) constraints/common.tcl
FUNC_SDC := constraints/func.sdc constraints/common.tcl
FLOW_COMMON := flow/config.tcl flow/setup.tcl
MODES := func shift capture bist
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan scan pdn place timing picture stitch cts route finish ci-flow equiv layout-check ci clean
.DELETE_ON_ERROR:

all: timing

# Synthesis
synth: $(BUILD)/synth/fru.v
$(BUILD)/synth/fru.v: $(RTL) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIS) $(@D) constraints/func.sdc $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTHESIS_SUMMARY) $(@D)/synth.log

# Floorplan, sized from the synthesized netlist
floorplan: $(BUILD)/floorplan/fru.odb
$(BUILD)/floorplan/fru.odb: $(BUILD)/synth/fru.v flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC)
	mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep -h '^floorplan:' $(@D)/floorplan.log

# Scan flops in place of plain ones
scan: $(BUILD)/scan/fru.odb
$(BUILD)/scan/fru.odb: $(BUILD)/floorplan/fru.odb flow/scan_swap.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(LAYOUT) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)
	grep -h '^scan_swap:' $(@D)/scan.log

# Power grid
pdn: $(BUILD)/pdn/fru.odb
$(BUILD)/pdn/fru.odb: $(BUILD)/scan/fru.odb flow/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(LAYOUT) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

# Timing-driven global placement
place: $(BUILD)/place/fru.odb
$(BUILD)/place/fru.odb: $(BUILD)/pdn/fru.odb flow/place.tcl flow/parasitics.tcl $(FLOW_COMMON) $(FUNC_SDC)
	mkdir -p $(@D)
	$(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	grep -h '^place:\|^Design area' $(@D)/place.log

# Scan chains stitched in placement order
stitch: $(BUILD)/stitch/fru.odb
$(BUILD)/stitch/fru.odb: $(BUILD)/place/fru.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(LAYOUT) flow/scan_stitch.tcl > $(@D)/stitch.log 2>&1 || (tail -20 $(@D)/stitch.log; exit 1)
	grep -h '^scan_stitch:' $(@D)/stitch.log

# Clock tree, SRAM clock offsets, setup and hold repair
cts: $(BUILD)/cts/fru.odb
$(BUILD)/cts/fru.odb: $(BUILD)/stitch/fru.odb flow/cts.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC)
	mkdir -p $(@D)
	$(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)
	grep -h '^cts:' $(@D)/cts.log

# Global and detailed routing, repair on extracted wires
route: $(BUILD)/route/fru.odb
$(BUILD)/route/fru.odb: $(BUILD)/cts/fru.odb flow/route.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC)
	mkdir -p $(@D)
	$(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	grep -h '^route:' $(@D)/route.log

# Fill and the final database
finish: $(BUILD)/final/fru.odb
$(BUILD)/final/fru.odb: $(BUILD)/route/fru.odb flow/finish.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	$(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 || (tail -20 $(@D)/finish.log; exit 1)

# Placed timing in every mode
timing: $(foreach mode,$(MODES),$(BUILD)/place/timing/$(mode).summary)
$(BUILD)/place/timing/%.summary: $(BUILD)/place/fru.odb flow/timing.tcl flow/parasitics.tcl $(SDC)
	mkdir -p $(@D)
	MODE=$* STAGE=place $(LAYOUT) flow/timing.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	cat $@

# Picture of the placed design
picture: $(BUILD)/place/fru.png
$(BUILD)/place/fru.png: $(BUILD)/place/fru.odb flow/picture.tcl
	DEF=$(BUILD)/place/fru.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(@D)/picture.log 2>&1

# Layout against the floorplan and scan targets
layout-check: $(BUILD)/place/fru.odb
	python3 scripts/check_layout.py --def $(BUILD)/place/fru.def --config flow/config.tcl

# Flow through global placement for CI
ci-flow: timing layout-check

# Equivalence of the placed netlist with the RTL
equiv: EQUIV_DIR := $(BUILD)/equiv
equiv: NETLIST := $(BUILD)/place/fru.v
equiv: $(BUILD)/place/fru.odb
	$(run_equivalence)

# Everything CI runs
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
