# ITP physical flow through placement

ITP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ITP_SETUP   := $(ITP_ROOT)/build/setup
ITP_FLOW    := $(ITP_ROOT)/build/flow
ITP_HASH    := $(ITP_FLOW)/hash
ITP_RTL_DIR ?= $(ITP_ROOT)/rtl
ITP_THREADS ?= 4
ITP_ORFS    := $(ITP_FLOW)/orfs
ITP_ORFS_RESULTS := $(ITP_ORFS)/results/asap7/itp/base
ITP_VIEWS   := $(ITP_FLOW)/views

# The core clock's period that the flow builds at, in ps, from flow/config.mk
ITP_CLK_PERIOD := $(shell sed -n 's/^ITP_CLK_PERIOD ?= //p' $(ITP_ROOT)/flow/config.mk)
ITP_ENV = ITP_SETUP=$(ITP_SETUP) ITP_FLOW=$(ITP_FLOW) ITP_THREADS=$(ITP_THREADS) ITP_CLK_PERIOD=$(ITP_CLK_PERIOD)
itp_openroad = cd $(ITP_ROOT) && $(ITP_ENV) $(1) openroad -no_init -no_splash -threads $(ITP_THREADS) -exit
ITP_OPENROAD = $(call itp_openroad)

ITP_SCRIPTS := $(ITP_ROOT)/flow/scripts
ITP_SETUP_OUT := $(ITP_SETUP)/tech.tcl $(ITP_SETUP)/rc.tcl $(ITP_SETUP)/tech.mk
ITP_SDC := $(ITP_ROOT)/constraints/func.sdc $(ITP_ROOT)/constraints/shift.sdc $(ITP_ROOT)/flow/config.mk
ITP_COMMON := $(ITP_SCRIPTS)/common.tcl $(ITP_SETUP_OUT)

.PHONY: setup synth floorplan place check-floorplan check-flow-cases itp-force

# Stages rerun when the content of their inputs changes. Each stamp holds
# the inputs' checksums and is rewritten only when they differ.
define itp_stamp
$(ITP_HASH)/$(1).sha256: itp-force $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

itp-force:

# Technology set-up, which a metal-only change takes from its base
ifneq ($(ITP_METAL_ONLY),1)
$(eval $(call itp_stamp,setup,$(ITP_ROOT)/flow/setup/setup.py $(ITP_ROOT)/flow/setup/check_setup.py $(ITP_ROOT)/flow/config.mk))
$(ITP_SETUP)/tech.tcl: $(ITP_HASH)/setup.sha256
	cd $(ITP_ROOT) && python3 flow/setup/setup.py --out $(ITP_SETUP)
	cd $(ITP_ROOT) && python3 flow/setup/check_setup.py $(ITP_SETUP)
else
$(ITP_SETUP)/tech.tcl: ;
endif
$(ITP_SETUP)/rc.tcl $(ITP_SETUP)/tech.mk: $(ITP_SETUP)/tech.tcl
setup: $(ITP_SETUP)/tech.tcl

