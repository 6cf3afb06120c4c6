# Paju-RTU build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_HOME PYTHON_EXE BUILD

OPENROAD = openroad -exit -no_init -threads 8
SDC = constraints/func.sdc constraints/interface.sdc
SETUP = flow/settings.tcl flow/setup.tcl $(SDC)

.PHONY: synth floorplan macros pins pdn global_place place timing flow clean-flow

synth: $(BUILD)/synth/paju_rtu.v
floorplan: $(BUILD)/floorplan/floorplan.odb
macros: $(BUILD)/macros/macros.odb
pins: $(BUILD)/pins/pins.odb
pdn: $(BUILD)/pdn/pdn.odb
global_place: $(BUILD)/global_place/global_place.odb
place: $(BUILD)/place/place.odb
timing: $(BUILD)/timing/timing.rpt
flow: timing

$(BUILD)/synth/paju_rtu.v: flow/synth.tcl flow/flop_map.v flow/abc.script flow/settings.tcl $(RTL_FILES)
	@mkdir -p $(@D)
	OUT=$(@D) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -A3 "Chip area for top module" $(@D)/stat.rpt

$(BUILD)/floorplan/floorplan.odb: flow/floorplan.tcl $(SETUP) $(BUILD)/synth/paju_rtu.v
	@mkdir -p $(@D)
	OUT=$(@D) NETLIST=$(BUILD)/synth/paju_rtu.v $(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(BUILD)/macros/macros.odb: flow/macros.tcl $(SETUP) $(BUILD)/floorplan/floorplan.odb
	@mkdir -p $(@D)
	OUT=$(@D) $(OPENROAD) flow/macros.tcl > $(@D)/macros.log 2>&1 || (tail -20 $(@D)/macros.log; exit 1)

$(BUILD)/pins/pins.odb: flow/pins.tcl $(SETUP) $(BUILD)/macros/macros.odb
	@mkdir -p $(@D)
	OUT=$(@D) $(OPENROAD) flow/pins.tcl > $(@D)/pins.log 2>&1 || (tail -20 $(@D)/pins.log; exit 1)

$(BUILD)/pdn/pdn.odb: flow/pdn.tcl $(SETUP) $(BUILD)/pins/pins.odb
	@mkdir -p $(@D)
	OUT=$(@D) $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(BUILD)/global_place/global_place.odb: flow/global_place.tcl flow/scan_replace.tcl $(SETUP) $(BUILD)/pdn/pdn.odb
	@mkdir -p $(@D)
	OUT=$(@D) $(OPENROAD) flow/global_place.tcl > $(@D)/global_place.log 2>&1 || (tail -20 $(@D)/global_place.log; exit 1)

$(BUILD)/place/place.odb: flow/place.tcl $(SETUP) $(BUILD)/global_place/global_place.odb
	@mkdir -p $(@D)
	OUT=$(@D) $(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

$(BUILD)/timing/timing.rpt: flow/timing.tcl $(SETUP) $(BUILD)/place/place.odb
	@mkdir -p $(@D)
	OUT=$(@D) $(OPENROAD) flow/timing.tcl > $(@D)/timing.log 2>&1 || (tail -20 $(@D)/timing.log; exit 1)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/macros $(BUILD)/pins $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/place $(BUILD)/timing
