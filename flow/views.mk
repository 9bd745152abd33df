# ITP hand-off views

ITP_HANDOFF := $(ITP_FLOW)/handoff
ITP_CHECK_VIEWS := $(ITP_FLOW)/check_views
ITP_MODES := func shift
ITP_CORNERS := slow typical fast
ITP_FINAL := $(ITP_FLOW)/final.odb $(ITP_FLOW)/final.spef
ITP_VIEWS_COMMON := $(ITP_SCRIPTS)/late.tcl $(ITP_SCRIPTS)/common.tcl

# Core clock periods of the hand-off (ps): the specification's 850 MHz and
# the 1.0 GHz grade. The flow's sessions default to the grade, so every
# view session names its period. The timing models are one set, made at
# the specification's period, and the stand-alone SDCs come in both.
ITP_SPEC_PERIOD := 1176
ITP_GRADE_PERIOD := 1000
ITP_GRADES := spec 1ghz
itp_period = $(if $(filter 1ghz,$(1)),$(ITP_GRADE_PERIOD),$(ITP_SPEC_PERIOD))
itp_view_openroad = $(call itp_openroad,ITP_CLK_PERIOD=$(ITP_SPEC_PERIOD) $(1))

# Timing models, an early and a late one for each mode and corner; the
# functional ones keep the plain corner name
itp_name = itp_$(if $(filter func,$(1)),,$(1)_)$(2)
itp_model = $(ITP_VIEWS)/$(call itp_name,$(1),$(2))_$(3).lib
ITP_MODELS := $(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),\
  $(call itp_model,$(mode),$(corner),early) $(call itp_model,$(mode),$(corner),late)))

# Stand-alone SDCs, itp_MODE_CORNER.sdc at the specification's period and
# itp_1ghz_MODE_CORNER.sdc at the grade's
itp_sdc = $(ITP_VIEWS)/itp_$(if $(filter 1ghz,$(3)),1ghz_)$(1)_$(2).sdc
ITP_VIEW_SDCS := $(foreach grade,$(ITP_GRADES),$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),\
  $(call itp_sdc,$(mode),$(corner),$(grade)))))

# Clock arrival at each corner, a session each
define itp_arrival_rule
$(ITP_HANDOFF)/arrival_$(1)_$(2).txt: $(ITP_FINAL) $(ITP_ROOT)/constraints/$(1).sdc \
  $(ITP_SCRIPTS)/handoff_arrival.tcl $(ITP_VIEWS_COMMON)
	$$(call itp_view_openroad,ITP_MODE=$(1) ITP_CORNER=$(2)) $(ITP_SCRIPTS)/handoff_arrival.tcl
endef

# Stand-alone SDC of each mode, corner and period
define itp_sdc_rule
$(call itp_sdc,$(1),$(2),$(3)): $(ITP_HANDOFF)/arrival_$(1)_$(2).txt $(ITP_ROOT)/constraints/$(1).sdc \
  $(ITP_SCRIPTS)/handoff_sdc.tcl
	cd $(ITP_ROOT) && ITP_FLOW=$(ITP_FLOW) ITP_MODE=$(1) ITP_CORNER=$(2) ITP_CLK_PERIOD=$(call itp_period,$(3)) \
	  ITP_SDC_FILE=$$@ openroad -no_init -no_splash -exit $(ITP_SCRIPTS)/handoff_sdc.tcl
endef

# Nominal timing model, a session each with that corner's libraries alone;
# the func slow session writes the corner-free views too. The flat block's
# port slacks under the block's own SDC, and the nominal model's read back,
# give flow/scripts/model_margins.py the margins of the early and late
# models.
ITP_VIEWS_TCL := $(ITP_SCRIPTS)/views.tcl $(ITP_SCRIPTS)/port_figures.tcl $(ITP_VIEWS_COMMON)

# Both are measured with each of these cells on every data input, and the
# input constraints become tables over the transition at the model's pin.
# At the block's own pin loads BUFx12f gives the sharpest edge of the kit's
# buffers and the SDC's BUFx4 the slowest at most pins, BUFx2 at a few. The
# SDC's driver must be one of them.
ITP_MODEL_DRIVERS := BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# Keep the list in a file that changes only with it, so that a new list
# measures again
$(ITP_HANDOFF)/drivers.txt: itp-force
	@mkdir -p $(@D)
	@echo "$(ITP_MODEL_DRIVERS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

