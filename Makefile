# Leatherback-FRU build

include tools/tools.mk

BUILD := build/fru
RTL := rtl/fru_pkg.sv $(filter-out rtl/fru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(wildcard constraints/*.sdc) constraints/common.tcl
FUNC_SDC := constraints/func.sdc constraints/common.tcl
FLOW_COMMON := flow/config.tcl flow/setup.tcl
MODES := func shift capture bist
export BUILD_DIR := $(BUILD)

FINAL := $(BUILD)
SIGNOFF_CONFIG := signoff/fru.toml
SIGNOFF_OUT := build/signoff/full

.PHONY: all synth floorplan scan pdn place timing picture stitch cts route eco eco-timing finish gds final-picture sim-scan sim-bist sim-reset \
  outline-check bumps views views-check handoff handoff-check clock-check signoff ci-flow equiv layout-check ci clean \
  sim-reset-scan-out sim-mode-change hold-count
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

# Engineering change on the routed database: SRAM clock leads and the last repairs on extracted wires
eco: $(BUILD)/eco/fru.odb
$(BUILD)/eco/fru.odb $(BUILD)/eco/fru.spef &: $(BUILD)/route/fru.odb flow/eco.tcl flow/parasitics.tcl $(FLOW_COMMON) $(SDC)
	mkdir -p $(@D)
	$(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	grep -h '^eco: .*slack\|^eco: .*violations\|^eco: .*moves\|^eco: .*at the fast corner$$' $(@D)/eco.log

# Every mode timed on the engineering change's parasitics at the slow and the fast corner
eco-timing: $(foreach mode,$(MODES),$(BUILD)/eco/timing/$(mode).summary)
$(BUILD)/eco/timing/%.summary: $(BUILD)/eco/fru.odb flow/timing.tcl flow/parasitics.tcl $(SDC)
	mkdir -p $(@D)
	MODE=$* STAGE=eco $(LAYOUT) flow/timing.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	grep -h '^timing' $(@D)/$*.log

# Fill and the final database
finish: $(BUILD)/final/fru.odb
$(BUILD)/final/fru.odb: $(BUILD)/eco/fru.odb $(foreach mode,$(MODES),$(BUILD)/eco/timing/$(mode).summary) flow/finish.tcl \
  $(FLOW_COMMON)
	mkdir -p $(@D)
	$(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 || (tail -20 $(@D)/finish.log; exit 1)

# GDS from the final layout and the platform's cell layouts
gds: $(FINAL)/final/fru.gds
%/final/fru.gds: %/final/fru.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $*/final/fru.def --out $@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	tail -2 $(@D)/gds.log

# Picture of the final layout
# The cells are coloured by the unit they belong to, so that the data flow can be followed across the floorplan.
final-picture: $(FINAL)/final/fru.png
$(FINAL)/final/fru.png: $(FINAL)/final/fru.odb scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $(FINAL)/final/fru.def --netlist $(FINAL)/final/fru.v --width 1000 \
	  --lef $(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	  --out $@ > $(@D)/picture.log 2>&1 || (tail -5 $(@D)/picture.log; exit 1)
	tail -2 $(@D)/picture.log

# Simulations of the final netlist
# These and the checks below read what make signoff has built and rebuild nothing, so that sign-off's
# fault runs can call them on a copy.
sim-scan:
	tools/sim_netlist.sh scan_shift --netlist $(FINAL)/final/fru.v --chains $(FINAL)/final/chains.tsv
sim-bist:
	tools/sim_netlist.sh bist_tap --netlist $(FINAL)/final/fru.v
sim-reset:
	tools/sim_netlist.sh reset_x --netlist $(FINAL)/final/fru.v

# Simulations of the scan_out gates: the reset simulation with scan_out checked, patched onto a copy of the
# locked bench, and the change from scan to functional mode
SCAN_OUT_BENCHES := build/netsim/scan_out_benches
sim-reset-scan-out:
	rm -rf $(SCAN_OUT_BENCHES) && mkdir -p $(SCAN_OUT_BENCHES)
	cp tests/netlist/reset_x_tb.sv $(SCAN_OUT_BENCHES)/
	patch -s -d $(SCAN_OUT_BENCHES) -p0 < tests/scan_out/reset_x_scan_out.patch
	tools/sim_netlist.sh reset_x --benches $(SCAN_OUT_BENCHES) --netlist $(FINAL)/final/fru.v
sim-mode-change:
	tools/sim_netlist.sh mode_change --benches tests/scan_out --netlist $(FINAL)/final/fru.v --chains $(FINAL)/final/chains.tsv

# Hold buffers of the final netlist by class
hold-count:
	python3 scripts/hold_classes.py $(FINAL)/final/fru.v $(FINAL)/final/chains.tsv --lef \
	  $(foreach tag,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# Hand-off views: SPEF, SDC of each mode, LEF abstract, netlist, pin order, Liberty at each corner
# The views of the release's final layout, each layout session reading that build
VIEWS := $(FINAL)/views
CORNERS := SS TT FF
$(VIEWS)/fru.spef: $(FINAL)/final/fru.odb flow/extract.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	BUILD_DIR=$(FINAL) $(LAYOUT) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)
$(VIEWS)/fru_%.sdc: $(VIEWS)/fru.spef flow/views.tcl $(SDC)
	BUILD_DIR=$(FINAL) VIEW=sdc MODE=$* $(LAYOUT) flow/views.tcl > $(@D)/sdc_$*.log 2>&1 || (tail -20 $(@D)/sdc_$*.log; exit 1)
	grep -h '^views:' $(@D)/sdc_$*.log
$(VIEWS)/fru.lef $(VIEWS)/fru.v $(VIEWS)/fru.pins &: $(VIEWS)/fru.spef flow/views.tcl flow/config.tcl
	BUILD_DIR=$(FINAL) VIEW=abstract $(LAYOUT) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || (tail -20 $(VIEWS)/abstract.log; exit 1)
	grep -h '^views:' $(VIEWS)/abstract.log
$(VIEWS)/fru_%.lib: $(VIEWS)/fru_func.sdc flow/views.tcl flow/clock_report.tcl
	BUILD_DIR=$(FINAL) VIEW=liberty CORNER=$* $(LAYOUT) flow/views.tcl > $(@D)/liberty_$*.log 2>&1 || (tail -20 $(@D)/liberty_$*.log; exit 1)
	grep -h '^views:\|^clock_report:' $(@D)/liberty_$*.log
CHECK_VIEWS = BUILD_DIR=$(FINAL) VIEW=check $(LAYOUT) flow/views.tcl > $(VIEWS)/check.log 2>&1; status=$$?; grep -h '^views:' $(VIEWS)/check.log; exit $$status
views: $(VIEWS)/fru.lef $(foreach corner,$(CORNERS),$(VIEWS)/fru_$(corner).lib) $(foreach mode,$(MODES),$(VIEWS)/fru_$(mode).sdc)
	$(CHECK_VIEWS)
views-check:
	$(CHECK_VIEWS)

# Hand-off package: every view, the scan chains, a manifest, and a check of the ports across views
# handoff-check assembles from what is built and rebuilds nothing, so that sign-off's fault runs can call it on a copy.
HANDOFF := $(FINAL)/handoff
HANDOFF_INPUTS := $(FINAL)/final/fru.gds $(VIEWS)/fru.lef $(VIEWS)/fru.v $(VIEWS)/fru.pins $(VIEWS)/fru.spef \
  $(foreach corner,$(CORNERS),$(VIEWS)/fru_$(corner).lib) $(foreach mode,$(MODES),$(VIEWS)/fru_$(mode).sdc)
define make_handoff
	python3 scripts/handoff.py --build $(FINAL) --out $(HANDOFF)
	python3 scripts/check_handoff.py $(HANDOFF)
endef
handoff: $(HANDOFF_INPUTS)
	$(make_handoff)
handoff-check:
	$(make_handoff)

# Clock insertion, skew and SRAM clock lead at SS and FF
clock-check:
	python3 scripts/clock_report.py $(FINAL)/final/clock_SS.txt $(FINAL)/final/clock_FF.txt

# Sign-off supply sources from the bump array over the power grid (committed; the outline is fixed)
bumps: $(BUILD)/pdn/fru.odb
	python3 scripts/bump_map.py $(BUILD)/pdn/fru.def --out signoff/fru.bumps.toml

# Utilization against the fixed outline, before the tree and at the end
outline-check:
	python3 scripts/check_outline.py --def $(BUILD)/place/fru.def --stage place
	python3 scripts/check_outline.py --def $(FINAL)/final/fru.def --stage final

# Full sign-off run on the final layout, with the project's own checks
signoff: $(FINAL)/final/fru.gds views
	BUILD_DIR=$(FINAL) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_OUT=$(SIGNOFF_OUT) bash scripts/signoff.sh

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
