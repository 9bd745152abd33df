# ITP power reports

ITP_POWER := $(ITP_ROOT)/build/power
POWER_SIGNOFF ?= $(ITP_ROOT)/build/signoff/full
POWER_DB ?= $(ITP_FLOW)/final.odb

.PHONY: power-split enable-activity check-power-cases

# Power of a sign-off run by group, unit and register bank. It reads the
# sign-off folder and the database as they stand, so it rebuilds nothing.
power-split:
	cd $(ITP_ROOT) && python3 scripts/power_split.py $(POWER_SIGNOFF) --db $(POWER_DB) --out $(ITP_POWER)

# Enable and value activity of each register bank and clock gate over the
# workload. ENABLE_GATES_ONLY=1 binds only the clock-gate and domain probes.
enable-activity:
	cd $(ITP_ROOT) && python3 scripts/enable_activity.py --out $(ITP_POWER) --work $(ITP_POWER)/enable_probe \
	  --threads $(ITP_THREADS) $(if $(ENABLE_GATES_ONLY),--gates-only)

# Each report must fail on its bad input
check-power-cases:
	sh tests/cases/power_split_truncated/run.sh $(POWER_SIGNOFF) $(POWER_DB)
	sh tests/cases/enable_activity_no_pass/run.sh
	@echo "power: each report failed on its bad input"
