# Daydream-BRG build: bench, flow stages, own checks and sign-off

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
ODB_PLACED := $(BUILD)/flow/results/asap7/brg/base/3_place.odb
OPENROAD := openroad -exit -no_init -threads 8

# Final database: the routed layout after the timing ECO. The own checks and
# the hand-off read FINAL.
FINAL ?= $(BUILD)/flow/results/asap7/brg/eco
ODB_FINAL = $(FINAL)/6_final.odb
FINAL_DESIGN := design.json
SIGNOFF_NAME := brg

export TMPDIR := /tmp

.PHONY: test model-test bench bench-mutants early latency picture \
        hold-area slvt reset-x scan-shift scan-timing clock-report spares signoff \
        own-checks clean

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
	BRG_DESIGN=$(FINAL_DESIGN) bash tests/latency/run.sh

hold-area:
	BRG_ODB=$(ODB_FINAL) $(OPENROAD) scripts/hold_area.tcl

slvt:
	BRG_ODB=$(ODB_FINAL) $(OPENROAD) scripts/slvt_share.tcl

reset-x:
	BRG_DESIGN=$(FINAL_DESIGN) bash tests/reset_x/run.sh

scan-shift:
	BRG_ODB=$${BRG_ODB:-$(ODB_FINAL)} bash tests/scan_shift/run.sh

.PHONY: first-stage-se
first-stage-se:
	BRG_ODB=$${BRG_ODB:-$(ODB_FINAL)} $(OPENROAD) scripts/first_stage_scan_enable.tcl

own-checks: latency hold-area slvt reset-x scan-shift first-stage-se scan-timing clock-report spares

# spare groups on the final layout, as placed
spares:
	BRG_CHECK_ODB=$(ODB_FINAL) BRG_CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_spares.tcl

# Whole sign-off from a clean checkout: the flow to GDS and its timing ECO,
# the command (which writes runs/signoff.csv), then every own check on the
# final database, each run even when another has failed
signoff: eco
	status=0; signoff run signoff/brg.toml --record || status=1; \
	$(MAKE) -k own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

include flow/flow.mk

# Pictures for the README: the routed layout from the flow's final report
# (ImageMagick), the placement coloured by unit from the tree database, and
# the spare groups on the final layout
picture:
	convert $(BUILD)/flow/reports/asap7/brg/$(notdir $(FINAL))/final_all.webp.png -resize 1000x -colors 128 PNG8:runs/layout.png
	BRG_ODB=$(BUILD)/flow/results/asap7/brg/base/4_cts.odb BRG_BOXES=$(BUILD)/boxes.txt \
	  $(OPENROAD) scripts/placement_dump.tcl
	python3 scripts/placement_picture.py $(BUILD)/boxes.txt runs/placement.png
	BRG_ODB=$(ODB_FINAL) BRG_BOXES=$(BUILD)/boxes_final.txt $(OPENROAD) scripts/placement_dump.tcl
	python3 scripts/placement_picture.py $(BUILD)/boxes_final.txt runs/spares.png spares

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

# Hand-off views for the SoC from the final database, each read back by the
# tool that uses it. It never starts a flow run: without the database or its
# sign-off report it stops. Sessions and logs are under HANDOFF/readback.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
# modes that sign-off times, with their SDC; capture is held to the database
HANDOFF_SIGNOFF_SDCS := func=constraints/brg_func.sdc shift=constraints/brg_shift.sdc
HANDOFF_SIGNOFF_MODES := $(foreach pair,$(HANDOFF_SIGNOFF_SDCS),$(firstword $(subst =, ,$(pair))))
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads 4
HANDOFF_STA := sta -exit -no_init -no_splash -threads 4
HANDOFF_ENV = BRG_ROOT=$(ROOT) BRG_ODB=$(ODB_FINAL) BRG_SPEF=$(FINAL)/6_final.spef \
  BRG_PLATFORM=$(FLOW_HOME)/platforms/asap7 BRG_HANDOFF=$(HANDOFF)
HANDOFF_LOGS = $(HANDOFF)/readback

