# ITP hold-buffer report

ITP_HOLD_BUILD ?= $(ITP_ROOT)/build
ITP_HOLD_DB ?= $(ITP_HOLD_BUILD)/flow/final.odb
ITP_HOLD_SPEF ?= $(ITP_HOLD_BUILD)/flow/final.spef
ITP_HOLD_REPORTS ?= $(ITP_ROOT)/build/reports

.PHONY: hold-causes check-hold-cases

# Hold buffers of a final database by the path that each one repairs. It
# reads the database and its extraction as they stand, so it rebuilds
# nothing, and can read another build's (ITP_HOLD_BUILD).
hold-causes: $(ITP_SETUP)/tech.tcl
	$(call itp_openroad,ITP_HOLD_DB=$(ITP_HOLD_DB) ITP_HOLD_SPEF=$(ITP_HOLD_SPEF) ITP_HOLD_OUT=$(ITP_HOLD_REPORTS)) \
	  $(ITP_ROOT)/scripts/hold_causes.tcl

# The report must fail on each bad input
check-hold-cases: $(ITP_SETUP)/tech.tcl
	cd $(ITP_ROOT) && sh tests/cases/hold_causes_bad_inputs/run.sh $(ITP_HOLD_DB) $(ITP_HOLD_SPEF)
	@echo "hold: the report failed on each bad input"
