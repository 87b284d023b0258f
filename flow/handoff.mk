# ==========================================================================
# handoff.mk  Hand-off views of the top block and the shard
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# BUILD holds the run whose views are handed off, and HANDOFF receives
# them. RUN and COMMIT name that run in the manifest, and RUN has no
# default.
BUILD   ?= build
HANDOFF ?= build/handoff
RUN     ?=
COMMIT  ?= $(shell git rev-parse --short HEAD 2>/dev/null)

HANDOFF_TOP_RUN   := $(BUILD)/ctu_top
HANDOFF_SHARD_RUN := $(BUILD)/ctu_shard
HANDOFF_VIEWS     := $(HANDOFF_SHARD_RUN)/views
HANDOFF_LOGS      := $(HANDOFF)/logs
HANDOFF_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# One OpenROAD session at a time, each on at most 4 threads
HANDOFF_OPENROAD := openroad -no_init -exit -threads 4
HANDOFF_PYTHON   := openroad -python

HANDOFF_LEVELS  := ctu_top ctu_shard
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# Views of one level kept in handoff/ and compared with the built ones at
# sign-off, and all the views of one level
handoff_committed = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1)_pins.txt $(1)_scan.txt
handoff_files     = $(call handoff_committed,$(1)) $(1).gds $(1).v $(1).def \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

HANDOFF_COMMITTED := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_committed,$(level)))
HANDOFF_FILES     := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Runs one step, and on a failure removes its target and shows the end of
# its log
handoff_step = @mkdir -p $(HANDOFF_LOGS) && $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
    || { rm -f $@; tail -n 15 $(HANDOFF_LOGS)/$(2).log; exit 1; }

.PHONY: handoff handoff-shard handoff-top handoff-update

# --------------------------------------------------------------------------
# Hand-off folder and manifest
# --------------------------------------------------------------------------

# The shard's views need only the shard, so its sign-off can run before
# the top is built.
handoff-shard: $(addprefix $(HANDOFF)/,$(call handoff_files,ctu_shard))
handoff-top:   $(addprefix $(HANDOFF)/,$(call handoff_files,ctu_top))

handoff: handoff-shard handoff-top
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(RUN)" --commit "$(COMMIT)" \
	    --build $(BUILD) --expect $(HANDOFF_FILES) --out $(HANDOFF)/MANIFEST.txt

# The committed views are refreshed from a hand-off and committed with the
# record of the run that made them.
handoff-update: $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) $(HANDOFF)/MANIFEST.txt
	mkdir -p handoff
	cp $^ handoff/

# --------------------------------------------------------------------------
# Layout, netlist, routed design and parasitics as the run wrote them
# --------------------------------------------------------------------------

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds): $(HANDOFF)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v): $(HANDOFF)/%.v: $(BUILD)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).def): $(HANDOFF)/%.def: $(BUILD)/%/final.def
	@mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules hold one RC corner, so the TT and FF names
# are links to the one extraction.
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_SS.spef): $(HANDOFF)/%_SS.spef: $(BUILD)/%/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%_TT.spef: $(HANDOFF)/%_SS.spef
	ln -f $< $@

$(HANDOFF)/%_FF.spef: $(HANDOFF)/%_SS.spef
	ln -f $< $@

# --------------------------------------------------------------------------
# Abstracts and timing models
# --------------------------------------------------------------------------

