# Arundel-VLSU build: RTL checks, both levels through the flow, hand-off views
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all model ci ci-function ci-flow ci-early xcheck clean

all: tile top

include flow/tile/tile.mk
include flow/top/top.mk

model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)/*

# Checks run on every landing: lock, design and bench at both levels, the
# mutants at the top, the tile through global placement with its constraint
# checks, the early constraint runs and the floorplan and four-state checks.
SIGNOFF_OUT = $(BUILD)/signoff

ci: ci-function ci-flow ci-early xcheck

ci-function:
	signoff run signoff/vlsu_tile.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci_tile_function
	signoff run signoff/vlsu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function

ci-flow:
	$(MAKE) tile-gpl
	$(MAKE) tile-place

ci-early: ci-flow
	$(MAKE) tile-abstract
	$(MAKE) top-synth
	signoff run signoff/vlsu_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_tile_early
	signoff run signoff/vlsu.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early

xcheck:
	bash tests/reset_x_check.sh
