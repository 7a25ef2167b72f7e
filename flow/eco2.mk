# Release 1.4 metal-only change on release 1.3's final layout, included by the top Makefile

ECO2_RESULTS = $(FLOW_WORK)/results/asap7/brg/eco2
ECO2_LOGS = $(FLOW_WORK)/logs/asap7/brg/eco2
ECO2_REPORTS = $(FLOW_WORK)/reports/asap7/brg/eco2
ECO2_PATCH = $(BRG_ROOT)/eco/eco2/te_both.patch
ECO2_RUN = $(ORFS) FLOW_VARIANT=eco2 run

$(call flow_stamp,eco2,$(ECO2_PATCH) $(FLOW_DIR)/eco2.mk $(FLOW_DIR)/eco2.tcl $(FLOW_DIR)/eco2_route.tcl \
  $(FLOW_DIR)/layer_rc.tcl $(BRG_ROOT)/scripts/electrical_check.tcl $(BRG_ROOT)/scripts/eco_clock_check.sh \
  $(BRG_ROOT)/scripts/clock_final_report.tcl,timing ECO)

.PHONY: eco2 eco2-synth
eco2: $(ECO2_RESULTS)/6_final.odb
eco2-synth: $(ECO2_RESULTS)/1_2_yosys_eco2.v

# The patch on release 1.3's database (flow/eco2.tcl), its nets routed on
# M2 to M5 with every other wire kept (flow/eco2_route.tcl), then the stock
# final report and GDS. No cell changes, so there is no repair round: the
# stage fails on a router violation, on slew, capacitance or fanout over
# its limit at any corner, or on core_clk's latest sink over
# BRG_ECO_CLOCK_LIMIT at SS.
$(ECO2_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco2.sum
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $(ECO2_RESULTS)/*.odb $(ECO2_RESULTS)/*.gds $(ECO2_RESULTS)/*.spef $(ECO2_LOGS)/*.log
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_eco2_in.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_RUN) RUN_SCRIPT=$(FLOW_DIR)/eco2.tcl RUN_LOG_NAME_STEM=5_1_eco2_edit \
	  BRG_ECO2_PATCH=$(ECO2_PATCH) BRG_ECO_IN=5_eco2_in BRG_ECO_OUT=5_eco2_edit
	$(ECO2_RUN) RUN_SCRIPT=$(FLOW_DIR)/eco2_route.tcl RUN_LOG_NAME_STEM=5_2_eco2_route \
	  BRG_ECO_IN=5_eco2_edit BRG_ECO_OUT=5_route
	$(ORFS) FLOW_VARIANT=eco2 do-final do-gds
	for corner in SS TT FF; do \
	  BRG_ROOT=$(BRG_ROOT) BRG_ODB=$(ECO2_RESULTS)/6_final.odb BRG_SPEF=$(ECO2_RESULTS)/6_final.spef \
	  BRG_CORNER=$$corner openroad -no_splash -exit -threads $(FLOW_CORES) \
	  -log $(ECO2_LOGS)/electrical_$$corner.log $(BRG_ROOT)/scripts/electrical_check.tcl \
	  || { mv $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final_failed.odb; exit 1; }; \
	done
	BRG_THREADS=$(FLOW_CORES) $(BRG_ROOT)/scripts/eco_clock_check.sh $(ECO2_RESULTS)/6_final.odb \
	  $(ECO2_RESULTS)/6_final.spef $(BRG_ECO_CLOCK_LIMIT) $(ECO2_LOGS)/clock_SS.log \
	  || { mv $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final_failed.odb; exit 1; }

# Release 1.3's synthesis netlist with the same patch, for equiv
$(ECO2_RESULTS)/1_2_yosys_eco2.v: $(FLOW_RESULTS)/1_2_yosys.v $(ECO2_PATCH) $(BRG_ROOT)/eco/eco2/synth_patch.py
	mkdir -p $(ECO2_RESULTS)
	python3 $(BRG_ROOT)/eco/eco2/synth_patch.py $(ECO2_PATCH) $(FLOW_RESULTS)/1_2_yosys.v $@
