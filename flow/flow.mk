# ORFS stages for brg, included by the top Makefile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BRG_ROOT ?= $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(BRG_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_CONFIG := $(FLOW_DIR)/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/brg/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/brg/eco
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/brg/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/brg/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform's list plus DFFHQx4, so that flops map to DFFHQNx1, which has
# a scan twin. It must be given on make's command line because the platform
# assigns it. Hold repair frees the HB*xp67 delay cells for itself
# (flow/cts_post.tcl); elsewhere the resizer would take them for buffers.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# RTL from design.json, unless BRG_VERILOG_FILES names other files
FLOW_RTL = $(or $(BRG_VERILOG_FILES),$(addprefix $(BRG_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BRG_ROOT)/design.json)))

ORFS = cd $(BRG_ROOT) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
       'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(if $(BRG_VERILOG_FILES),'BRG_VERILOG_FILES=$(BRG_VERILOG_FILES)')

# A stage runs again only when the content of its inputs changes: the RTL,
# the constraints, its hooks and its section of config.mk. Its stamp holds
# a digest of them and is rewritten only when the digest changes.
flow_section = awk -v stage='$(1)' '/^\# (design|synthesis|floorplan|placement|clock tree|routing|finishing|timing ECO)$$/ { section = substr($$0, 3) } section == "design" || section ~ "^(" stage ")$$"' $(FLOW_CONFIG)
define flow_stamp
$(shell mkdir -p $(FLOW_STAMPS) && \
  { cat $(2) | sha256sum; $(call flow_section,$(3)) | sha256sum; echo '$(FLOW_DONT_USE) $(BRG_VERILOG_FILES)'; } \
    > $(FLOW_STAMPS)/$(1).new.$$$$ 2>&1; \
  cmp -s $(FLOW_STAMPS)/$(1).new.$$$$ $(FLOW_STAMPS)/$(1).sum || mv $(FLOW_STAMPS)/$(1).new.$$$$ $(FLOW_STAMPS)/$(1).sum; \
  rm -f $(FLOW_STAMPS)/$(1).new.$$$$)
endef

FLOW_SDC = $(BRG_ROOT)/constraints/brg_flow.sdc $(BRG_ROOT)/constraints/brg_func.sdc
$(call flow_stamp,synth,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/parasitics.tcl,synthesis)
$(call flow_stamp,floorplan,$(FLOW_SDC) $(addprefix $(FLOW_DIR)/,floorplan.tcl pins.tcl \
  floorplan_post.tcl macros.tcl scan_stitch.tcl pdn.tcl pins/west.txt pins/east.txt pins/north.txt),floorplan)
$(call flow_stamp,place,$(FLOW_SDC) $(FLOW_DIR)/place_post.tcl $(FLOW_DIR)/place_session.tcl $(FLOW_DIR)/spares.tcl,placement)
$(call flow_stamp,cts,$(addprefix $(FLOW_DIR)/,cts_pre.tcl cts_post.tcl channel_registers.tcl clock_balance.tcl) $(BRG_ROOT)/scripts/clock_tree_report.tcl,clock tree)
$(call flow_stamp,route,$(FLOW_SDC),routing)
$(call flow_stamp,final,$(FLOW_DIR)/layer_rc.tcl,finishing)
$(call flow_stamp,eco,$(FLOW_SDC) $(FLOW_DIR)/flow.mk $(BRG_ROOT)/constraints/brg_scan_free.sdc $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_slew.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_names.tcl $(FLOW_DIR)/clock_trim.tcl $(FLOW_DIR)/clock_size.tcl $(FLOW_DIR)/layer_rc.tcl $(BRG_ROOT)/scripts/electrical_check.tcl $(BRG_ROOT)/scripts/eco_clock_check.sh $(BRG_ROOT)/scripts/clock_final_report.tcl,routing|timing ECO)

.PHONY: synth floorplan place cts route final eco
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
eco: $(ECO_RESULTS)/6_final.odb

# The scan netlist: every flop becomes SDFHx1 right after synthesis.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	BRG_SCAN_DB=$@ openroad -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/1_4_scan_swap.log \
	  $(FLOW_DIR)/scan_swap.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# When the floorplan is due as well, both run in one session, which saves
# reading the Liberty files at each of nine steps.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/place.sum
	if [ $(FLOW_RESULTS)/2_floorplan.odb -nt $(FLOW_STAMPS)/floorplan.sum ] && \
	   [ $(FLOW_RESULTS)/2_floorplan.odb -nt $(FLOW_RESULTS)/1_synth.odb ]; then \
	  $(ORFS) do-place; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_session.tcl RUN_LOG_NAME_STEM=2_3_floorplan_to_place && \
	  $(ORFS) do-2_floorplan do-2_floorplan.sdc do-3_place do-3_place.sdc; \
	fi

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sum
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sum
	$(ORFS) do-final do-gds

