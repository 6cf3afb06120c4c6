# Leakage recovery on the closed design (flow/leakage.tcl)
LEAKAGE = $(BUILD)/leakage
LEAKAGE_OPENROAD = nice -n 10 openroad -exit -no_init -threads 4

# Sign-off's own parasitics of the closed design are used when a sign-off
# run has extracted them since the final stage. Otherwise the flow extracts
# the final database itself, in a session of its own.
LEAKAGE_SPEF ?= $(SIGNOFF_OUT)/parasitics

.PHONY: leakage vt-mix-leakage
leakage: $(LEAKAGE)/paju_rtu.gds $(LEAKAGE)/leakage.rpt

# The swaps are chosen in func mode. A second session applies them to the
# closed database again in shift mode, undoes any that shift mode does not
# allow, fills the rows and writes the database and views.
$(eval $(call hashed,leakage,flow/leakage.tcl flow/electrical.tcl flow/extract.tcl constraints/shift.sdc $(BACKEND),$(BUILD)/final/final.odb))
$(LEAKAGE)/leakage.odb: $(LEAKAGE)/inputs.sha
	$(call stage,leakage,( \
	  if [ -f $(LEAKAGE_SPEF)/SS.spef ] && [ -f $(LEAKAGE_SPEF)/FF.spef ] && [ $(LEAKAGE_SPEF)/SS.spef -nt $(BUILD)/final/final.odb ]; then \
	    slow=$(LEAKAGE_SPEF)/SS.spef; fast=$(LEAKAGE_SPEF)/FF.spef; \
	  else \
	    OUT=$(@D) STAGE=final SPEF=$(@D)/final.spef $(LEAKAGE_OPENROAD) flow/extract.tcl || exit 1; \
	    slow=$(@D)/final.spef; fast=$(@D)/final.spef; \
	  fi; \
	  echo "parasitics: $$slow $$fast"; \
	  OUT=$(@D) MODE=func ODB=$(BUILD)/final/final.odb SPEF_SLOW=$$slow SPEF_FAST=$$fast $(LEAKAGE_OPENROAD) flow/leakage.tcl && \
	  OUT=$(@D) MODE=shift ODB=$(BUILD)/final/final.odb SPEF_SLOW=$$slow SPEF_FAST=$$fast $(LEAKAGE_OPENROAD) flow/leakage.tcl ))

# GDS streamed from the new DEF as the gds rule does. The technology file
# names its LEFs relative to the DEF's folder.
$(LEAKAGE)/paju_rtu.gds: $(LEAKAGE)/leakage.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(@D)
	$(call stage,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=paju_rtu -rd in_def=$(@D)/paju_rtu.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# TT leakage before and after, threshold mix by unit and cell class
$(LEAKAGE)/leakage.rpt: $(LEAKAGE)/leakage.odb scripts/leakage_report.tcl
	BEFORE=$(BUILD)/final/final.odb AFTER=$< OUT=$(@D) $(LEAKAGE_OPENROAD) scripts/leakage_report.tcl > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	@cat $@

# The level's own targets: SLVT at most 28% and RVT at least 30% of the cells
vt-mix-leakage: $(LEAKAGE)/leakage.odb
	ODB=$< OUT=$(LEAKAGE)/vt_mix $(LEAKAGE_OPENROAD) scripts/vt_mix.tcl
