# FEALE-ITP build

SHELL := /bin/bash
THREADS ?= 4
ITP_THREADS = $(THREADS)
export THREADS

.PHONY: all ci lock bench early signoff clean

all: place

include flow/flow.mk

# sign-off groups run in CI
lock:
	signoff lock

bench:
	signoff run signoff/itp.toml --only lock,design,bench,mutants --out build/signoff/bench -j $(THREADS)

early: place
	signoff run signoff/itp.toml --early build/flow/place.odb --out build/signoff/early -j $(THREADS)

ci: bench place check-floorplan check-flow-cases early

clean:
	rm -rf build/flow build/setup build/signoff
