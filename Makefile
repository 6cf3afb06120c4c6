# Paju-RTU build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD ?= build/flow
RTL_FILES ?= $(wildcard rtl/*.v)
export FLOW_HOME PYTHON_EXE BUILD

OPENROAD = openroad -exit -no_init -threads 8

# Runs one stage into its folder with a log, and records its run time.
define stage
	@mkdir -p $(@D)
	@start=$$(date +%s); $(2) > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

# A stage reruns when the content of its inputs changes, not their dates, so
# that a fresh checkout over a kept build folder redoes only what differs.
# Each stage keeps a hash of its inputs, rewritten only when it differs; the
# upstream result is built first and hashed with the scripts.
define hashed
$(BUILD)/$(1)/inputs.sha: FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

SDC = constraints/func.sdc constraints/capture.sdc constraints/interface.sdc
SETUP = flow/settings.tcl flow/setup.tcl scripts/vt_count.tcl $(SDC)
BACKEND = $(SETUP) flow/settings_backend.tcl
NETLIST = $(BUILD)/synth/paju_rtu.v

.PHONY: synth floorplan macros pins pdn global_place place timing tree cts global_route route eco final gds gds-image flow clean-flow

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan/floorplan.odb
macros: $(BUILD)/macros/macros.odb
pins: $(BUILD)/pins/pins.odb
pdn: $(BUILD)/pdn/pdn.odb
global_place: $(BUILD)/global_place/global_place.odb
place: $(BUILD)/place/place.odb
timing: $(BUILD)/timing/timing.rpt
tree: $(BUILD)/tree/tree.odb
cts: $(BUILD)/cts/cts.odb
global_route: $(BUILD)/global_route/global_route.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.odb
gds: $(BUILD)/final/paju_rtu.gds
flow: gds

$(eval $(call hashed,synth,flow/synth.tcl flow/flop_map.v flow/abc.script flow/settings.tcl $(RTL_FILES),))
$(NETLIST): $(BUILD)/synth/inputs.sha
	$(call stage,synth,OUT=$(@D) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)
	@grep -A3 "Chip area for top module" $(@D)/stat.rpt

$(eval $(call hashed,floorplan,flow/floorplan.tcl $(SETUP),$(NETLIST)))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call stage,floorplan,OUT=$(@D) NETLIST=$(NETLIST) $(OPENROAD) flow/floorplan.tcl)

$(eval $(call hashed,macros,flow/macros.tcl $(SETUP),$(BUILD)/floorplan/floorplan.odb))
$(BUILD)/macros/macros.odb: $(BUILD)/macros/inputs.sha
	$(call stage,macros,OUT=$(@D) $(OPENROAD) flow/macros.tcl)

$(eval $(call hashed,pins,flow/pins.tcl $(SETUP),$(BUILD)/macros/macros.odb))
$(BUILD)/pins/pins.odb: $(BUILD)/pins/inputs.sha
	$(call stage,pins,OUT=$(@D) $(OPENROAD) flow/pins.tcl)

$(eval $(call hashed,pdn,flow/pdn.tcl $(SETUP),$(BUILD)/pins/pins.odb))
$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call stage,pdn,OUT=$(@D) $(OPENROAD) flow/pdn.tcl)

$(eval $(call hashed,global_place,flow/global_place.tcl $(wildcard flow/scan_*.tcl) $(SETUP),$(BUILD)/pdn/pdn.odb))
$(BUILD)/global_place/global_place.odb: $(BUILD)/global_place/inputs.sha
	$(call stage,global_place,OUT=$(@D) $(OPENROAD) flow/global_place.tcl)

$(eval $(call hashed,place,flow/place.tcl $(SETUP),$(BUILD)/global_place/global_place.odb))
$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	$(call stage,place,OUT=$(@D) $(OPENROAD) flow/place.tcl)

$(eval $(call hashed,timing,flow/timing.tcl $(SETUP),$(BUILD)/place/place.odb))
$(BUILD)/timing/timing.rpt: $(BUILD)/timing/inputs.sha
	$(call stage,timing,OUT=$(@D) STAGE=place $(OPENROAD) flow/timing.tcl)

$(eval $(call hashed,tree,flow/tree.tcl $(BACKEND),$(BUILD)/place/place.odb))
$(BUILD)/tree/tree.odb: $(BUILD)/tree/inputs.sha
	$(call stage,tree,OUT=$(@D) $(OPENROAD) flow/tree.tcl)

$(eval $(call hashed,cts,flow/cts.tcl flow/scan_stitch.tcl flow/hold_fix.tcl flow/balance_gates.tcl $(BACKEND),$(BUILD)/tree/tree.odb))
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(call stage,cts,OUT=$(@D) $(OPENROAD) flow/cts.tcl)

$(eval $(call hashed,global_route,flow/global_route.tcl flow/hold_fix.tcl $(BACKEND),$(BUILD)/cts/cts.odb))
$(BUILD)/global_route/global_route.odb: $(BUILD)/global_route/inputs.sha
	$(call stage,global_route,OUT=$(@D) $(OPENROAD) flow/global_route.tcl)

$(eval $(call hashed,route,flow/route.tcl $(BACKEND),$(BUILD)/global_route/global_route.odb))
# The router's resident memory in its first pass grew to 47 GB (r17). With
# glibc's allocator, blocks freed by the routing workers stay with the
# process; jemalloc, where installed, hands them back to the system.
ROUTE_MALLOC ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha | swap
	$(call stage,route,OUT=$(@D) $(if $(ROUTE_MALLOC),LD_PRELOAD=$(ROUTE_MALLOC)) $(OPENROAD) flow/route.tcl)

# Post-route ECO on extracted parasitics (flow/eco.tcl): threshold swaps for
# setup, slew and hold, which keep every wire, then the named edits of
# flow/eco_edits.tcl (buffers for slew and capacitance, clock leaf buffers
# moved to their registers), with only their nets routed again in a scratch
# copy where every other wire is held (flow/patch_route.tcl), in rounds until
# the router's check on the whole design around them is clean
# (flow/eco_drc.tcl). ECO_ROUTE=0 makes the swaps alone and keeps every wire.
# The stage runs with the system's allocator: with jemalloc preloaded it
# stopped with segmentation faults in three of six runs (r56, r57), and its
# memory stays far under the router's.
ECO_ROUTE ?= 1
export ECO_ROUTE
$(eval $(call hashed,eco,flow/eco.tcl flow/eco_edits.tcl flow/patch_route.tcl flow/eco_drc.tcl flow/settings_eco.tcl flow/check_placement.tcl flow/extract.tcl flow/hold_fix.tcl flow/electrical.tcl $(BACKEND),$(BUILD)/route/route.odb))
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha | swap
	$(call stage,eco,(OUT=$(@D) STAGE=route SPEF=$(@D)/before.spef $(OPENROAD) flow/extract.tcl && \
	  OUT=$(@D) $(OPENROAD) flow/eco.tcl))

$(eval $(call hashed,final,flow/final.tcl $(BACKEND),$(BUILD)/eco/eco.odb))
$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha
	$(call stage,final,OUT=$(@D) $(OPENROAD) flow/final.tcl)

# GDS: the DEF streamed with the cells' layouts, which stay instances. The
# technology file names its LEFs relative to the DEF's folder.
KIT = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram7_64x256 fakeram_256x128 fakeram7_64x28,$(KIT)/lef/$(ram).lef)
CELL_GDS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final/paju_rtu.gds: $(BUILD)/final/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(@D)
	$(call stage,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=paju_rtu -rd in_def=$(@D)/paju_rtu.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# Picture of the streamed layout, for the run records and the README
gds-image: $(BUILD)/final/paju_rtu.png
$(BUILD)/final/paju_rtu.png: $(BUILD)/final/paju_rtu.gds
	$(PYTHON_EXE) scripts/gds_image.py $< $(KIT)/KLayout/asap7.lyp $@

clean-flow:
	rm -rf $(foreach dir,synth floorplan macros pins pdn global_place place timing tree cts global_route route eco final,$(BUILD)/$(dir))

# Sign-off of the level from the sources: every stage to GDS, the sign-off
# command, the project's own checks of what the command doesn't measure, then
# the leakage recovery with its own level, and the hand-off views.
# It takes hours and runs outside CI.
SIGNOFF_OUT = build/signoff/paju_rtu
SIGNOFF_JOBS ?= $(shell nproc)
.PHONY: signoff vt-mix vt-mix-bad xcheck
signoff:
	@$(MAKE) --no-print-directory gds BUILD=build/flow
	@failed=0; \
	for step in signoff-run vt-mix vt-mix-bad xcheck scan-shift scan-shift-bad \
	    leakage vt-mix-leakage signoff-run-leakage views views-check views-check-bad; do \
	  if $(MAKE) --no-print-directory $$step BUILD=build/flow SCAN_NETLIST=build/flow/final/paju_rtu.v SCAN_CHAINS=build/flow/cts/scan_chains.txt; then echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	test $$failed -eq 0

.PHONY: signoff-run
# RECORD=1 renews runs/signoff.csv from this run's figures, for a commit.
signoff-run:
	signoff run signoff/paju_rtu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)

# The leakage recovery's own level, on the recovered database
.PHONY: signoff-run-leakage
signoff-run-leakage:
	signoff run signoff/paju_rtu_leakage.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)_leakage

# Clock slew and register arrivals of a stage at one corner (TT by default,
# sign-off's clock slew corner), into $(BUILD)/$(STAGE)/clock_slew_$(CORNER).rpt
STAGE ?= tree
CORNER ?= TT
.PHONY: clock-slew
clock-slew: $(BUILD)/$(STAGE)/$(STAGE).odb
	STAGE=$(STAGE) CORNER=$(CORNER) $(OPENROAD) scripts/clock_slew.tcl > $(BUILD)/$(STAGE)/clock_slew_$(CORNER).log 2>&1 || { tail -20 $(BUILD)/$(STAGE)/clock_slew_$(CORNER).log; exit 1; }
	@head -4 $(BUILD)/$(STAGE)/clock_slew_$(CORNER).rpt

# Detailed routing's first pass needs more memory than the machine's 47 GB
# (r17), so a swap file is switched on first, as root; CI does not route.
SWAP_FILE ?= /var/cache/paju_rtu.swap
SWAP_GB ?= 48
.PHONY: swap
swap:
	@test -e $(SWAP_FILE) || { fallocate -l $(SWAP_GB)G $(SWAP_FILE) && chmod 600 $(SWAP_FILE) && mkswap $(SWAP_FILE) > /dev/null; }
	@grep -q "^$(SWAP_FILE) " /proc/swaps || swapon $(SWAP_FILE)
	@grep "^$(SWAP_FILE) " /proc/swaps

# Threshold mix and TT leakage of the routed design; the check must fail on
# a copy with every RVT cell made SLVT.
vt-mix: $(BUILD)/final/final.odb
	ODB=$< OUT=$(BUILD)/vt_mix $(OPENROAD) scripts/vt_mix.tcl

vt-mix-bad: $(BUILD)/final/final.odb
	@if ODB=$< OUT=$(BUILD)/vt_mix_bad SPOIL=1 $(OPENROAD) scripts/vt_mix.tcl > /dev/null 2>&1; then \
	  echo "vt-mix-bad: the check passed an all-SLVT copy"; exit 1; fi
	@grep "^vt_mix FAIL" $(BUILD)/vt_mix_bad/vt_mix.rpt

xcheck:
	sh scripts/xcheck.sh

# Feed points for the static drop, from the power grid; the table is committed.
.PHONY: power-sources
power-sources: $(BUILD)/pdn/pdn.odb
	ODB=$< OUT=$(BUILD)/power $(OPENROAD) scripts/power_sources.tcl
	cp $(BUILD)/power/power_sources.toml signoff/power_sources.toml

# Outline width at 52% over the L-shaped core, from the synthesized netlist
.PHONY: outline
outline: $(BUILD)/floorplan/floorplan.odb
	ODB=$< $(OPENROAD) scripts/outline.tcl | grep -A8 "^cells as synthesized"

-include mk/*.mk

# Checks
check-floorplan: $(BUILD)/global_place/global_place.odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a spoiled copy of the database, on each of the three faults.
SPOILED = $(BUILD)/global_place/spoiled
check-floorplan-bad: $(BUILD)/global_place/global_place.odb
	ODB=$< BAD=$(SPOILED).odb $(OPENROAD) tests/cases/floorplan_bad/break.tcl > $(SPOILED).log 2>&1
	@if ODB=$(SPOILED).odb $(OPENROAD) scripts/check_floorplan.tcl > $(SPOILED).check 2>&1; then \
	  echo "check-floorplan-bad: the check passed a spoiled database"; exit 1; fi
	@for item in macros "pin sides" "notch cells" chains; do \
	  grep -q "^FAIL $$item" $(SPOILED).check || { echo "check-floorplan-bad: no failure on $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(SPOILED).check

.PHONY: check-floorplan check-floorplan-bad
