# ITP hand-off views

# Hand-off views: abstract, Liberty in one session a corner, netlist, SPEF, SDC
$(ITP_VIEWS)/itp.sdc: $(ITP_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
$(ITP_VIEWS)/itp_%.lib: $(ITP_FLOW)/final.odb $(ITP_VIEWS)/itp.sdc $(ITP_SCRIPTS)/views.tcl
	$(call itp_late,ITP_CORNER=$*) $(ITP_SCRIPTS)/views.tcl
$(ITP_VIEWS)/itp.lef $(ITP_VIEWS)/itp.v $(ITP_VIEWS)/itp.spef: $(ITP_VIEWS)/itp_slow.lib
.PHONY: views
views: $(ITP_VIEWS)/itp_slow.lib $(ITP_VIEWS)/itp_typical.lib $(ITP_VIEWS)/itp_fast.lib
