# ==========================================================================
# top.mk  Make rules for the ctu_top stages
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

TOP_BUILD       := build/ctu_top
TOP_THREADS     := 4
TOP_PERIOD_PS   := 833
TOP_SHARD_VIEWS ?= build/ctu_shard/views
TOP_KIT         := $(FLOW_HOME)/platforms/asap7

TOP_RTL  := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC  := constraints/ctu_top_func.sdc constraints/ctu_top_shift.sdc
TOP_TCL  := flow/common.tcl flow/checks.tcl flow/top/views.tcl flow/clock_arrival.tcl flow/scan_order.tcl

export TOP_BUILD
export SHARD_LEF ?= $(TOP_SHARD_VIEWS)/ctu_shard.lef
export SHARD_LIB ?= $(TOP_SHARD_VIEWS)/ctu_shard_SS.lib

TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-scan top-clock-gates top-place

top-synth:       $(TOP_BUILD)/synth.v
top-floorplan:   $(TOP_BUILD)/floorplan.odb
top-pdn:         $(TOP_BUILD)/pdn.odb
top-scan:        $(TOP_BUILD)/scan.odb
top-clock-gates: $(TOP_BUILD)/clock_gates.odb
top-place:       $(TOP_BUILD)/place.odb

# --------------------------------------------------------------------------
# Input checksums
# --------------------------------------------------------------------------

# As for the shard, a stage depends on the checksum file of its inputs, so
# a view or script written again with the same content rebuilds nothing.
$(TOP_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# --------------------------------------------------------------------------
# Synthesis: shards and register files are black boxes from their Liberty
# --------------------------------------------------------------------------

$(TOP_BUILD)/synth.inputs: $(TOP_RTL) flow/synth.tcl flow/common.tcl $(SHARD_LIB)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	mkdir -p $(TOP_BUILD)
	DESIGN=ctu_top \
	SYNTH_NETLIST=$@ \
	CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	RTL_FILES="$(TOP_RTL)" \
	MACRO_LIBS="$(SHARD_LIB) $(TOP_KIT)/lib/NLDM/fakeregfile_128x64.lib" \
	yosys -c flow/synth.tcl > $(TOP_BUILD)/synth.log 2>&1

# --------------------------------------------------------------------------
# Layout stages, each from the checkpoint before it
# --------------------------------------------------------------------------

# Each stage opens its checkpoint with the functional constraints and the
# shard's views (open_top_stage in flow/top/views.tcl), and placement is
# timing-driven, so each depends on them.
TOP_STAGE_VIEWS := constraints/ctu_top_func.sdc $(SHARD_LIB) $(SHARD_LEF)

$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl $(TOP_TCL) $(TOP_SDC) $(TOP_STAGE_VIEWS)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl $(TOP_TCL) $(TOP_STAGE_VIEWS)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1

$(TOP_BUILD)/scan.inputs: $(TOP_BUILD)/pdn.odb flow/top/scan.tcl $(TOP_TCL) $(TOP_STAGE_VIEWS)
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs
	$(TOP_OPENROAD) flow/top/scan.tcl > $(TOP_BUILD)/scan.log 2>&1

$(TOP_BUILD)/clock_gates.inputs: $(TOP_BUILD)/scan.odb flow/top/clock_gates.tcl $(TOP_TCL) $(TOP_STAGE_VIEWS)
$(TOP_BUILD)/clock_gates.odb: $(TOP_BUILD)/clock_gates.inputs
	$(TOP_OPENROAD) flow/top/clock_gates.tcl > $(TOP_BUILD)/clock_gates.log 2>&1

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/clock_gates.odb flow/top/place.tcl $(TOP_TCL) $(TOP_STAGE_VIEWS)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1

# --------------------------------------------------------------------------
# Clock tree and global route settings
# --------------------------------------------------------------------------

export SHARD_LIB_FF ?= $(TOP_SHARD_VIEWS)/ctu_shard_FF.lib

# The top's flops are balanced to the shard pin latency plus the mean delay
# from the shard's clock pin to its flops and SRAMs at SS, as the shard's
# views measure it on the extracted shard, unless given on the command line.
TOP_SHARD_CLOCKS   ?= $(TOP_SHARD_VIEWS)/ctu_shard_clock_SS.rpt
SHARD_INSERTION_PS ?= $(shell awk '$$1 == "insertion" && $$2 == "SS" && $$3 == "all" { print $$11 }' $(TOP_SHARD_CLOCKS) 2>/dev/null)

.PHONY: top-cts top-grt

top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb

# --------------------------------------------------------------------------
# Clock tree and global route
# --------------------------------------------------------------------------

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb flow/top/cts.tcl $(TOP_TCL) constraints/ctu_top_func.sdc $(SHARD_LIB) $(SHARD_LIB_FF) $(TOP_SHARD_CLOCKS)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	SHARD_INSERTION_PS=$(SHARD_INSERTION_PS) $(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1

$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/cts.odb flow/top/grt.tcl $(TOP_TCL) constraints/ctu_top_func.sdc $(SHARD_LIB) $(SHARD_LIB_FF)
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.inputs
	$(TOP_OPENROAD) flow/top/grt.tcl > $(TOP_BUILD)/grt.log 2>&1

# --------------------------------------------------------------------------
# Detailed route, fill, extraction and GDS
# --------------------------------------------------------------------------

.PHONY: top-route top-eco top-final top-gds

top-route: $(TOP_BUILD)/route.odb
top-eco:   $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds:   $(TOP_BUILD)/final.gds

TOP_ROUTER := openroad -exit -no_init -threads 12

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/grt.odb flow/top/route.tcl $(TOP_TCL)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(TOP_ROUTER) flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1

$(TOP_BUILD)/route_spef.inputs: $(TOP_BUILD)/route.odb flow/extract.tcl flow/common.tcl
$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route_spef.inputs
	EXTRACT_DB=$(TOP_BUILD)/route.odb EXTRACT_SPEF=$@ $(TOP_OPENROAD) flow/extract.tcl > $(TOP_BUILD)/route_spef.log 2>&1

# Slew, setup and hold repaired on the extracted wires, and port buffers
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef flow/top/eco.tcl $(TOP_TCL) constraints/ctu_top_func.sdc $(SHARD_LIB) $(SHARD_LIB_FF)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	$(TOP_ROUTER) flow/top/eco.tcl > $(TOP_BUILD)/eco.log 2>&1

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco.odb flow/top/final.tcl $(TOP_TCL) $(TOP_SDC)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.inputs
	$(TOP_OPENROAD) flow/top/final.tcl > $(TOP_BUILD)/final.log 2>&1

# The register files are abstracts with no layout of their own.
$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.odb scripts/stream_gds.py build/ctu_shard/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	$(PYTHON_EXE) scripts/stream_gds.py --def $(TOP_BUILD)/final.def --top ctu_top \
	    --tech $(TOP_KIT)/KLayout/asap7.lyt \
	    --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(SHARD_LEF) --lef $(TOP_KIT)/lef/fakeregfile_128x64.lef \
	    $(foreach vt,R L SL,--gds $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --gds build/ctu_shard/final.gds \
	    --allow-empty 'fake.*' --out $@ > $(TOP_BUILD)/gds.log 2>&1

# --------------------------------------------------------------------------
# Bump feed points for the top's IR-drop sign-off (generated, committed)
# --------------------------------------------------------------------------

.PHONY: top-bump-sources

top-bump-sources: $(TOP_BUILD)/final.odb
	python3 scripts/bump_sources.py $(TOP_BUILD)/final.def signoff/ctu_top_power.toml
