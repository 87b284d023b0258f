# ==========================================================================
# targets.mk  Targets that sign-off does not measure, and idle power
# ==========================================================================

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

TARGETS_SHARD_DB      ?= build/ctu_shard/final.odb
TARGETS_TOP_DB        ?= build/ctu_top/final.odb
TARGETS_SHARD_NETLIST ?= build/ctu_shard/final.v
TARGETS_TOP_NETLIST   ?= build/ctu_top/final.v
TARGETS_CLOCK_JSON    ?= $(or $(CLOCK_JSON),build/clock_report.json)

# The kit's extraction rules hold one RC corner, so each level has one SPEF.
# Power is taken with the SS Liberty, the corner at which the targets are
# stated, where leakage weighs most against the idle limit.
TARGETS_SHARD_SPEF    ?= build/ctu_shard/final.spef
TARGETS_TOP_SPEF      ?= build/ctu_top/final.spef
POWER_CORNER          ?= SS

TARGETS_BUILD ?= build/targets
POWER_BUILD   := $(TARGETS_BUILD)/power
TARGETS_CASES := tests/cases/check_targets

POWER_PERIOD_PS := 833
POWER_PERIOD_NS := 0.833
POWER_RUNS      := workload idle
POWER_MODELS    := models/fakeram_256x128.v models/fakeregfile_128x64.v
POWER_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ctu_top.json"))["bench"]["files"]))') \
                   scripts/power_tb.sv

.PHONY: check-targets check-targets-faults

# --------------------------------------------------------------------------
# Gate-level activity
# --------------------------------------------------------------------------

$(POWER_BUILD)/cells.v: scripts/power_cells.tcl
	@mkdir -p $(@D)
	POWER_CELLS=$@ yosys -q -l $(POWER_BUILD)/cells.log -c scripts/power_cells.tcl

# Both netlists, the top's with its four shard instances and the shard's
# with its SRAMs, run under the testbench. Verilator leaves out names that
# start with an underscore unless told, and many cells have such names.
$(POWER_BUILD)/power_sim: $(POWER_BUILD)/cells.v $(POWER_MODELS) $(POWER_BENCH) \
                          $(TARGETS_SHARD_NETLIST) $(TARGETS_TOP_NETLIST)
	rm -rf $(POWER_BUILD)/obj
	verilator --binary --timing --trace --trace-underscore -j 4 --build-jobs 4 \
	    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module power_tb \
	    -Mdir $(POWER_BUILD)/obj -o power_sim \
	    $(addprefix -v ,$(POWER_BUILD)/cells.v $(POWER_MODELS)) \
	    $(TARGETS_SHARD_NETLIST) $(TARGETS_TOP_NETLIST) $(POWER_BENCH) \
	    > $(POWER_BUILD)/build.log 2>&1 || { tail -n 20 $(POWER_BUILD)/build.log; exit 1; }
	cp $(POWER_BUILD)/obj/power_sim $@

# The whole run is dumped from the start of its window and then cut at the
# window's end. The full dump is removed once cut, and the cut one is kept.
.PRECIOUS: $(POWER_BUILD)/%_window.vcd

$(POWER_BUILD)/%_window.vcd: $(POWER_BUILD)/power_sim scripts/power_vcd.py
	rm -f $@
	$(POWER_BUILD)/power_sim +test=$* +power_vcd=$(POWER_BUILD)/$*.vcd > $(POWER_BUILD)/$*.log 2>&1 \
	    || { tail -n 20 $(POWER_BUILD)/$*.log; exit 1; }
	python3 scripts/power_vcd.py $* $(POWER_BUILD)/$*.log $(POWER_BUILD)/$*.vcd $@.part \
	    --period-ns $(POWER_PERIOD_NS)
	mv $@.part $@
	rm -f $(POWER_BUILD)/$*.vcd

# --------------------------------------------------------------------------
# Power of each run
# --------------------------------------------------------------------------

$(POWER_BUILD)/power_%.json: $(POWER_BUILD)/%_window.vcd scripts/power_report.tcl flow/common.tcl \
                             constraints/ctu_top_func.sdc $(TARGETS_SHARD_NETLIST) $(TARGETS_TOP_NETLIST) \
                             $(TARGETS_SHARD_SPEF) $(TARGETS_TOP_SPEF)
	rm -f $@
	POWER_CORNER=$(POWER_CORNER) POWER_RUN=$* POWER_PERIOD_PS=$(POWER_PERIOD_PS) \
	POWER_TOP_NETLIST=$(TARGETS_TOP_NETLIST) POWER_SHARD_NETLIST=$(TARGETS_SHARD_NETLIST) \
	POWER_TOP_SPEF=$(TARGETS_TOP_SPEF) POWER_SHARD_SPEF=$(TARGETS_SHARD_SPEF) \
	POWER_VCD=$< POWER_JSON=$@ \
	sta -no_init -no_splash -threads 4 -exit scripts/power_report.tcl > $(POWER_BUILD)/power_$*.log 2>&1 \
	    || { tail -n 20 $(POWER_BUILD)/power_$*.log; exit 1; }
	test -s $@

# --------------------------------------------------------------------------
# Target table
# --------------------------------------------------------------------------

check-targets: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/power_$(run).json)
	python3 scripts/check_targets.py --shard $(TARGETS_SHARD_DB) --top $(TARGETS_TOP_DB) \
	    --power-full $(POWER_BUILD)/power_workload.json --power-idle $(POWER_BUILD)/power_idle.json \
	    --clock $(TARGETS_CLOCK_JSON) --work $(TARGETS_BUILD)

# The good case has to pass. In the bad case exactly the planted rows have
# to fail, with exit 1 and not the exit 2 of an unreadable input.
target_case = python3 scripts/check_targets.py --work $(TARGETS_BUILD)/faults \
	--shard $(TARGETS_CASES)/$(1)_shard.json --top $(TARGETS_CASES)/$(1)_top.json \
	--power-full $(TARGETS_CASES)/$(1)_power_workload.json --power-idle $(TARGETS_CASES)/$(1)_power_idle.json \
	--clock $(TARGETS_CASES)/$(1)_clock.json

check-targets-faults:
	@mkdir -p $(TARGETS_BUILD)/faults
	$(call target_case,good)
	$(call target_case,bad) > $(TARGETS_BUILD)/faults/bad.log; \
	status=$$?; cat $(TARGETS_BUILD)/faults/bad.log; test $$status -eq 1
	grep -E '  FAIL( |$$)' $(TARGETS_BUILD)/faults/bad.log | sed -E 's/ {2,}.*//' | diff $(TARGETS_CASES)/bad.expected -
	@echo "PASS target check faults: the good case passed and every planted fault failed"
