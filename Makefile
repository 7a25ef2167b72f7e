# Daydream-BRG build: bench, flow stages, own checks and sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
ODB_PLACED := $(BUILD)/flow/results/asap7/brg/base/3_place.odb
FINAL := $(BUILD)/flow/results/asap7/brg/eco
ODB_FINAL := $(FINAL)/6_final.odb
OPENROAD := openroad -exit -no_init -threads 8

export TMPDIR := /tmp

.PHONY: test model-test bench bench-mutants early latency picture \
        hold-area slvt reset-x scan-shift scan-timing clock-report signoff own-checks clean

# CI: everything that runs in about twenty minutes
test: model-test bench-mutants ci-place early
	@echo "make test: 4 passed, 0 failed"

model-test:
	python3 model/brg_model.py --selftest

bench:
	signoff run signoff/brg.toml --only lock,design,bench

# coverage joined at RTL freeze
bench-mutants:
	signoff run signoff/brg.toml --only lock,design,bench,coverage,mutants

early: ci-place
	signoff run signoff/brg.toml --early $(ODB_PLACED)

latency:
	bash tests/latency/run.sh

hold-area:
	BRG_ODB=$(ODB_FINAL) $(OPENROAD) scripts/hold_area.tcl

slvt:
	BRG_ODB=$(ODB_FINAL) $(OPENROAD) scripts/slvt_share.tcl

reset-x:
	bash tests/reset_x/run.sh

scan-shift:
	BRG_ODB=$${BRG_ODB:-$(wildcard $(ODB_FINAL))} bash tests/scan_shift/run.sh

.PHONY: first-stage-se
first-stage-se:
	BRG_ODB=$${BRG_ODB:-$(ODB_FINAL)} $(OPENROAD) scripts/first_stage_scan_enable.tcl

own-checks: latency hold-area slvt reset-x scan-shift first-stage-se scan-timing clock-report

# whole sign-off from a clean checkout: flow to GDS, the command, then every
# own check, each run even when another has failed
signoff: eco
	status=0; signoff run signoff/brg.toml || status=1; \
	$(MAKE) -k own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

include flow/flow.mk

# Pictures for the README: the routed layout from the flow's final report
# (ImageMagick), and the placement coloured by unit from the tree database
picture:
	convert $(BUILD)/flow/reports/asap7/brg/eco/final_all.webp.png -resize 1000x -colors 128 PNG8:runs/layout.png
	BRG_ODB=$(BUILD)/flow/results/asap7/brg/base/4_cts.odb BRG_BOXES=$(BUILD)/boxes.txt \
	  $(OPENROAD) scripts/placement_dump.tcl
	python3 scripts/placement_picture.py $(BUILD)/boxes.txt runs/placement.png

# scan-mode timing with scan_en free, on the routed database at each corner
scan-timing:
	for corner in SS TT FF; do \
	  BRG_ROOT=$(ROOT) BRG_ODB=$(ODB_FINAL) BRG_SPEF=$(FINAL)/6_final.spef \
	  BRG_CORNER=$$corner $(OPENROAD) scripts/scan_free_timing.tcl || exit 1; \
	done

# Clock tree figures of the final layout on its extracted parasitics, one
# session per corner, because a fast corner loaded beside a slow one gets
# the slow delays. Every corner is reported before the target fails.
clock-report:
	status=0; for corner in SS TT FF; do \
	  FLOW_HOME=$(FLOW_HOME) BRG_ROOT=$(ROOT) BRG_ODB=$(ODB_FINAL) BRG_SPEF=$(FINAL)/6_final.spef \
	  BRG_CORNER=$$corner $(OPENROAD) scripts/clock_final_report.tcl || status=1; \
	done; exit $$status