define itp_model_rule
$(ITP_HANDOFF)/nominal/$(call itp_name,$(1),$(2)).lib $(ITP_HANDOFF)/standalone_$(1)_$(2).txt &: $(ITP_FINAL) \
  $(call itp_sdc,$(1),$(2)) $(ITP_VIEWS_TCL)
	$$(call itp_view_openroad,ITP_MODE=$(1) ITP_CORNER=$(2)) $(ITP_SCRIPTS)/views.tcl
$(ITP_HANDOFF)/block_$(1)_$(2).txt: $(ITP_FINAL) $(ITP_ROOT)/constraints/$(1).sdc $(ITP_SCRIPTS)/block_figures.tcl \
  $(ITP_SCRIPTS)/port_figures.tcl $(ITP_VIEWS_COMMON) $(ITP_HANDOFF)/drivers.txt
	$$(call itp_view_openroad,ITP_MODE=$(1) ITP_CORNER=$(2) ITP_DRIVERS="$(ITP_MODEL_DRIVERS)") \
	  $(ITP_SCRIPTS)/block_figures.tcl
$(ITP_HANDOFF)/nominal_$(1)_$(2).txt: $(ITP_HANDOFF)/nominal/$(call itp_name,$(1),$(2)).lib \
  $(call itp_sdc,$(1),$(2)) $(ITP_SCRIPTS)/model_readback.tcl $(ITP_SCRIPTS)/port_figures.tcl \
  $(ITP_HANDOFF)/drivers.txt
	cd $(ITP_ROOT) && $(ITP_ENV) ITP_CLK_PERIOD=$(ITP_SPEC_PERIOD) ITP_MODE=$(1) ITP_CORNER=$(2) \
	  ITP_DRIVERS="$(ITP_MODEL_DRIVERS)" sta -no_splash -exit $(ITP_SCRIPTS)/model_readback.tcl
$(call itp_model,$(1),$(2),early) $(call itp_model,$(1),$(2),late) &: \
  $(ITP_HANDOFF)/nominal/$(call itp_name,$(1),$(2)).lib $(ITP_HANDOFF)/block_$(1)_$(2).txt \
  $(ITP_HANDOFF)/standalone_$(1)_$(2).txt $(ITP_HANDOFF)/nominal_$(1)_$(2).txt $(call itp_sdc,$(1),$(2)) \
  $(ITP_SCRIPTS)/model_margins.py
	cd $(ITP_ROOT) && python3 $(ITP_SCRIPTS)/model_margins.py --mode $(1) --corner $(2) \
	  --nominal $(ITP_HANDOFF)/nominal/$(call itp_name,$(1),$(2)).lib --block $(ITP_HANDOFF)/block_$(1)_$(2).txt \
	  --standalone $(ITP_HANDOFF)/standalone_$(1)_$(2).txt \
	  --readback $(ITP_HANDOFF)/nominal_$(1)_$(2).txt --sdc $(call itp_sdc,$(1),$(2)) \
	  --early $(call itp_model,$(1),$(2),early) --late $(call itp_model,$(1),$(2),late) \
	  --table $(ITP_HANDOFF)/margins_$(1)_$(2).txt
endef
$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),$(eval $(call itp_arrival_rule,$(mode),$(corner)))))
$(foreach grade,$(ITP_GRADES),$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),\
  $(eval $(call itp_sdc_rule,$(mode),$(corner),$(grade))))))
$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),$(eval $(call itp_model_rule,$(mode),$(corner)))))
$(ITP_VIEWS)/itp.lef $(ITP_VIEWS)/itp.v $(ITP_VIEWS)/itp.spef: $(ITP_HANDOFF)/nominal/itp_slow.lib

.PHONY: views check-views check-views-case views-commit views-probe
views: $(ITP_MODELS) $(ITP_VIEW_SDCS) $(ITP_VIEWS)/itp.lef $(ITP_VIEWS)/itp.v $(ITP_VIEWS)/itp.spef

