# ITP hand-off views

ITP_HANDOFF := $(ITP_FLOW)/handoff
ITP_CHECK_VIEWS := $(ITP_FLOW)/check_views
ITP_MODES := func shift
ITP_CORNERS := slow typical fast
ITP_FINAL := $(ITP_FLOW)/final.odb $(ITP_FLOW)/final.spef
ITP_VIEWS_COMMON := $(ITP_SCRIPTS)/late.tcl $(ITP_SCRIPTS)/common.tcl

# Timing models; the functional ones keep the plain corner name
itp_model = $(ITP_VIEWS)/itp_$(if $(filter func,$(1)),,$(1)_)$(2).lib
ITP_MODELS := $(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),$(call itp_model,$(mode),$(corner))))

# Clock arrival at the slow and fast corners, a session each
define itp_arrival_rule
$(ITP_HANDOFF)/arrival_$(1)_$(2).txt: $(ITP_FINAL) $(ITP_ROOT)/constraints/$(1).sdc \
  $(ITP_SCRIPTS)/handoff_arrival.tcl $(ITP_VIEWS_COMMON)
	$$(call itp_openroad,ITP_MODE=$(1) ITP_CORNER=$(2)) $(ITP_SCRIPTS)/handoff_arrival.tcl
endef
$(foreach mode,$(ITP_MODES),$(foreach corner,slow fast,$(eval $(call itp_arrival_rule,$(mode),$(corner)))))

# Stand-alone SDC of each mode
$(ITP_VIEWS)/itp_%.sdc: $(ITP_HANDOFF)/arrival_%_slow.txt $(ITP_HANDOFF)/arrival_%_fast.txt \
  $(ITP_ROOT)/constraints/%.sdc $(ITP_SCRIPTS)/handoff_sdc.tcl
	cd $(ITP_ROOT) && ITP_FLOW=$(ITP_FLOW) ITP_MODE=$* openroad -no_init -no_splash -exit $(ITP_SCRIPTS)/handoff_sdc.tcl

# Timing model of each mode and corner, a session each with that corner's
# libraries alone; the func slow session writes the corner-free views too
define itp_model_rule
$(call itp_model,$(1),$(2)): $(ITP_FINAL) $(ITP_VIEWS)/itp_$(1).sdc $(ITP_SCRIPTS)/views.tcl $(ITP_VIEWS_COMMON)
	$$(call itp_openroad,ITP_MODE=$(1) ITP_CORNER=$(2)) $(ITP_SCRIPTS)/views.tcl
endef
$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),$(eval $(call itp_model_rule,$(mode),$(corner)))))
$(ITP_VIEWS)/itp.lef $(ITP_VIEWS)/itp.v $(ITP_VIEWS)/itp.spef: $(ITP_VIEWS)/itp_slow.lib

.PHONY: views check-views check-views-case
views: $(ITP_MODELS) $(ITP_VIEWS)/itp_func.sdc $(ITP_VIEWS)/itp_shift.sdc \
  $(ITP_VIEWS)/itp.lef $(ITP_VIEWS)/itp.v $(ITP_VIEWS)/itp.spef

# Boundary slacks of the flat block and of each model read back
itp_check_model = cd $(ITP_ROOT) && ITP_SETUP=$(ITP_SETUP) ITP_MODE=$(1) ITP_CORNER=$(2) \
  ITP_CHECK_SIDE=model ITP_CHECK_LIB=$(3) ITP_CHECK_SDC=$(4) ITP_CHECK_OUT=$(5) \
  sta -no_splash -exit scripts/check_timing_model.tcl
define itp_check_rule
$(ITP_CHECK_VIEWS)/flat_$(1)_$(2).txt: $(ITP_FINAL) $(ITP_ROOT)/constraints/$(1).sdc \
  $(ITP_ROOT)/scripts/check_timing_model.tcl $(ITP_VIEWS_COMMON)
	$$(call itp_openroad,ITP_MODE=$(1) ITP_CORNER=$(2) ITP_CHECK_SIDE=flat ITP_CHECK_OUT=$$@) \
	  $(ITP_ROOT)/scripts/check_timing_model.tcl
$(ITP_CHECK_VIEWS)/model_$(1)_$(2).txt: $(call itp_model,$(1),$(2)) $(ITP_VIEWS)/itp_$(1).sdc \
  $(ITP_ROOT)/scripts/check_timing_model.tcl
	$$(call itp_check_model,$(1),$(2),$(call itp_model,$(1),$(2)),$(ITP_VIEWS)/itp_$(1).sdc,$$@)
endef
$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),$(eval $(call itp_check_rule,$(mode),$(corner)))))
ITP_CHECK_RESULTS := $(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),\
  $(ITP_CHECK_VIEWS)/flat_$(mode)_$(corner).txt $(ITP_CHECK_VIEWS)/model_$(mode)_$(corner).txt))

check-views: $(ITP_CHECK_RESULTS) $(ITP_ROOT)/scripts/check_timing_model.py
	cd $(ITP_ROOT) && python3 scripts/check_timing_model.py --dir $(ITP_CHECK_VIEWS) \
	  > $(ITP_CHECK_VIEWS)/report.txt; status=$$?; cat $(ITP_CHECK_VIEWS)/report.txt; exit $$status

# The check must fail on a func SDC whose redirect_* setup budget is 20 ps
# late, and on nothing else
ITP_VIEWS_CASE := $(ITP_ROOT)/tests/cases/check_timing_model_budget
check-views-case: $(ITP_CHECK_VIEWS)/flat_func_slow.txt $(ITP_CHECK_VIEWS)/flat_func_fast.txt \
  $(ITP_VIEWS)/itp_slow.lib $(ITP_VIEWS)/itp_func.sdc $(ITP_ROOT)/scripts/check_timing_model.py
	@mkdir -p $(ITP_CHECK_VIEWS)/case
	sh $(ITP_VIEWS_CASE)/make_case.sh $(ITP_VIEWS)/itp_func.sdc $(ITP_CHECK_VIEWS)/case/itp_func.sdc
	$(call itp_check_model,func,slow,$(ITP_VIEWS)/itp_slow.lib,$(ITP_CHECK_VIEWS)/case/itp_func.sdc,$(ITP_CHECK_VIEWS)/case/model_func_slow.txt)
	cd $(ITP_ROOT) && ! python3 scripts/check_timing_model.py --dir $(ITP_CHECK_VIEWS) \
	  --model-dir $(ITP_CHECK_VIEWS)/case --modes func --corners slow > $(ITP_CHECK_VIEWS)/case/report.txt
	cat $(ITP_CHECK_VIEWS)/case/report.txt
	grep -q "FAIL func slow input setup redirect_" $(ITP_CHECK_VIEWS)/case/report.txt
	! grep "FAIL func" $(ITP_CHECK_VIEWS)/case/report.txt | grep -v "FAIL func slow input setup redirect_"
	@echo "check_timing_model: failed on the late redirect budget alone"

# Replace the committed abstract, timing models and SDC with the ones just
# built
ITP_VIEWS_COMMITTED := $(ITP_ROOT)/views
.PHONY: views-commit
views-commit: views
	mkdir -p $(ITP_VIEWS_COMMITTED)
	rm -f $(ITP_VIEWS_COMMITTED)/*
	cp $(ITP_VIEWS)/itp.lef $(ITP_MODELS) $(ITP_VIEWS)/itp_func.sdc $(ITP_VIEWS)/itp_shift.sdc $(ITP_VIEWS_COMMITTED)/
