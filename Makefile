# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3

.PHONY: all ci test model-test function early signoff clean pictures

all: shard-place top-place

include flow/shard.mk
include flow/top.mk
include flow/sims.mk
include flow/timing.mk
include flow/targets.mk
include flow/handoff.mk
include flow/report.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

test: model-test function

model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/ctu_shard.toml --only lock,design,bench,mutants,coverage --out build/signoff/ctu_shard.function
	signoff run signoff/ctu_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ctu_top.function

# Early checks need only the placed shard and its views.
early: VIEW_STAGE = place
early: shard-place top-synth
	signoff run signoff/ctu_shard.toml --early build/ctu_shard/place.odb
	signoff run signoff/ctu_top.toml --early build/ctu_top/synth.v

# ----------------------------------------------------------------------------
# Full build to GDS, sign-off and own checks (hours)
# ----------------------------------------------------------------------------

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/ctu_shard build/ctu_top build/signoff build/signoff_all build/ci build/sims \
	    build/flat_timing build/clock_report build/clock_report.txt build/clock_report.json build/targets \
	    build/handoff build/clock_hold_report

# ----------------------------------------------------------------------------
# Layout pictures for the README (generated, committed)
# ----------------------------------------------------------------------------

pictures: shard-final top-final
	mkdir -p doc/images
	openroad -python scripts/layout_image.py build/ctu_shard/final.odb doc/images/ctu_shard_final.png 300 > build/pictures.log 2>&1
	openroad -python scripts/layout_image.py build/ctu_top/final.odb doc/images/ctu_top_final.png 900 >> build/pictures.log 2>&1