# Synthesis by ORFS
ITP_RTL := $(sort $(wildcard $(ITP_RTL_DIR)/*.v))
$(eval $(call itp_stamp,synth,$(ITP_RTL) $(ITP_ROOT)/flow/config.mk $(ITP_SETUP)/tech.mk))
$(ITP_FLOW)/synth.v: $(ITP_HASH)/synth.sha256
	@test -n "$(ITP_RTL)" || { echo "flow: no RTL in $(ITP_RTL_DIR)"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "flow: FLOW_HOME is not set"; exit 1; }
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ITP_ROOT)/flow/config.mk WORK_HOME=$(ITP_ORFS) \
	  ITP_RTL_DIR=$(ITP_RTL_DIR) NUM_CORES=$(ITP_THREADS) \
	  DONT_USE_CELLS="$$(sed -n 's/^ITP_DONT_USE_CELLS = //p' $(ITP_SETUP)/tech.mk)" clean_synth synth
	cp $(ITP_ORFS_RESULTS)/1_2_yosys.v $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; touch $@; else mv $@.new $@; fi
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/synth_report.tcl
synth: $(ITP_FLOW)/synth.v

# Floorplan
$(eval $(call itp_stamp,floorplan,$(ITP_FLOW)/synth.v $(ITP_SCRIPTS)/floorplan.tcl $(ITP_SCRIPTS)/spares.tcl $(ITP_COMMON)))
$(ITP_FLOW)/1_floorplan.odb: $(ITP_HASH)/floorplan.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/floorplan.tcl

$(eval $(call itp_stamp,macros,$(ITP_FLOW)/1_floorplan.odb $(ITP_SCRIPTS)/macros.tcl $(ITP_COMMON)))
$(ITP_FLOW)/2_macros.odb: $(ITP_HASH)/macros.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/macros.tcl

$(eval $(call itp_stamp,pins,$(ITP_FLOW)/2_macros.odb $(ITP_SCRIPTS)/pins.tcl $(ITP_COMMON)))
$(ITP_FLOW)/3_pins.odb: $(ITP_HASH)/pins.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/pins.tcl

# Rows are cut around the macros before the grid, so rails stop at them
$(eval $(call itp_stamp,taps,$(ITP_FLOW)/3_pins.odb $(ITP_SCRIPTS)/taps.tcl $(ITP_COMMON)))
$(ITP_FLOW)/4_taps.odb: $(ITP_HASH)/taps.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/taps.tcl

$(eval $(call itp_stamp,pdn,$(ITP_FLOW)/4_taps.odb $(ITP_SCRIPTS)/pdn.tcl $(ITP_COMMON)))
$(ITP_FLOW)/5_pdn.odb: $(ITP_HASH)/pdn.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/pdn.tcl

floorplan: $(ITP_FLOW)/5_pdn.odb

# Scan and placement
$(eval $(call itp_stamp,scan,$(ITP_FLOW)/5_pdn.odb $(ITP_SCRIPTS)/scan_swap.tcl $(ITP_SCRIPTS)/scan.tcl $(ITP_COMMON)))
$(ITP_FLOW)/6_scan.odb: $(ITP_HASH)/scan.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/scan_swap.tcl

$(eval $(call itp_stamp,global,$(ITP_FLOW)/6_scan.odb $(ITP_SCRIPTS)/global_place.tcl $(ITP_COMMON) $(ITP_SDC)))
$(ITP_FLOW)/7_global.odb: $(ITP_HASH)/global.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/global_place.tcl

$(eval $(call itp_stamp,place,$(ITP_FLOW)/7_global.odb $(ITP_SCRIPTS)/place.tcl $(ITP_SCRIPTS)/scan.tcl \
  $(ITP_SCRIPTS)/clock_gates.tcl $(ITP_SCRIPTS)/spares.tcl $(ITP_COMMON) $(ITP_SDC)))
$(ITP_FLOW)/place.odb: $(ITP_HASH)/place.sha256
	$(ITP_OPENROAD) $(ITP_SCRIPTS)/place.tcl

# Timing in each mode, with the clock gates at both corners
$(ITP_FLOW)/reports/timing_%.txt: $(ITP_FLOW)/place.odb $(ITP_SCRIPTS)/report.tcl $(ITP_ROOT)/constraints/%.sdc \
  $(ITP_SCRIPTS)/late.tcl $(ITP_COMMON)
	$(call itp_openroad,ITP_MODE=$* ITP_DB=$<) $(ITP_SCRIPTS)/report.tcl

place: $(ITP_FLOW)/place.odb $(ITP_FLOW)/reports/timing_func.txt $(ITP_FLOW)/reports/timing_shift.txt

# Checks of the placed design
check-floorplan: $(ITP_FLOW)/place.odb
	$(call itp_openroad,ITP_DB=$< ITP_FLOORPLAN_DB=$(ITP_FLOW)/1_floorplan.odb ITP_SETTINGS=$(ITP_SETUP)/tech.tcl) \
	  $(ITP_ROOT)/scripts/check_floorplan.tcl
	$(call itp_openroad,ITP_DB=$<) $(ITP_ROOT)/scripts/check_scan.tcl
	$(call itp_openroad,ITP_DB=$<) $(ITP_ROOT)/scripts/check_spares.tcl

# The checks, each on its bad input, must fail for the reason the input shows
check-flow-cases: $(ITP_SETUP)/tech.tcl $(ITP_FLOW)/place.odb
	cd $(ITP_ROOT) && python3 flow/setup/check_setup.py tests/cases/check_setup_low_rc > $(ITP_FLOW)/reports/case_setup.txt 2>&1; \
	  grep "FAIL M3 R" $(ITP_FLOW)/reports/case_setup.txt
	$(call itp_openroad,ITP_DB=$(ITP_FLOW)/place.odb ITP_SETTINGS=$(ITP_ROOT)/tests/cases/check_floorplan_wrong_layer.tcl) \
	  $(ITP_ROOT)/scripts/check_floorplan.tcl > $(ITP_FLOW)/reports/case_floorplan.txt 2>&1; \
	  grep "FAIL signal routing ends on M7" $(ITP_FLOW)/reports/case_floorplan.txt
	$(call itp_openroad,ITP_DB=$(ITP_ROOT)/tests/cases/check_scan_mixed_chain.v) \
	  $(ITP_ROOT)/scripts/check_scan.tcl > $(ITP_FLOW)/reports/case_scan.txt 2>&1; \
	  grep "FAIL chain 7 holds one domain" $(ITP_FLOW)/reports/case_scan.txt
	cd $(ITP_ROOT) && ITP_FLOORPLAN_DB=$(ITP_FLOW)/1_floorplan.odb ITP_CASE_DB=$(ITP_FLOW)/case_outline.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_floorplan_outline.tcl
	$(call itp_openroad,ITP_DB=$(ITP_FLOW)/place.odb ITP_FLOORPLAN_DB=$(ITP_FLOW)/case_outline.odb) \
	  $(ITP_ROOT)/scripts/check_floorplan.tcl > $(ITP_FLOW)/reports/case_outline.txt 2>&1; \
	  grep "FAIL utilization at the floorplan" $(ITP_FLOW)/reports/case_outline.txt
	cd $(ITP_ROOT) && ITP_DB=$(ITP_FLOW)/place.odb ITP_CASE_DB=$(ITP_FLOW)/case_spares.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_spares_gap.tcl
	$(call itp_openroad,ITP_DB=$(ITP_FLOW)/case_spares.odb) \
	  $(ITP_ROOT)/scripts/check_spares.tcl > $(ITP_FLOW)/reports/case_spares.txt 2>&1; \
	  grep "FAIL farthest register from a spare flop" $(ITP_FLOW)/reports/case_spares.txt
	@rm -rf $(ITP_FLOW)/case_channel; mkdir -p $(ITP_FLOW)/case_channel
	ln -s $(ITP_FLOW)/1_floorplan.odb $(ITP_FLOW)/case_channel/1_floorplan.odb
	$(call itp_openroad,ITP_FLOW=$(ITP_FLOW)/case_channel ITP_CHANNEL_ROWS="14.040 14.256") \
	  $(ITP_SCRIPTS)/macros.tcl > $(ITP_FLOW)/reports/case_channel.txt 2>&1; \
	  grep "FAIL the cache channel needs" $(ITP_FLOW)/reports/case_channel.txt
	test ! -e $(ITP_FLOW)/case_channel/2_macros.odb
	@echo "flow: each check failed on its bad input"

# Clock tree, routing and the final database, each stage at a fixed thread
# count so that runs repeat exactly
ITP_LATE_THREADS ?= 8
itp_late = cd $(ITP_ROOT) && $(ITP_ENV) ITP_THREADS=$(ITP_LATE_THREADS) $(1) \
  openroad -no_init -no_splash -threads $(ITP_LATE_THREADS) -exit
ITP_LATE := $(ITP_SCRIPTS)/late.tcl $(ITP_COMMON)

.PHONY: cts route eco gds

# Shift mode of each stage in a session of its own. A session holds one
# mode's constraints, and the port budgets of a second SDC cannot replace
# the first's.
define itp_shift_rule
$(ITP_FLOW)/reports/$(1)_shift.txt: $(ITP_FLOW)/$(1).odb $(ITP_SCRIPTS)/stage_shift.tcl $(ITP_LATE) \
  $(ITP_ROOT)/constraints/shift.sdc
	$$(call itp_late,ITP_STAGE=$(1)) $(ITP_SCRIPTS)/stage_shift.tcl
endef
ITP_STAGE_SHIFT := $(foreach stage,cts grt route final,$(ITP_FLOW)/reports/$(stage)_shift.txt)
$(foreach stage,cts grt route final,$(eval $(call itp_shift_rule,$(stage))))

# A metal-only change keeps its base's stages and has no tree or route of
# its own
ifneq ($(ITP_METAL_ONLY),1)
$(eval $(call itp_stamp,cts,$(ITP_FLOW)/place.odb $(ITP_SCRIPTS)/cts.tcl $(ITP_SCRIPTS)/clock_gates.tcl $(ITP_LATE) $(ITP_SDC)))
$(ITP_FLOW)/cts.odb: $(ITP_HASH)/cts.sha256
	$(call itp_late) $(ITP_SCRIPTS)/cts.tcl
cts: $(ITP_FLOW)/cts.odb $(ITP_FLOW)/reports/cts_shift.txt

$(eval $(call itp_stamp,grt,$(ITP_FLOW)/cts.odb $(ITP_SCRIPTS)/grt.tcl $(ITP_LATE) $(ITP_SDC)))
$(ITP_FLOW)/grt.odb: $(ITP_HASH)/grt.sha256
	$(call itp_late) $(ITP_SCRIPTS)/grt.tcl

$(eval $(call itp_stamp,route,$(ITP_FLOW)/grt.odb $(ITP_SCRIPTS)/drt.tcl $(ITP_LATE) $(ITP_SDC)))
$(ITP_FLOW)/route.odb: $(ITP_HASH)/route.sha256
	$(call itp_late) $(ITP_SCRIPTS)/drt.tcl
route: $(ITP_FLOW)/route.odb $(ITP_FLOW)/reports/route_shift.txt

$(eval $(call itp_stamp,eco,$(ITP_FLOW)/route.odb $(ITP_SCRIPTS)/eco.tcl $(ITP_LATE) $(ITP_SDC)))
# Up to three ECO rounds, each routed and extracted, until one finds
# nothing to repair. A round whose route stopped saves its database and
# routes again in a new session, as many times as eco.tcl allows.
$(ITP_FLOW)/final.odb: $(ITP_HASH)/eco.sha256
	@for round in 1 2 3; do \
	  $(call itp_late,ITP_ECO_ROUND=$$round) $(ITP_SCRIPTS)/eco.tcl || exit 1; \
	  while grep -q "route again" $(ITP_FLOW)/reports/eco_round.txt; do \
	    $(call itp_late,ITP_ECO_ROUND=$$round ITP_ECO_RESUME=1) $(ITP_SCRIPTS)/eco.tcl || exit 1; \
	  done; \
	  if grep -q clean $(ITP_FLOW)/reports/eco_round.txt; then break; fi; \
	done
# The last ECO round writes the final extraction with the database
$(ITP_FLOW)/final.spef: $(ITP_FLOW)/final.odb ;
eco: $(ITP_FLOW)/final.odb
else
$(ITP_FLOW)/final.odb $(ITP_FLOW)/final.spef $(ITP_FLOW)/final.def: ;
endif

# Stream the final DEF with the platform's layer map, cells kept as instances
$(eval $(call itp_stamp,gds,$(ITP_FLOW)/final.odb $(ITP_ROOT)/scripts/stream_gds.py))
$(ITP_FLOW)/final.gds: $(ITP_HASH)/gds.sha256
	cd $(ITP_ROOT) && $(PYTHON_EXE) scripts/stream_gds.py --def $(ITP_FLOW)/final.def \
	  --out $@ --picture $(ITP_FLOW)/reports/final.png
gds: $(ITP_FLOW)/final.gds

# Whole sign-off of the release's layout in $(ITP_FLOW): at the
# specification's period (signoff/itp.toml) and at the 1.0 GHz grade
# (signoff/itp_1ghz.toml), then the project's own checks. Every run and
# check goes ahead even when another fails.
.PHONY: signoff signoff-own check-signoff-cases own-scan-shift own-reset-outputs own-stages own-rc
ITP_SIGNOFF_STATUS := $(ITP_ROOT)/build/signoff/status.txt
signoff: final views defaults
	@mkdir -p $(dir $(ITP_SIGNOFF_STATUS)); rm -f $(ITP_SIGNOFF_STATUS)
	cd $(ITP_ROOT) && signoff run signoff/itp.toml --out build/signoff/full -j 8 $(SIGNOFF_ARGS); \
	  echo "specification $$?" >> $(ITP_SIGNOFF_STATUS)
	cd $(ITP_ROOT) && signoff run signoff/itp_1ghz.toml --out build/signoff/grade -j 8 $(SIGNOFF_ARGS); \
	  echo "grade $$?" >> $(ITP_SIGNOFF_STATUS)
# make -n still runs a line that calls make, so that line writes no status
# on a dry run
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) signoff-own; status=$$?; \
	  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),:,echo "own $$status" >> $(ITP_SIGNOFF_STATUS))
	@sed 's/^/signoff: exit status /' $(ITP_SIGNOFF_STATUS)
	@test "$$(grep -cx '[a-z]* 0' $(ITP_SIGNOFF_STATUS))" -eq 3

signoff-own: own-scan-shift own-reset-outputs own-stages own-rc check-views
own-scan-shift: views
	cd $(ITP_ROOT) && python3 scripts/check_scan_shift.py --netlist $(ITP_VIEWS)/itp.v \
	  --chains $(ITP_FLOW)/reports/scan_chains.txt --work $(ITP_FLOW)/sim/scan
own-reset-outputs: views
	cd $(ITP_ROOT) && python3 scripts/check_reset_outputs.py --netlist $(ITP_VIEWS)/itp.v --work $(ITP_FLOW)/sim/reset
own-stages: final $(ITP_FLOW)/reports/timing_func.txt $(ITP_FLOW)/reports/timing_shift.txt
	cd $(ITP_ROOT) && python3 scripts/check_stages.py $(ITP_FLOW)/reports
own-rc: $(ITP_FLOW)/reports/rc_causes.txt
	cd $(ITP_ROOT) && python3 scripts/check_rc.py

# Global-route capacitance against the routed extraction: the per-layer
# table, and the nets outside the band split by cause
$(ITP_FLOW)/reports/rc_correlation.txt: $(ITP_FLOW)/route.odb $(ITP_ROOT)/scripts/check_rc.py
	cd $(ITP_ROOT) && python3 scripts/check_rc.py --table-only
$(ITP_FLOW)/reports/rc_guides.txt: $(ITP_FLOW)/grt.odb $(ITP_ROOT)/scripts/rc_guides.tcl
	cd $(ITP_ROOT) && ITP_DB=$< ITP_OUT=$@ openroad -no_init -no_splash -exit scripts/rc_guides.tcl
$(ITP_FLOW)/reports/rc_causes.txt: $(ITP_FLOW)/reports/rc_guides.txt $(ITP_FLOW)/reports/rc_correlation.txt \
  $(ITP_ROOT)/scripts/rc_causes.py
	cd $(ITP_ROOT) && python3 scripts/rc_causes.py

# Study: the routed layout with grounded fill kept one free track from
# signal wires, extracted and compared with the same estimate, once as
# wires of VSS and once as fill objects, which OpenRCX does not see. The
# fill is not drawn legally or tied to VSS, so it stays out of the layout.
ITP_STUDY := $(ITP_FLOW)/study
.PHONY: rc-study-fill
rc-study-fill: $(ITP_FLOW)/reports/rc_causes.txt
	@mkdir -p $(ITP_STUDY)
	cd $(ITP_ROOT) && python3 scripts/rc_fill_study.py --keep-off 1 --setup $(ITP_SETUP)/tech.tcl --out $(ITP_STUDY)/fill.tcl
	for kind in wires objects; do \
	  cd $(ITP_ROOT) && ITP_SETUP=$(ITP_SETUP) ITP_DB=$(ITP_FLOW)/route.odb ITP_FILL=$(ITP_STUDY)/fill.tcl ITP_FILL_KIND=$$kind \
	    ITP_SPEF=$(ITP_STUDY)/fill_$$kind.spef openroad -no_init -no_splash -threads $(ITP_THREADS) -exit \
	    scripts/rc_fill_extract.tcl || exit 1; \
	  python3 scripts/check_rc.py --rcx $(ITP_STUDY)/fill_$$kind.spef --table $(ITP_STUDY)/rc_correlation_$$kind.txt \
	    --table-only || exit 1; \
	done
	cd $(ITP_ROOT) && python3 scripts/rc_causes.py --rcx $(ITP_STUDY)/fill_wires.spef --table $(ITP_STUDY)/rc_causes.txt

# Study: the estimate raised by the neighbours that each net's routing cells
# hold, with the extraction rules' capacitance alone and between two wires
.PHONY: rc-study-neighbour
rc-study-neighbour: $(ITP_FLOW)/reports/rc_correlation.txt
	@mkdir -p $(ITP_STUDY)
	cd $(ITP_ROOT) && ITP_DB=$(ITP_FLOW)/grt.odb ITP_OUT=$(ITP_STUDY)/occupancy.txt \
	  openroad -no_init -no_splash -exit scripts/rc_occupancy.tcl
	cd $(ITP_ROOT) && python3 scripts/rc_neighbour_study.py --occupancy $(ITP_STUDY)/occupancy.txt \
	  --rules $$(sed -n 's/^set tech(platform_dir) //p' $(ITP_SETUP)/tech.tcl)/rcx_patterns.rules \
	  --table $(ITP_STUDY)/rc_neighbour.txt

# Each own check must fail on its bad input
check-signoff-cases: check-views-case
	cd $(ITP_ROOT) && ! python3 scripts/check_scan_shift.py --netlist tests/cases/check_scan_shift_broken/itp.v \
	  --chains tests/cases/check_scan_shift_broken/scan_chains.txt --work build/flow/sim/case_scan
	cd $(ITP_ROOT) && ! python3 scripts/check_reset_outputs.py --netlist tests/cases/check_reset_outputs_x/itp.v \
	  --work build/flow/sim/case_reset
	@mkdir -p $(ITP_FLOW)/reports
	cd $(ITP_ROOT) && ! python3 scripts/check_stages.py tests/cases/check_stages_margin \
	  > $(ITP_FLOW)/reports/case_stages_margin.txt && \
	  grep "FAIL grt slow setup WNS 9.0 ps >= margin 15 ps" $(ITP_FLOW)/reports/case_stages_margin.txt
	cd $(ITP_ROOT) && ! python3 scripts/check_stages.py tests/cases/check_stages_gating \
	  > $(ITP_FLOW)/reports/case_stages_gating.txt && \
	  grep "FAIL cts shift fast clock gating hold WNS -2.4 ps >= 0 ps" $(ITP_FLOW)/reports/case_stages_gating.txt
	cd $(ITP_ROOT) && ! python3 scripts/check_stages.py tests/cases/check_stages_outline \
	  > $(ITP_FLOW)/reports/case_stages_outline.txt && \
	  grep "FAIL floorplan utilization 51.00% in 52..54%" $(ITP_FLOW)/reports/case_stages_outline.txt
	cd $(ITP_ROOT) && ! python3 scripts/check_rc.py --grt tests/cases/check_rc_scaled/grt.spef \
	  --rcx tests/cases/check_rc_scaled/rcx.spef --def tests/cases/check_rc_scaled/route.def \
	  --table build/flow/reports/case_rc.txt
	cd $(ITP_ROOT) && python3 scripts/rc_causes.py --grt tests/cases/check_rc_scaled/grt.spef \
	  --rcx tests/cases/check_rc_scaled/rcx.spef --def tests/cases/check_rc_scaled/route.def \
	  --guides tests/cases/rc_causes_truncated/guides.txt --table build/flow/reports/case_rc_causes.txt \
	  2>&1 | grep "guides.txt is incomplete"
	@echo "flow: each own sign-off check failed on its bad input"
