# FEALE-ITP build

SHELL := /bin/bash
THREADS ?= 4
ITP_THREADS = $(THREADS)
export THREADS

.PHONY: all ci lock bench check-bench-cases limit-figures early final signoff leakage clean

all: place

include flow/flow.mk
include flow/views.mk
include flow/defaults.mk
include flow/power.mk
include flow/hold.mk
include flow/eco.mk
include flow/ports.mk

# The release's layout in every layer, with a shift-mode report of each stage
final: $(ITP_FLOW)/final.odb $(ITP_FLOW)/final.gds $(ITP_STAGE_SHIFT)

# sign-off groups run in CI
lock:
	signoff lock

bench:
	signoff run signoff/itp.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(THREADS)

# The bench must fail on each planted fault
check-bench-cases:
	sh tests/cases/bench_faults/run.sh
	sh tests/cases/bench_squash_early/run.sh
	sh tests/cases/bench_limit_faults/run.sh

# Walks started and L2 reads of the workload at several walk limits
limit-figures:
	sh scripts/limit_figures.sh

early: place
	signoff run signoff/itp.toml --early build/flow/place.odb --out build/signoff/early -j $(THREADS)

ci: bench check-port-cycles place check-floorplan check-flow-cases check-eco-patch early

# Leakage of the final layout at SS, by group and threshold flavour
LEAKAGE_DB ?= $(ITP_FLOW)/final.odb
leakage: $(ITP_SETUP)/tech.tcl
	$(call itp_openroad,ITP_LEAK_DB=$(LEAKAGE_DB) ITP_LEAK_OUT=$(ITP_FLOW)/reports/leakage.txt) scripts/leakage.tcl
	cat $(ITP_FLOW)/reports/leakage.txt

clean:
	rm -rf build/flow build/eco build/eco-trial build/eco-large build/setup build/signoff
