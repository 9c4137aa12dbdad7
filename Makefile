SHELL := /bin/bash
THREADS ?= 8
export THREADS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci signoff model bench-tile bench-port early-port early-tile own-tests clean

all: tile-place

include flow/flow.mk

# sign-off groups that need only the sources
bench-tile:
	signoff run signoff/tile.toml --only lock,design,bench --out build/signoff/ci-tile

bench-port:
	signoff run signoff/port.toml --only lock,design,bench --out build/signoff/ci-port

early-port: build/port/3_place.odb
	signoff run signoff/port.toml --early build/port/3_place.odb

early-tile: build/tile/1_synth.v
	signoff run signoff/tile.toml --early build/tile/1_synth.v

model:
	$(MAKE) -C model

ci:
	bash scripts/ci.sh

# both levels to GDS, the sign-off command on each, and the project's own scripts (hours)
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/port build/tile build/signoff
