# Release 1.2: the TE polarity setting, as a functional ECO on release 1.1's
# final database. The release's RTL, bench and flow stay as they are, so make
# still rebuilds release 1.1. The patches in eco/eco1 are applied to a copy
# under build/eco1/src, which is synthesised with the release's script and
# settings in a flow folder of its own.

ECO1_SRC := $(BUILD)/eco1/src
ECO1_PATCHES := $(sort $(wildcard $(ROOT)/eco/eco1/*.patch))
ECO1_SYNTH_WORK := $(BUILD)/eco1/flow
ECO1_SYNTH := $(ECO1_SYNTH_WORK)/results/asap7/brg/base/1_2_yosys.v
ECO1_FILES = python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))'

.PHONY: eco1-src eco1-synth eco1-bench eco1-bench-mutants

# patched copy, with its bench cases written by its own model
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_SRC)/tests/cases

# The copy's synthesis reruns only when the content of the release's RTL,
# the RTL patch, the copy's file list or the synthesis settings changes.
ECO1_PATCHED_SYNTH := $(ECO1_SYNTH_WORK)/results/asap7/brg/base/1_synth.odb
$(call flow_stamp,eco1_synth,$(FLOW_RTL) $(ROOT)/eco/eco1/rtl.patch $(ROOT)/eco/eco1/design.patch $(FLOW_SDC) $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/parasitics.tcl,synthesis)
eco1-synth: $(ECO1_PATCHED_SYNTH)
ifneq ($(abspath $(FLOW_WORK)),$(ECO1_SYNTH_WORK))
$(ECO1_PATCHED_SYNTH): $(FLOW_STAMPS)/eco1_synth.sum
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO1_SYNTH_WORK) \
	  BRG_VERILOG_FILES="$$($(ECO1_FILES) $(ECO1_SRC)/design.json $(ROOT))"
endif

eco1-bench: eco1-src
	signoff run signoff/brg_eco1.toml --only lock,design,bench

eco1-bench-mutants: eco1-src
	signoff run signoff/brg_eco1.toml --only lock,design,bench,coverage,mutants

# The ECO on release 1.1's final database, as flow variant eco1: the patch
# from the two syntheses (eco/eco1/cones.py), its edit (eco/eco1/eco1.tcl),
# the release's route of the changed nets with every other wire kept
# (flow/eco_route.tcl), the final report and GDS, then repairs of setup, hold
# and slew on that extraction in func and in scan mode, routed the same way,
# while they change anything. The stage fails as the release's does: on a
# router violation left by the last pass, or on slew, capacitance or fanout
# over its limit at any corner.
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/brg/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/brg/eco1
ECO1_REPORTS = $(FLOW_WORK)/reports/asap7/brg/eco1
ECO1_RELEASE_SYNTH = $(FLOW_RESULTS)/1_synth.odb
ECO1_RUN = $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ROOT)/eco/eco1/eco1.tcl
ECO1_EXTRACT = $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl
ECO1_ROUTE_PASS = $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl \
	RUN_LOG_NAME_STEM=$(1)_route$(2) BRG_ECO_IN=$(3) BRG_ECO_OUT=5_route BRG_ECO_PASS=$(2) \
	BRG_ECO_ROUTE_PASSES=$(BRG_ECO_ROUTE_PASSES)
ECO1_ROUTE = ( $(call ECO1_ROUTE_PASS,$(1),1,$(2)) || exit 1; \
  pass=1; before=; \
  while :; do \
    report=$(ECO1_REPORTS)/5_eco_route_drc_5_route_$$pass.rpt; \
    [ -f $$report ] || { echo "ECO1 route: no report $$report" >&2; exit 1; }; \
    left=$$(grep -c '^violation type:' $$report); \
    [ "$$left" -eq 0 ] && break; \
    if [ $$pass -ge $(BRG_ECO_ROUTE_PASSES) ] || { [ -n "$$before" ] && [ $$left -ge $$before ]; }; then \
      echo "ECO1 route: $$left router violations left after pass $$pass ($$report)" >&2; exit 1; \
    fi; \
    before=$$left; pass=$$((pass + 1)); \
    $(call ECO1_ROUTE_PASS,$(1),$$pass,5_route) || exit 1; \
  done )
ECO1_FINAL = $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_DIR)/eco_names.tcl RUN_LOG_NAME_STEM=$(1)_names && \
	rm -f $(ECO1_RESULTS)/6_*.odb $(ECO1_RESULTS)/6_*.gds && \
	$(ORFS) FLOW_VARIANT=eco1 do-final do-gds
ECO1_CHECK = for corner in SS TT FF; do \
	  BRG_ROOT=$(ROOT) BRG_ODB=$(ECO1_RESULTS)/6_final.odb BRG_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  BRG_CORNER=$$corner openroad -no_splash -exit -threads $(FLOW_CORES) \
	  -log $(ECO1_LOGS)/electrical_$$corner.log $(ROOT)/scripts/electrical_check.tcl || exit 1; \
	done
BRG_ECO1_ROUNDS ?= 3
$(call flow_stamp,eco1,$(ROOT)/eco/eco1.mk $(addprefix $(ROOT)/eco/eco1/,cones.py sources.txt eco1.tcl scan_insert.tcl) \
  $(wildcard $(ROOT)/eco/eco1/marker_nets.txt) $(FLOW_SDC) \
  $(ROOT)/constraints/brg_scan_free.sdc $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_slew.tcl \
  $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_names.tcl $(FLOW_DIR)/layer_rc.tcl $(ROOT)/scripts/electrical_check.tcl,routing|timing ECO)

.PHONY: eco1
eco1: $(ECO1_RESULTS)/6_final.odb

$(ECO1_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco1.sum $(ECO1_PATCHED_SYNTH)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	rm -f $(ECO1_RESULTS)/*.odb $(ECO1_RESULTS)/*.gds $(ECO1_LOGS)/electrical_*.log $(ECO1_RESULTS)/eco1_*
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco1_in.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO1_RESULTS)/5_eco1_in.spef
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	openroad -python -exit -no_splash $(ROOT)/eco/eco1/cones.py $(ECO1_RELEASE_SYNTH) \
	  $(ECO1_PATCHED_SYNTH) $(ECO_RESULTS)/6_final.odb $(ROOT)/eco/eco1/sources.txt \
	  $(ECO1_RESULTS)/eco1_patch.json > $(ECO1_LOGS)/5_1_cones.log 2>&1 || { cat $(ECO1_LOGS)/5_1_cones.log; exit 1; }
	grep "^cones.py" $(ECO1_LOGS)/5_1_cones.log
	$(ECO1_RUN) RUN_LOG_NAME_STEM=5_2_eco1_edit BRG_ECO1_STEP=edit BRG_ECO1_PATCH=$(ECO1_RESULTS)/eco1_patch.json \
	  BRG_ECO1_REROUTE=$(wildcard $(ROOT)/eco/eco1/marker_nets.txt) \
	  BRG_ECO_IN=5_eco1_in BRG_ECO_OUT=5_eco1_edit
	$(call ECO1_ROUTE,5_3_eco1,5_eco1_edit)
	$(call ECO1_FINAL,5_4_eco1)
	round=0; \
	while :; do \
	  round=$$((round + 1)); \
	  cp $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_fix$${round}_in.odb && \
	  cp $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/5_fix$${round}_in.spef && \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=5_5_fix$${round}_func BRG_ECO1_STEP=repair BRG_ECO_MODE=func \
	    BRG_ECO_IN=5_fix$${round}_in BRG_ECO_OUT=5_fix$${round}_func && \
	  $(ECO1_EXTRACT) RUN_LOG_NAME_STEM=5_6_fix$${round}_extract BRG_ECO_IN=5_fix$${round}_func && \
	  $(ECO1_RUN) RUN_LOG_NAME_STEM=5_6_fix$${round}_scan BRG_ECO1_STEP=repair BRG_ECO_MODE=scan \
	    BRG_ECO_IN=5_fix$${round}_func BRG_ECO_OUT=5_fix$${round}_scan || exit 1; \
	  changed=$$(( $$(cat $(ECO1_RESULTS)/eco1_repair_func_nets.txt) + $$(cat $(ECO1_RESULTS)/eco1_repair_scan_nets.txt) )); \
	  echo "ECO1 repair round $$round: $$changed nets lost their wires"; \
	  if [ $$changed -eq 0 ]; then \
	    if ( $(ECO1_CHECK) ); then break; fi; \
	    echo "ECO1: electrical limits broken with nothing left to repair" >&2; exit 1; \
	  fi; \
	  if [ $$round -gt $(BRG_ECO1_ROUNDS) ]; then \
	    echo "ECO1: repairs still changing nets after $(BRG_ECO1_ROUNDS) rounds" >&2; exit 1; \
	  fi; \
	  $(call ECO1_ROUTE,5_7_fix$${round},5_fix$${round}_scan) && \
	  $(call ECO1_FINAL,5_8_fix$${round}) || exit 1; \
	done
