# FEALE-ITP build

SHELL := /bin/bash
THREADS ?= 4
ITP_THREADS = $(THREADS)
export THREADS

.PHONY: all ci lock bench check-bench-cases limit-figures early final signoff clean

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

ci: bench place check-floorplan check-flow-cases check-eco-patch early

clean:
	rm -rf build/flow build/eco build/eco-trial build/eco-large build/setup build/signoff
