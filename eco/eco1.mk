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

# The copy's synthesis reruns only when the patched RTL's content changes.
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO1_SYNTH_WORK) \
	  BRG_VERILOG_FILES="$$($(ECO1_FILES) $(ECO1_SRC)/design.json $(ROOT))"

eco1-bench: eco1-src
	signoff run signoff/brg_eco1.toml --only lock,design,bench

eco1-bench-mutants: eco1-src
	signoff run signoff/brg_eco1.toml --only lock,design,bench,coverage,mutants
