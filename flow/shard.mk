# ==========================================================================
# shard.mk  Make rules for the ctu_shard partition
# ==========================================================================

SHARD_BUILD    := build/ctu_shard
SHARD_RTL      := $(sort $(wildcard rtl/shard/*.sv)) rtl/lib/ctu_sram_sp_256x128.sv
SHARD_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
SHARD_OPENROAD := openroad -no_init -exit -threads 4
SHARD_ROUTER   := openroad -no_init -exit -threads 8
SHARD_KIT      := $(FLOW_HOME)/platforms/asap7

# Views come from the routed database, or from placement where only the
# placed shard is built (CI).
VIEW_STAGE     ?= final

export SHARD_BUILD VIEW_STAGE

.PHONY: shard shard-synth shard-floorplan shard-pdn shard-scan shard-place shard-views shard-check shard-check-faults

shard:           shard-place shard-views shard-check
shard-synth:     $(SHARD_BUILD)/synth.v
shard-floorplan: $(SHARD_BUILD)/floorplan.odb
shard-pdn:       $(SHARD_BUILD)/pdn.odb
shard-scan:      $(SHARD_BUILD)/scan.odb
shard-place:     $(SHARD_BUILD)/place.odb
shard-views:     $(SHARD_BUILD)/views/ctu_shard.lef $(SHARD_BUILD)/views/ctu_shard_SS.lib $(SHARD_BUILD)/views/ctu_shard_TT.lib $(SHARD_BUILD)/views/ctu_shard_FF.lib

# --------------------------------------------------------------------------
# Input checksums
# --------------------------------------------------------------------------

# A stage depends on the checksum file of its inputs, which is rewritten
# only when their contents change, so a touched but unchanged file or a
# stage that writes the same result again rebuilds nothing after it.
$(SHARD_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(SHARD_BUILD)/synth.inputs:     $(SHARD_RTL) flow/synth.tcl flow/common.tcl
$(SHARD_BUILD)/floorplan.inputs: $(SHARD_BUILD)/synth.v flow/shard/floorplan.tcl flow/common.tcl
$(SHARD_BUILD)/pdn.inputs:       $(SHARD_BUILD)/floorplan.odb flow/shard/pdn.tcl flow/common.tcl
$(SHARD_BUILD)/scan.inputs:      $(SHARD_BUILD)/pdn.odb flow/shard/scan.tcl flow/common.tcl
$(SHARD_BUILD)/place.inputs:     $(SHARD_BUILD)/scan.odb flow/shard/place.tcl flow/common.tcl flow/checks.tcl constraints/ctu_shard_func.sdc
$(SHARD_BUILD)/views.inputs:     $(SHARD_BUILD)/$(VIEW_STAGE).odb flow/shard/views.tcl flow/common.tcl flow/clock_arrival.tcl constraints/ctu_shard_func.sdc

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(SHARD_BUILD)/synth.v: $(SHARD_BUILD)/synth.inputs
	DESIGN=ctu_shard SYNTH_NETLIST=$@ CLOCK_PERIOD_PS=833 RTL_FILES="$(SHARD_RTL)" \
	MACRO_LIBS="$(SHARD_SRAM_LIB)" yosys -q -l $(SHARD_BUILD)/synth.log -c flow/synth.tcl

$(SHARD_BUILD)/%.odb: $(SHARD_BUILD)/%.inputs
	$(SHARD_OPENROAD) -log $(SHARD_BUILD)/$*.log flow/shard/$*.tcl > $(SHARD_BUILD)/$*.out 2>&1 \
	    || { grep -v STA-1212 $(SHARD_BUILD)/$*.out | tail -n 15; exit 1; }

# One corner a session, or the fast view gets the slow clock-to-output.
$(SHARD_BUILD)/views/ctu_shard_%.lib: $(SHARD_BUILD)/views.inputs
	@mkdir -p $(@D)
	CORNER=$* $(SHARD_OPENROAD) -log $(SHARD_BUILD)/views_$*.log flow/shard/views.tcl > /dev/null

$(SHARD_BUILD)/views/ctu_shard.lef: $(SHARD_BUILD)/views/ctu_shard_SS.lib
$(SHARD_BUILD)/views/ctu_shard_clock_SS.rpt: $(SHARD_BUILD)/views/ctu_shard_SS.lib

# --------------------------------------------------------------------------
# Floorplan and scan check
# --------------------------------------------------------------------------

shard-check: $(SHARD_BUILD)/place.odb
	python3 scripts/check_floorplan.py $<

# The check has to find every fault planted in this plan (exit 1, not 2).
shard-check-faults:
	python3 scripts/check_floorplan.py tests/cases/check_floorplan/bad_facts.json; test $$? -eq 1

# --------------------------------------------------------------------------
# Clock tree and global route
# --------------------------------------------------------------------------

.PHONY: shard-cts shard-grt

shard-cts: $(SHARD_BUILD)/cts.odb
shard-grt: $(SHARD_BUILD)/grt.odb

$(SHARD_BUILD)/cts.inputs: $(SHARD_BUILD)/place.odb flow/shard/cts.tcl flow/common.tcl flow/checks.tcl flow/clock_arrival.tcl flow/scan_order.tcl constraints/ctu_shard_func.sdc
$(SHARD_BUILD)/grt.inputs: $(SHARD_BUILD)/cts.odb flow/shard/grt.tcl flow/common.tcl flow/checks.tcl constraints/ctu_shard_func.sdc

# --------------------------------------------------------------------------
# Detailed route, post-route repair, fill, extraction and GDS
# --------------------------------------------------------------------------

.PHONY: shard-route shard-eco shard-final shard-gds

shard-route: $(SHARD_BUILD)/route.odb
shard-eco:   $(SHARD_BUILD)/eco.odb
shard-final: $(SHARD_BUILD)/final.odb
shard-gds:   $(SHARD_BUILD)/final.gds

$(SHARD_BUILD)/route.inputs:   $(SHARD_BUILD)/grt.odb flow/shard/route.tcl flow/common.tcl
$(SHARD_BUILD)/extract.inputs: $(SHARD_BUILD)/route.odb flow/extract.tcl flow/common.tcl
$(SHARD_BUILD)/eco.inputs:     $(SHARD_BUILD)/route.odb $(SHARD_BUILD)/route.spef $(SHARD_BUILD)/route_drc.rpt \
                               flow/shard/eco.tcl flow/extract.tcl flow/common.tcl flow/checks.tcl flow/clock_balance.tcl \
                               constraints/ctu_shard_func.sdc constraints/ctu_shard_shift.sdc
$(SHARD_BUILD)/final.inputs:   $(SHARD_BUILD)/eco.odb flow/shard/final.tcl flow/common.tcl flow/checks.tcl constraints/ctu_shard_func.sdc
$(SHARD_BUILD)/gds.inputs:     $(SHARD_BUILD)/final.odb scripts/stream_gds.py

$(SHARD_BUILD)/route.odb: $(SHARD_BUILD)/route.inputs
	$(SHARD_ROUTER) -log $(SHARD_BUILD)/route.log flow/shard/route.tcl > $(SHARD_BUILD)/route.out 2>&1 \
	    || { tail -n 15 $(SHARD_BUILD)/route.out; exit 1; }

# Written by the route stage next to its database
$(SHARD_BUILD)/route_drc.rpt: $(SHARD_BUILD)/route.odb

$(SHARD_BUILD)/route.spef: $(SHARD_BUILD)/extract.inputs
	EXTRACT_DB=$(SHARD_BUILD)/route.odb EXTRACT_SPEF=$@ \
	$(SHARD_OPENROAD) -log $(SHARD_BUILD)/extract.log flow/extract.tcl > $(SHARD_BUILD)/extract.out 2>&1 \
	    || { tail -n 15 $(SHARD_BUILD)/extract.out; exit 1; }

# The stage runs its repair, router and timing sessions itself, the router
# at eight threads and the rest at four.
$(SHARD_BUILD)/eco.odb: $(SHARD_BUILD)/eco.inputs
	$(SHARD_OPENROAD) -log $(SHARD_BUILD)/eco.log flow/shard/eco.tcl > $(SHARD_BUILD)/eco.out 2>&1 \
	    || { grep -v STA-1212 $(SHARD_BUILD)/eco.out | tail -n 15; exit 1; }

# The SRAM is an abstract with no layout of its own.
$(SHARD_BUILD)/final.gds: $(SHARD_BUILD)/gds.inputs
	$(PYTHON_EXE) scripts/stream_gds.py --def $(SHARD_BUILD)/final.def --top ctu_shard \
	    --tech $(SHARD_KIT)/KLayout/asap7.lyt \
	    --lef $(SHARD_KIT)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(SHARD_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(SHARD_KIT)/lef/fakeram_256x128.lef \
	    $(foreach vt,R L SL,--gds $(SHARD_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeram.*' --out $@ > $(SHARD_BUILD)/gds.log 2>&1 \
	    || { tail -n 15 $(SHARD_BUILD)/gds.log; exit 1; }