# Timing ECO on the routed database (flow/eco.tcl), as variant eco: repairs
# on the extracted wires with the flow constraints (slew, setup, hold), then
# in scan mode with scan_en free (hold in shift and capture). The nets that
# the repairs changed are routed in sessions of their own (flow/eco_route.tcl)
# and every other wire is kept. Then the stock report and GDS. The stage
# fails if the last route pass leaves a router violation, or if slew,
# capacitance or fanout is over its limit at any corner, or core_clk's
# latest sink over BRG_ECO_CLOCK_LIMIT at SS, on the final extraction after
# up to BRG_ECO_ROUNDS more rounds of repair and route on that extraction.
ECO_RUN = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl
ECO_EXTRACT = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/brg/eco
ECO_ROUTE_PASS = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl \
	RUN_LOG_NAME_STEM=$(1)_route$(2) BRG_ECO_IN=$(3) BRG_ECO_OUT=5_route BRG_ECO_PASS=$(2) \
	BRG_ECO_ROUTE_PASSES=$(BRG_ECO_ROUTE_PASSES)
# A pass that stops on DRT-1231 (a pin without an access point) runs again
# with the nets at those pins reopened, up to three attempts; the failed
# attempt's log is kept with the attempt's number. Its counts have names of
# their own: ECO_ROUTE below keeps the last pass's violations in 'before'.
ECO_ACCESS_FILE = $(ECO_RESULTS)/5_eco_access_pins.txt
ECO_ROUTE_TRY = { rm -f $(ECO_ACCESS_FILE); attempt=1; \
  until $(call ECO_ROUTE_PASS,$(1),$(2),$(3)) BRG_ECO_ACCESS_FILE=$(ECO_ACCESS_FILE); do \
    log=$(ECO_LOGS)/$(1)_route$(2); mv $$log.log $$log.attempt$$attempt.log; \
    pins_before=$$(cat $(ECO_ACCESS_FILE) 2>/dev/null | sort -u | wc -l); \
    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log.attempt$$attempt.log >> $(ECO_ACCESS_FILE); \
    pins_after=$$(sort -u $(ECO_ACCESS_FILE) | wc -l); \
    if [ $$pins_after -le $$pins_before ] || [ $$attempt -ge 3 ]; then \
      echo "ECO route: pass $(2) failed (attempt $$attempt, $$log.attempt$$attempt.log)" >&2; exit 1; \
    fi; \
    echo "ECO route: pass $(2) stopped on DRT-1231, again with $$pins_after pins' nets reopened" >&2; \
    attempt=$$((attempt + 1)); \
  done; rm -f $(ECO_ACCESS_FILE); }
# Later passes, up to BRG_ECO_ROUTE_PASSES in all, only while each removes
# violations; any left fail the stage.
BRG_ECO_ROUTE_PASSES ?= 3
ECO_ROUTE = ( $(call ECO_ROUTE_TRY,$(1),1,$(2)) || exit 1; \
  pass=1; before=; \
  while :; do \
    report=$(ECO_REPORTS)/5_eco_route_drc_5_route_$$pass.rpt; \
    [ -f $$report ] || { echo "ECO route: no report $$report" >&2; exit 1; }; \
    left=$$(grep -c '^violation type:' $$report); \
    [ "$$left" -eq 0 ] && break; \
    if [ $$pass -ge $(BRG_ECO_ROUTE_PASSES) ] || { [ -n "$$before" ] && [ $$left -ge $$before ]; }; then \
      echo "ECO route: $$left router violations left after pass $$pass ($$report)" >&2; exit 1; \
    fi; \
    before=$$left; pass=$$((pass + 1)); \
    $(call ECO_ROUTE_TRY,$(1),$$pass,5_route) || exit 1; \
  done )
ECO_CHECK = for corner in SS TT FF; do \
	  BRG_ROOT=$(BRG_ROOT) BRG_ODB=$(ECO_RESULTS)/6_final.odb BRG_SPEF=$(ECO_RESULTS)/6_final.spef \
	  BRG_CORNER=$$corner openroad -no_splash -exit -threads $(FLOW_CORES) \
	  -log $(ECO_LOGS)/electrical_$$corner.log $(BRG_ROOT)/scripts/electrical_check.tcl || exit 1; \
	done
ECO_FINAL = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/eco_names.tcl RUN_LOG_NAME_STEM=$(1)_names && \
	rm -f $(ECO_RESULTS)/6_*.odb $(ECO_RESULTS)/6_*.gds && \
	$(ORFS) FLOW_VARIANT=eco do-final do-gds
ECO_LOGS = $(FLOW_WORK)/logs/asap7/brg/eco
BRG_ECO_ROUNDS ?= 3