# Port slacks of the flat block and of each mode and corner's models read
# back as the integration notes say, at both periods, each in a folder of
# its own
itp_check_dir = $(ITP_CHECK_VIEWS)$(if $(filter 1ghz,$(1)),/1ghz)
itp_check_model = cd $(ITP_ROOT) && ITP_SETUP=$(ITP_SETUP) ITP_CLK_PERIOD=$(7) ITP_MODE=$(1) ITP_CORNER=$(2) \
  ITP_CHECK_SIDE=model ITP_CHECK_EARLY=$(3) ITP_CHECK_LATE=$(4) ITP_CHECK_SDC=$(5) ITP_CHECK_OUT=$(6) \
  sta -no_splash -exit scripts/check_timing_model.tcl
define itp_check_rule
$(call itp_check_dir,$(3))/flat_$(1)_$(2).txt: $(ITP_FINAL) $(ITP_ROOT)/constraints/$(1).sdc \
  $(ITP_ROOT)/scripts/check_timing_model.tcl $(ITP_VIEWS_COMMON)
	$$(call itp_openroad,ITP_CLK_PERIOD=$(call itp_period,$(3)) ITP_MODE=$(1) ITP_CORNER=$(2) ITP_CHECK_SIDE=flat \
	  ITP_CHECK_OUT=$$@) $(ITP_ROOT)/scripts/check_timing_model.tcl
$(call itp_check_dir,$(3))/model_$(1)_$(2).txt: $(call itp_model,$(1),$(2),early) $(call itp_model,$(1),$(2),late) \
  $(call itp_sdc,$(1),$(2),$(3)) $(ITP_ROOT)/scripts/check_timing_model.tcl
	$$(call itp_check_model,$(1),$(2),$(call itp_model,$(1),$(2),early),$(call itp_model,$(1),$(2),late),$(call itp_sdc,$(1),$(2),$(3)),$$@,$(call itp_period,$(3)))
endef
$(foreach grade,$(ITP_GRADES),$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),\
  $(eval $(call itp_check_rule,$(mode),$(corner),$(grade))))))
ITP_CHECK_RESULTS := $(foreach grade,$(ITP_GRADES),$(foreach mode,$(ITP_MODES),$(foreach corner,$(ITP_CORNERS),\
  $(call itp_check_dir,$(grade))/flat_$(mode)_$(corner).txt $(call itp_check_dir,$(grade))/model_$(mode)_$(corner).txt)))

# Judge both periods, the second even when the first fails
check-views: $(ITP_CHECK_RESULTS) $(ITP_ROOT)/scripts/check_timing_model.py
	@status=0; for grade in $(ITP_GRADES); do \
	  case $$grade in 1ghz) dir=$(ITP_CHECK_VIEWS)/1ghz;; *) dir=$(ITP_CHECK_VIEWS);; esac; \
	  echo "check-views: $$grade period, $$dir"; \
	  (cd $(ITP_ROOT) && python3 scripts/check_timing_model.py --dir $$dir > $$dir/report.txt) || status=1; \
	  cat $$dir/report.txt; \
	done; exit $$status

# The check's bad inputs, each at func slow. Each must fail for its own
# reason and for no other:
# - this release's nominal model, which has no margins, read as both the
#   early and the late model: optimistic
# - the models with 20 ps more on every margin: pessimistic
# - the stand-alone SDC with the redirect_* setup budget 20 ps late:
#   pessimistic at redirect_* setup alone
# - the flat block at the grade's period against the models read with the
#   specification's stand-alone SDC: optimistic at input setup
ITP_CASES := $(ITP_ROOT)/tests/cases
ITP_CASE_DIR := $(ITP_CHECK_VIEWS)/case
ITP_CASE_FLAT := $(ITP_CHECK_VIEWS)/flat_func_slow.txt
itp_case_check = cd $(ITP_ROOT) && ! python3 scripts/check_timing_model.py --dir $(ITP_CHECK_VIEWS) \
  --model-dir $(ITP_CASE_DIR)/$(1) --modes func --corners slow > $(ITP_CASE_DIR)/$(1)/report.txt; \
  cat $(ITP_CASE_DIR)/$(1)/report.txt
