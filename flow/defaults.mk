# Flow defaults for later blocks

ITP_DEFAULTS       := $(ITP_ROOT)/flow/defaults
ITP_DEFAULTS_BUILT := $(ITP_ROOT)/build/defaults

.PHONY: defaults defaults-commit

# Build the defaults from the set-up and the final route's correlation table
defaults: $(ITP_SETUP)/tech.tcl $(ITP_FLOW)/reports/rc_correlation.txt
	rm -rf $(ITP_DEFAULTS_BUILT)
	cd $(ITP_ROOT) && python3 scripts/write_defaults.py --setup $(ITP_SETUP) \
	  --correlation $(ITP_FLOW)/reports/rc_correlation.txt --out $(ITP_DEFAULTS_BUILT)

# Replace the committed copies with the ones just built
defaults-commit: defaults
	mkdir -p $(ITP_DEFAULTS)
	rm -f $(ITP_DEFAULTS)/*
	cp $(ITP_DEFAULTS_BUILT)/* $(ITP_DEFAULTS)/
	@echo "defaults: copied $$(ls $(ITP_DEFAULTS_BUILT) | wc -l) files to flow/defaults"