$(HANDOFF)/ctu_shard.lef: $(HANDOFF_VIEWS)/ctu_shard.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ctu_shard_$(corner).lib): $(HANDOFF)/%: $(HANDOFF_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ctu_top.lef: $(HANDOFF_TOP_RUN)/final.odb scripts/handoff_top_abstract.tcl
	$(call handoff_step,HANDOFF_TOP_DB=$< HANDOFF_TOP_OUT=$(@D) \
	    $(HANDOFF_OPENROAD) scripts/handoff_top_abstract.tcl,ctu_top_lef)

# One corner a session, or the fast model gets the slow clock-to-output.
$(HANDOFF)/ctu_top_%.lib: $(HANDOFF_TOP_RUN)/final.odb $(HANDOFF_TOP_RUN)/final.spef $(HANDOFF_VIEWS)/ctu_shard_%.lib \
                          scripts/handoff_top_views.tcl flow/common.tcl constraints/ctu_top_func.sdc
	$(call handoff_step,CORNER=$* HANDOFF_TOP_DB=$< HANDOFF_TOP_SPEF=$(word 2,$^) HANDOFF_TOP_OUT=$(@D) \
	    HANDOFF_SHARD_VIEWS=$(HANDOFF_VIEWS) $(HANDOFF_OPENROAD) scripts/handoff_top_views.tcl,ctu_top_$*_lib)

# --------------------------------------------------------------------------
# Constraints written back with their reference registers
# --------------------------------------------------------------------------

$(HANDOFF)/ctu_top_%.sdc: $(HANDOFF_TOP_RUN)/final.odb $(HANDOFF_TOP_RUN)/final.spef constraints/ctu_top_%.sdc \
                          $(HANDOFF_VIEWS)/ctu_shard_SS.lib scripts/handoff_sdc.tcl flow/common.tcl
	$(call handoff_step,HANDOFF_LEVEL=ctu_top HANDOFF_MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) \
	    HANDOFF_MACRO_LIBS="$(HANDOFF_VIEWS)/ctu_shard_SS.lib $(HANDOFF_NLDM)/fakeregfile_128x64.lib" \
	    HANDOFF_SDC=$@ $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,ctu_top_$*_sdc)

$(HANDOFF)/ctu_shard_%.sdc: $(HANDOFF_SHARD_RUN)/final.odb $(HANDOFF_SHARD_RUN)/final.spef constraints/ctu_shard_%.sdc \
                            scripts/handoff_sdc.tcl flow/common.tcl
	$(call handoff_step,HANDOFF_LEVEL=ctu_shard HANDOFF_MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) \
	    HANDOFF_MACRO_LIBS="$(HANDOFF_NLDM)/fakeram_256x128.lib" \
	    HANDOFF_SDC=$@ $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,ctu_shard_$*_sdc)

# --------------------------------------------------------------------------
# Pin lists and scan chains
# --------------------------------------------------------------------------

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_pins.txt): $(HANDOFF)/%_pins.txt: $(BUILD)/%/final.odb \
        $(HANDOFF)/%_func.sdc $(HANDOFF)/%_shift.sdc scripts/handoff_pins.py
	$(call handoff_step,$(HANDOFF_PYTHON) scripts/handoff_pins.py --db $< --sdc $(word 2,$^) $(word 3,$^) \
	    --out $@,$*_pins)

# Each chain is held against the flow's record: the chain order after the
# clock tree where the level restitched its chains there, else the
# placement report of counts and end flops.
HANDOFF_SHARD_RECORD := $(firstword $(wildcard $(HANDOFF_SHARD_RUN)/cts_scan_chains.txt) $(HANDOFF_SHARD_RUN)/scan_chains.txt)

$(HANDOFF)/ctu_shard_scan.txt: $(HANDOFF_SHARD_RUN)/final.odb $(HANDOFF_SHARD_RECORD) scripts/handoff_scan.py
	$(call handoff_step,$(HANDOFF_PYTHON) scripts/handoff_scan.py --db $< --record $(word 2,$^) \
	    --out $@,ctu_shard_scan)

$(HANDOFF)/ctu_top_scan.txt: $(HANDOFF_TOP_RUN)/final.odb $(HANDOFF_TOP_RUN)/cts_scan_chains.txt \
                             $(HANDOFF)/ctu_shard_scan.txt scripts/handoff_scan.py
	$(call handoff_step,$(HANDOFF_PYTHON) scripts/handoff_scan.py --db $< --record $(word 2,$^) \
	    --shard-scan $(word 3,$^) --out $@,ctu_top_scan)
