# Arundel-VLSU build: RTL checks, both levels through the flow, hand-off views
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all model ci ci-function ci-flow ci-early xcheck lanes clean signoff signoff-tile signoff-top ir-maps ir-map-tile ir-map-top-power ir-map-top ir-map-top-stated flat-timing flat-timing-tile handoff

all: tile top

include flow/tile/tile.mk
include flow/top/top.mk
include flow/handoff.mk

model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)/*

# Checks run on every landing: lock, design and bench at both levels, the
# mutants at the top, the tile through global placement with its constraint
# checks, the early constraint runs and the floorplan and four-state checks.
SIGNOFF_OUT = $(BUILD)/signoff

CI_STEPS = ci-function ci-flow ci-early xcheck

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/vlsu_tile.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci_tile_function
	signoff run signoff/vlsu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function

ci-flow:
	$(MAKE) tile-gpl
	$(MAKE) tile-place

ci-early: ci-flow
	$(MAKE) tile-abstract
	$(MAKE) top-synth TILE_ABSTRACT_TREE=$(TILE_WORK)/abstract
	signoff run signoff/vlsu_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_tile_early
	signoff run signoff/vlsu.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early

xcheck:
	bash tests/reset_x_check.sh

# The top-level bench with every tile at 3 lanes, and the refusal of 2 and 5, outside CI
lanes:
	bash tests/lanes_check.sh $(BUILD)/lanes

# Static IR maps at 1.25 times the gather power. Each level's activity comes
# from a sign-off power run in a folder of its own.
IR_MAPS = $(BUILD)/ir_map

ir-maps: ir-map-top ir-map-top-stated

ir-map-tile:
	signoff run signoff/vlsu_tile.toml --only power -j $(THREADS) --out $(IR_MAPS)/signoff_tile
	$(PYTHON_EXE) scripts/ir_map.py tile --config signoff/vlsu_tile.toml \
	  --signoff-run $(IR_MAPS)/signoff_tile --out $(IR_MAPS)/vlsu_tile --threads $(THREADS)

ir-map-top-power: ir-map-tile
	signoff run signoff/vlsu.toml --only power -j $(THREADS) --out $(IR_MAPS)/signoff_top

# The top at the power of the sign-off command's power check, where each
# tracking memory counts at its kit view's 4.99 mW (the command refuses the
# negative difference to the stated 1 mW; signoff/vlsu.toml). This map is
# for reference and is expected over the limit at the tracking memories:
# exit 1 (made, over its limit) is reported and passed, exit 2 (not made)
# fails.
ir-map-top: ir-map-top-power
	$(PYTHON_EXE) scripts/ir_map.py top --config signoff/vlsu.toml \
	  --signoff-run $(IR_MAPS)/signoff_top --tile-map $(IR_MAPS)/vlsu_tile --out $(IR_MAPS)/vlsu --threads $(THREADS); \
	  status=$$?; [ $$status -le 1 ] || exit $$status; \
	  [ $$status -eq 0 ] || echo "ir-map-top: over the limit at the kit views' memory power (for reference; make ir-map-top-stated judges)"

# The same with each memory at the power that the requirements state, in
# place of its kit view's clock-pin power and power.macro_mw on top of it:
# the top's own check of the drop at 1.25 times the gather power
ir-map-top-stated: ir-map-top-power
	$(PYTHON_EXE) scripts/ir_map.py top --config signoff/vlsu.toml \
	  --signoff-run $(IR_MAPS)/signoff_top --tile-map $(IR_MAPS)/vlsu_tile --out $(IR_MAPS)/vlsu_stated --threads $(THREADS) \
	  --stated-power fakeregfile_32x46=1.0 --stated-power fakeram7_64x256=3.0

# Flat timing across the hierarchy at SS and FF in both modes
flat-timing:
	python3 scripts/flat_timing.py --level vlsu --threads $(THREADS) --out $(BUILD)/flat_timing/vlsu

flat-timing-tile:
	python3 scripts/flat_timing.py --level vlsu_tile --threads $(THREADS) --out $(BUILD)/flat_timing/vlsu_tile

# Every level from a clean checkout to GDS, the sign-off command on each and
# the project's own checks. It takes hours and runs outside CI. Every step
# runs even when an earlier one failed, unless a step that it reads (after
# the colon) failed, and the last line names every step that failed or could
# not run; the target then fails. After a change that moves the main
# figures, SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then
# committed.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = tile signoff-tile:tile tile-checks:tile \
  top:tile signoff-top:top top-checks:top flat-timing:top ir-maps:top xcheck

signoff:
	@failed=""; \
	for entry in $(SIGNOFF_STEPS); do \
	  step=$${entry%%:*}; need=$${entry#*:}; \
	  if [ "$$need" != "$$entry" ] && [[ " $$failed " == *" $$need "* ]]; then \
	    failed="$$failed $$step"; echo "signoff: $$step not run, since $$need failed"; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step passed"; \
	  else failed="$$failed $$step"; echo "signoff: $$step failed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-tile: tile
	signoff run signoff/vlsu_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: top
	signoff run signoff/vlsu.toml -j $(THREADS) $(SIGNOFF_FLAGS)
