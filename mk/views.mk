# Hand-off views of the final layout
VIEWS = $(BUILD)/views
VIEWS_OPENROAD = nice -n 10 openroad -exit -no_init -threads 2
VIEW_FILES = paju_rtu.gds paju_rtu.lef paju_rtu.spef paju_rtu_ss.lib paju_rtu_ff.lib \
  paju_rtu.v paju_rtu_pg.v paju_rtu.sdc

.PHONY: views
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# Abstract and parasitics
$(VIEWS)/paju_rtu.lef $(VIEWS)/paju_rtu.spef &: $(BUILD)/final/final.odb flow/views.tcl flow/settings.tcl
	$(call stage,abstract,OUT=$(@D) $(VIEWS_OPENROAD) flow/views.tcl)

# Each corner's model is written in a session of its own. With both corners
# loaded, the fast model takes the slow corner's clock-to-output.
$(VIEWS)/paju_rtu_%.lib: $(VIEWS)/paju_rtu.spef flow/views.tcl flow/settings.tcl $(SDC)
	$(call stage,model_$*,CORNER=$* OUT=$(@D) $(VIEWS_OPENROAD) flow/views.tcl)

# Layout, netlists and constraints as the final stage wrote them
$(VIEWS)/paju_rtu.gds: $(BUILD)/final/paju_rtu.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(VIEWS)/,paju_rtu.v paju_rtu_pg.v paju_rtu.sdc): $(VIEWS)/%: $(BUILD)/final/final.odb
	@mkdir -p $(@D)
	cp $(<D)/$* $@