check-views-case: $(ITP_CASE_FLAT) $(call itp_model,func,slow,early) $(call itp_model,func,slow,late) \
  $(call itp_sdc,func,slow) $(ITP_CHECK_VIEWS)/model_func_slow.txt $(ITP_CHECK_VIEWS)/1ghz/flat_func_slow.txt \
  $(ITP_ROOT)/scripts/check_timing_model.py $(ITP_ROOT)/scripts/check_timing_model.tcl
	@rm -rf $(ITP_CASE_DIR); mkdir -p $(ITP_CASE_DIR)/no_margins $(ITP_CASE_DIR)/surplus $(ITP_CASE_DIR)/budget \
	  $(ITP_CASE_DIR)/period
	sh $(ITP_CASES)/check_timing_model_no_margins/make_case.sh $(ITP_CASES)/check_timing_model_no_margins/itp_slow.lib.gz \
	  $(ITP_CASE_DIR)/no_margins/itp_slow_early.lib $(ITP_CASE_DIR)/no_margins/itp_slow_late.lib
	$(call itp_check_model,func,slow,$(ITP_CASE_DIR)/no_margins/itp_slow_early.lib,$(ITP_CASE_DIR)/no_margins/itp_slow_late.lib,$(call itp_sdc,func,slow),$(ITP_CASE_DIR)/no_margins/model_func_slow.txt,$(ITP_SPEC_PERIOD))
	$(call itp_case_check,no_margins)
	grep -q "FAIL func slow input setup .*optimistic by" $(ITP_CASE_DIR)/no_margins/report.txt
	cd $(ITP_ROOT) && python3 $(ITP_SCRIPTS)/model_margins.py --mode func --corner slow --extra 20 \
	  --nominal $(ITP_HANDOFF)/nominal/itp_slow.lib --block $(ITP_HANDOFF)/block_func_slow.txt \
	  --readback $(ITP_HANDOFF)/nominal_func_slow.txt --sdc $(call itp_sdc,func,slow) \
	  --early $(ITP_CASE_DIR)/surplus/itp_slow_early.lib --late $(ITP_CASE_DIR)/surplus/itp_slow_late.lib
	$(call itp_check_model,func,slow,$(ITP_CASE_DIR)/surplus/itp_slow_early.lib,$(ITP_CASE_DIR)/surplus/itp_slow_late.lib,$(call itp_sdc,func,slow),$(ITP_CASE_DIR)/surplus/model_func_slow.txt,$(ITP_SPEC_PERIOD))
	$(call itp_case_check,surplus)
	grep -q "FAIL func slow .*pessimistic by" $(ITP_CASE_DIR)/surplus/report.txt
	! grep "optimistic by" $(ITP_CASE_DIR)/surplus/report.txt
	sh $(ITP_CASES)/check_timing_model_budget/make_case.sh $(call itp_sdc,func,slow) $(ITP_CASE_DIR)/budget/itp_func_slow.sdc
	$(call itp_check_model,func,slow,$(call itp_model,func,slow,early),$(call itp_model,func,slow,late),$(ITP_CASE_DIR)/budget/itp_func_slow.sdc,$(ITP_CASE_DIR)/budget/model_func_slow.txt,$(ITP_SPEC_PERIOD))
	$(call itp_case_check,budget)
	grep -q "FAIL func slow input setup redirect_.*pessimistic by" $(ITP_CASE_DIR)/budget/report.txt
	! grep "FAIL func" $(ITP_CASE_DIR)/budget/report.txt | grep -v "FAIL func slow input setup redirect_.*pessimistic by"
	cd $(ITP_ROOT) && ! python3 scripts/check_timing_model.py --dir $(ITP_CHECK_VIEWS)/1ghz --model-dir $(ITP_CHECK_VIEWS) \
	  --modes func --corners slow > $(ITP_CASE_DIR)/period/report.txt; cat $(ITP_CASE_DIR)/period/report.txt
	grep -q "FAIL func slow input setup .*optimistic by" $(ITP_CASE_DIR)/period/report.txt
	@echo "check_timing_model: failed on each bad input for its own reason"

