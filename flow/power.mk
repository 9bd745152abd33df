# ITP power reports

ITP_POWER := $(ITP_ROOT)/build/power
POWER_SIGNOFF ?= $(ITP_ROOT)/build/signoff/full
POWER_DB ?= $(ITP_FLOW)/final.odb

.PHONY: power-split check-power-cases

# Power of a sign-off run by group, unit and register bank. It reads the
# sign-off folder and the database as they stand, so it rebuilds nothing.
power-split:
	cd $(ITP_ROOT) && python3 scripts/power_split.py $(POWER_SIGNOFF) --db $(POWER_DB) --out $(ITP_POWER)

# Each report must fail on its bad input
check-power-cases:
	sh tests/cases/power_split_truncated/run.sh $(POWER_SIGNOFF) $(POWER_DB)
	@echo "power: each report failed on its bad input"