.PHONY: handoff pins-table
handoff:
	@for file in $(ODB_FINAL) $(FINAL)/6_final.spef $(FINAL)/6_final.gds $(HANDOFF_SIGNOFF_REPORT); do \
	  [ -f $$file ] || { echo "make handoff: no $$file. The final database comes from make $(notdir $(FINAL)) and its report from the sign-off run, which this target never starts." >&2; exit 1; }; \
	done
	@[ -n "$(HANDOFF)" ] || { echo "make handoff: HANDOFF is empty" >&2; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	cp $(FINAL)/6_final.gds $(HANDOFF)/brg.gds
	@# ASAP7 has one set of extraction rules, so every corner's SPEF is the same file.
	for corner in $(HANDOFF_CORNERS); do cp $(FINAL)/6_final.spef $(HANDOFF)/brg_$$corner.spef || exit 1; done
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/views.log; exit 1; }
	grep "^abstract" $(HANDOFF_LOGS)/views.log
	BRG_PINS_TABLE=$(HANDOFF)/pins_table.rst $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/pin_table.tcl \
	  > $(HANDOFF_LOGS)/pin_table.log 2>&1; status=$$?; grep -E "^(- |PIN_TABLE)" $(HANDOFF_LOGS)/pin_table.log; exit $$status
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOGS)/constraints_$${mode}_$$corner.log; \
	  BRG_CORNER=$$corner BRG_MODE=$$mode $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl > $$log 2>&1 \
	    || { grep -v STA-1212 $$log | tail -5; exit 1; }; \
	  grep "on the database" $$log; \
	done; done
	@# The nominal view of each corner gets the derates' margins on its checks.
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/timing_model_$$corner.log; \
	  BRG_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $$log 2>&1 \
	    || { grep -v STA-1212 $$log | tail -5; exit 1; }; \
	  log=$(HANDOFF_LOGS)/model_margin_$$corner.log; \
	  BRG_CORNER=$$corner $(HANDOFF_ENV) $(HANDOFF_STA) scripts/handoff/model_margin.tcl > $$log 2>&1 \
	    || { grep -E "^(- |HANDOFF)" $$log | head -20; exit 1; }; \
	  grep "^wrote" $$log; \
	done
	@# read-backs, each run even when another has failed
	status=0; \
	$(HANDOFF_PYTHON) scripts/handoff/check_layout.py $(HANDOFF)/brg.lef $(HANDOFF)/brg.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(HANDOFF_LOGS)/layout.log 2>&1 || status=1; \
	cat $(HANDOFF_LOGS)/layout.log; grep -q "^HANDOFF_LAYOUT PASS" $(HANDOFF_LOGS)/layout.log || status=1; \
	log=$(HANDOFF_LOGS)/netlist.log; \
	BRG_PLATFORM=$(FLOW_HOME)/platforms/asap7 BRG_HANDOFF=$(HANDOFF) \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_netlist.tcl > $$log 2>&1 || status=1; \
	grep -E "^(netlist |- |HANDOFF_NETLIST)" $$log; \
	grep -q "^HANDOFF_NETLIST PASS" $$log || { tail -3 $$log; status=1; }; \
	figures=$(HANDOFF_LOGS)/signoff_figures.txt; \
	$(HANDOFF_PYTHON) scripts/handoff/signoff_figures.py $(HANDOFF_SIGNOFF_REPORT) $$figures $(ODB_FINAL) $(ROOT) \
	  "$(HANDOFF_CORNERS)" $(HANDOFF_SIGNOFF_SDCS) > $(HANDOFF_LOGS)/signoff_figures.log 2>&1 || status=1; \
	cat $(HANDOFF_LOGS)/signoff_figures.log; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOGS)/timing_$${mode}_$$corner.log; \
	  case " $(HANDOFF_SIGNOFF_MODES) " in *" $$mode "*) from=signoff;; *) from=database;; esac; \
	  BRG_CORNER=$$corner BRG_MODE=$$mode BRG_WNS_FROM=$$from BRG_SIGNOFF_FIGURES=$$figures \
	    BRG_PLATFORM=$(FLOW_HOME)/platforms/asap7 BRG_HANDOFF=$(HANDOFF) \
	    $(HANDOFF_STA) scripts/handoff/check_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E "^($$mode |- |HANDOFF_TIMING)" $$log | head -20; \
	  grep -q "^HANDOFF_TIMING PASS" $$log || { tail -3 $$log; status=1; }; \
	done; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/model_$$corner.log; \
	  BRG_CORNER=$$corner BRG_PLATFORM=$(FLOW_HOME)/platforms/asap7 BRG_HANDOFF=$(HANDOFF) \
	    $(HANDOFF_STA) scripts/handoff/check_model.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(model |- |HANDOFF_MODEL)" $$log | head -20; \
	  grep -q "^HANDOFF_MODEL PASS" $$log || { tail -3 $$log; status=1; }; \
	done; \
	exit $$status

# doc/pins_table.rst from the final database
pins-table:
	BRG_ROOT=$(ROOT) BRG_ODB=$(ODB_FINAL) BRG_PINS_TABLE=$(ROOT)/doc/pins_table.rst \
	  $(HANDOFF_OPENROAD) scripts/handoff/pin_table.tcl