# Replace the committed abstract, timing models and SDCs with the ones just
# built
ITP_VIEWS_COMMITTED := $(ITP_ROOT)/views
views-commit: views
	mkdir -p $(ITP_VIEWS_COMMITTED)
	rm -f $(ITP_VIEWS_COMMITTED)/*
	cp $(ITP_VIEWS)/itp.lef $(ITP_MODELS) $(ITP_VIEW_SDCS) $(ITP_VIEWS_COMMITTED)/

# Study: the models away from the stand-alone SDC's operating point, in func
# at SS and FF, with the block's SDC and the stand-alone one changed alike:
# every output loaded with 10 fF in place of 3 (load), or every data input
# driven by BUFx12f (drive) or by ITP_PROBE_WEAK (weak) in place of BUFx4.
# BUFx3 is weaker than BUFx4 and falls between the points of the models'
# input tables, where BUFx12f and BUFx2 are points of their own.
# The block's SDC keeps BUFx4 on the clock ports, which the stand-alone SDC
# leaves undriven, so that only the data inputs change on both sides. The
# check's report is read, not judged.
ITP_PROBE := $(ITP_CHECK_VIEWS)/probe
ITP_PROBE_WEAK ?= BUFx3_ASAP7_75t_R
views-probe: $(ITP_FINAL) $(foreach corner,slow fast,$(call itp_model,func,$(corner),early) \
  $(call itp_model,func,$(corner),late) $(call itp_sdc,func,$(corner))) $(ITP_ROOT)/scripts/check_timing_model.tcl \
  $(ITP_ROOT)/scripts/check_timing_model.py
	@rm -rf $(ITP_PROBE)
	for case in load drive weak; do \
	  case $$case in \
	    load) load=10; cell=BUFx4_ASAP7_75t_R;; \
	    drive) load=3; cell=BUFx12f_ASAP7_75t_R;; \
	    weak) load=3; cell=$(ITP_PROBE_WEAK);; \
	  esac; \
	  mkdir -p $(ITP_PROBE)/$$case; \
	  sed -e "s/^set_load 3 \[all_outputs\]$$/set_load $$load [all_outputs]/" \
	    -e "/^set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]$$/a set_driving_cell -lib_cell $$cell -pin Y [all_inputs -no_clocks]" \
	    constraints/func.sdc > $(ITP_PROBE)/$$case/func.sdc; \
	  grep -qx "set_load $$load \[all_outputs\]" $(ITP_PROBE)/$$case/func.sdc || exit 1; \
	  grep -qx "set_driving_cell -lib_cell $$cell -pin Y \[all_inputs -no_clocks\]" $(ITP_PROBE)/$$case/func.sdc || exit 1; \
	  for corner in slow fast; do \
	    sed -e "s/^set_load 3 \[all_outputs\]$$/set_load $$load [all_outputs]/" \
	      -e "s/^set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]$$/set_driving_cell -lib_cell $$cell -pin Y [all_inputs -no_clocks]/" \
	      $(ITP_VIEWS)/itp_func_$$corner.sdc > $(ITP_PROBE)/$$case/itp_func_$$corner.sdc; \
	    grep -qx "set_load $$load \[all_outputs\]" $(ITP_PROBE)/$$case/itp_func_$$corner.sdc || exit 1; \
	    grep -qx "set_driving_cell -lib_cell $$cell -pin Y \[all_inputs -no_clocks\]" $(ITP_PROBE)/$$case/itp_func_$$corner.sdc || exit 1; \
	    cd $(ITP_ROOT) && $(ITP_ENV) ITP_CLK_PERIOD=$(ITP_SPEC_PERIOD) ITP_MODE=func ITP_CORNER=$$corner ITP_CHECK_SIDE=flat \
	      ITP_CHECK_FLAT_SDC=$(ITP_PROBE)/$$case/func.sdc ITP_CHECK_OUT=$(ITP_PROBE)/$$case/flat_func_$$corner.txt \
	      openroad -no_init -no_splash -threads $(ITP_THREADS) -exit scripts/check_timing_model.tcl > /dev/null || exit 1; \
	    $(call itp_check_model,func,$$corner,$(ITP_VIEWS)/itp_$${corner}_early.lib,$(ITP_VIEWS)/itp_$${corner}_late.lib,$(ITP_PROBE)/$$case/itp_func_$$corner.sdc,$(ITP_PROBE)/$$case/model_func_$$corner.txt,$(ITP_SPEC_PERIOD)) > /dev/null || exit 1; \
	  done; \
	  python3 scripts/check_timing_model.py --dir $(ITP_PROBE)/$$case --modes func --corners slow fast \
	    > $(ITP_PROBE)/$$case/report.txt; echo "views-probe: $$case, $$load fF, $$cell, check exit $$?"; \
	  grep -v "FAIL func" $(ITP_PROBE)/$$case/report.txt; \
	done