# A fix round also runs while core_clk's latest sink at SS on the final
# extraction is over BRG_ECO_CLOCK_LIMIT, and then sizes the clock buffers
# again on that extraction (flow/clock_size.tcl, no trim). The limit is
# 10 ps under the 350 ps budget, about three times what the route after
# such a sizing moved the latest sink on r21's final database (330.1 ps in
# the sizing, 333.5 ps routed). A round without sizing moved no sink by
# more than 0.7 ps there. A check that gives no figure stops the stage.
BRG_ECO_CLOCK_LIMIT ?= 340
ECO_CLOCK_CHECK = BRG_THREADS=$(FLOW_CORES) $(BRG_ROOT)/scripts/eco_clock_check.sh \
	$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(BRG_ECO_CLOCK_LIMIT) $(ECO_LOGS)/clock_SS.log
$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco.sum
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/*.odb $(ECO_RESULTS)/*.gds $(ECO_LOGS)/electrical_*.log $(ECO_LOGS)/clock_SS*.log
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_in.spef
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_func BRG_ECO_MODE=func BRG_ECO_TRIM=1 BRG_ECO_SETUP=1 \
	  BRG_ECO_IN=5_eco_in BRG_ECO_OUT=5_eco_func
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_5_eco_extract BRG_ECO_IN=5_eco_func
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_5_eco_scan BRG_ECO_MODE=scan \
	  BRG_ECO_IN=5_eco_func BRG_ECO_OUT=5_eco_scan
	$(call ECO_ROUTE,5_5_eco,5_eco_scan)
	$(call ECO_FINAL,5_6_eco)
	round=0; \
	while :; do \
	  electrical=ok; ( $(ECO_CHECK) ) || electrical=broken; \
	  $(ECO_CLOCK_CHECK); clock=$$?; \
	  [ $$clock -le 1 ] || { mv $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_failed.odb; exit 1; }; \
	  [ $$electrical = broken ] || [ $$clock -eq 1 ] || break; \
	  for log in electrical_SS electrical_TT electrical_FF clock_SS; do \
	    [ ! -f $(ECO_LOGS)/$$log.log ] || mv $(ECO_LOGS)/$$log.log $(ECO_LOGS)/$${log}_round$$round.log; \
	  done; \
	  round=$$((round + 1)); \
	  if [ $$round -gt $(BRG_ECO_ROUNDS) ]; then \
	    mv $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_failed.odb; \
	    [ $$electrical = ok ] || echo "ECO: electrical limits still broken after $(BRG_ECO_ROUNDS) more rounds" >&2; \
	    [ $$clock -eq 0 ] || echo "ECO: core_clk latest sink still over $(BRG_ECO_CLOCK_LIMIT) ps at SS after $(BRG_ECO_ROUNDS) more rounds" >&2; \
	    exit 1; \
	  fi; \
	  size=0; [ $$clock -eq 0 ] || size=1; \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/5_fix$${round}_in.odb && \
	  cp $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/5_fix$${round}_in.spef && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_7_fix$${round}_func BRG_ECO_MODE=func BRG_ECO_SETUP=1 BRG_ECO_SIZE=$$size \
	    BRG_ECO_IN=5_fix$${round}_in BRG_ECO_OUT=5_fix$${round}_func && \
	  $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_8_fix$${round}_extract BRG_ECO_IN=5_fix$${round}_func && \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_8_fix$${round}_scan BRG_ECO_MODE=scan \
	    BRG_ECO_IN=5_fix$${round}_func BRG_ECO_OUT=5_fix$${round}_scan && \
	  $(call ECO_ROUTE,5_8_fix$${round},5_fix$${round}_scan) && \
	  $(call ECO_FINAL,5_9_fix$${round}) || exit 1; \
	done

# floorplan and scan targets on the placed design
.PHONY: floorplan-check
floorplan-check: place
	BRG_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BRG_CHECK_CONFIG=$(FLOW_CONFIG) \
	  openroad -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/check_floorplan.log \
	  $(BRG_ROOT)/scripts/check_floorplan.tcl

# insertion delay and skew of the trial tree, on placement estimates
.PHONY: clock-report-trial
clock-report-trial: cts
	$(ORFS) run RUN_SCRIPT=$(BRG_ROOT)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_report \
	  BRG_REPORT_STAGE=4_cts BRG_CLOCK_STRICT=1

# What CI holds every landing to: the flow through global placement, then
# constraints, macros, supplies and the floorplan targets.
.PHONY: ci-place
ci-place: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func \
	  BRG_CI_SDC=$(BRG_ROOT)/constraints/brg_func.sdc
	@# In shift OpenSTA passes no clock through an ICG whose SE is held
	@# high, so every gated register reads as unconstrained; sign-off times
	@# them. Only the names are checked here.
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift \
	  BRG_CI_SDC=$(BRG_ROOT)/constraints/brg_shift.sdc BRG_CI_NAMES_ONLY=1
	BRG_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BRG_CHECK_CONFIG=$(FLOW_CONFIG) \
	  openroad -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/check_floorplan.log \
	  $(BRG_ROOT)/scripts/check_floorplan.tcl
	BRG_CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BRG_CHECK_CONFIG=$(FLOW_CONFIG) \
	  openroad -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/check_spares.log \
	  $(BRG_ROOT)/scripts/check_spares.tcl
