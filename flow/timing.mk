# ==========================================================================
# timing.mk  Flat timing and clock report across both levels
# ==========================================================================

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

FLAT_TOP_NETLIST   ?= build/ctu_top/final.v
FLAT_SHARD_NETLIST ?= build/ctu_shard/final.v

# The kit's extraction rules hold one corner, so each level writes one SPEF
# for both. Where a corner gets its own SPEF, set its variable.
FLAT_TOP_SPEF_SS   ?= build/ctu_top/final.spef
FLAT_TOP_SPEF_FF   ?= build/ctu_top/final.spef
FLAT_SHARD_SPEF_SS ?= build/ctu_shard/final.spef
FLAT_SHARD_SPEF_FF ?= build/ctu_shard/final.spef

# Loaded nets that may lack parasitics before a session counts as broken
FLAT_UNANNOTATED_MAX ?= 10

FLAT_OUT     ?= build/flat_timing
CLOCK_OUT    ?= build/clock_report
CLOCK_REPORT ?= build/clock_report.txt
CLOCK_JSON   ?= build/clock_report.json

FLAT_STA    := sta -no_init -no_splash -threads 4 -exit
FLAT_CASES  := tests/cases/flat_timing
FLAT_FAULTS := $(FLAT_OUT)/faults

.PHONY: flat-timing flat-timing-faults clock-report clock-report-faults

# --------------------------------------------------------------------------
# One sta session: $(call flat_env,MODE,CORNER,FOLDER)
# --------------------------------------------------------------------------

flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SHARD_NETLIST=$(FLAT_SHARD_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SHARD_SPEF=$(FLAT_SHARD_SPEF_$(2)) \
	FLAT_SDC=constraints/ctu_top_$(1).sdc FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX)

# Every session runs, whatever the one before it found, and leaves its
# exit status for the summary.
flat_session = mkdir -p $(3) && env $(call flat_env,$(1),$(2),$(3)) \
	$(FLAT_STA) $(4) > $(3)/sta.log 2>&1; echo $$? > $(3)/status

# --------------------------------------------------------------------------
# Flat timing: setup and hold, both modes, both corners
# --------------------------------------------------------------------------

flat-timing:
	rm -rf $(FLAT_OUT)
	$(call flat_session,func,SS,$(FLAT_OUT)/func_SS,scripts/flat_timing.tcl)
	$(call flat_session,func,FF,$(FLAT_OUT)/func_FF,scripts/flat_timing.tcl)
	$(call flat_session,shift,SS,$(FLAT_OUT)/shift_SS,scripts/flat_timing.tcl)
	$(call flat_session,shift,FF,$(FLAT_OUT)/shift_FF,scripts/flat_timing.tcl)
	python3 scripts/timing_summary.py flat $(FLAT_OUT) func_SS func_FF shift_SS shift_FF

# --------------------------------------------------------------------------
# Clock report: mode func at both corners
# --------------------------------------------------------------------------

clock-report:
	rm -rf $(CLOCK_OUT)
	$(call flat_session,func,SS,$(CLOCK_OUT)/SS,scripts/clock_report.tcl)
	$(call flat_session,func,FF,$(CLOCK_OUT)/FF,scripts/clock_report.tcl)
	python3 scripts/timing_summary.py clock $(CLOCK_OUT) $(CLOCK_REPORT) $(CLOCK_JSON) SS FF

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# $(call flat_fault,CASE,SCRIPT,STATUS,PATTERN,OVERRIDES) runs one session
# at SS in mode func with some inputs replaced. The session has to stop
# with STATUS and name its fault, or the target fails.
define flat_fault
	@mkdir -p $(FLAT_FAULTS)/$(1)
	@env $(call flat_env,func,SS,$(FLAT_FAULTS)/$(1)) $(5) $(FLAT_STA) $(2) > $(FLAT_FAULTS)/$(1)/sta.log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(3) ] && grep -Eq '$(4)' $(FLAT_FAULTS)/$(1)/session.log; then \
	    echo "fault $(1): caught, $$(grep -Em1 '$(4)' $(FLAT_FAULTS)/$(1)/session.log)"; \
	else \
	    echo "fault $(1): not caught (status $$status), see $(FLAT_FAULTS)/$(1)"; exit 1; \
	fi
endef

# The bad inputs are made from the real ones, and each must differ from
# its original, or the case has nothing to plant.
define planted
	@mkdir -p $(FLAT_FAULTS)
	$(1) > $(3)
	@! cmp -s $(2) $(3) || { echo "$(3) is the same as $(2)"; exit 1; }
endef

flat-timing-faults:
	rm -rf $(FLAT_FAULTS)
	$(call planted,sed -f $(FLAT_CASES)/missing_copy.sed $(FLAT_TOP_NETLIST),$(FLAT_TOP_NETLIST),$(FLAT_FAULTS)/missing_copy.v)
	$(call planted,sed -f $(FLAT_CASES)/unlinked_cell.sed $(FLAT_SHARD_NETLIST),$(FLAT_SHARD_NETLIST),$(FLAT_FAULTS)/unlinked_cell.v)
	$(call planted,sed -f $(FLAT_CASES)/missing_port.sed $(FLAT_SHARD_NETLIST),$(FLAT_SHARD_NETLIST),$(FLAT_FAULTS)/missing_port.v)
	$(call planted,sed -f $(FLAT_CASES)/renamed_design.sed $(FLAT_SHARD_SPEF_SS),$(FLAT_SHARD_SPEF_SS),$(FLAT_FAULTS)/renamed_design.spef)
	$(call flat_fault,missing_file,scripts/flat_timing.tcl,2,missing input,FLAT_SHARD_SPEF=$(FLAT_FAULTS)/none.spef)
	$(call flat_fault,missing_copy,scripts/flat_timing.tcl,2,has no u_shard2,FLAT_TOP_NETLIST=$(FLAT_FAULTS)/missing_copy.v)
	$(call flat_fault,unlinked_cell,scripts/flat_timing.tcl,2,no Liberty view,FLAT_SHARD_NETLIST=$(FLAT_FAULTS)/unlinked_cell.v)
	$(call flat_fault,missing_port,scripts/flat_timing.tcl,2,port rst_n not found,FLAT_SHARD_NETLIST=$(FLAT_FAULTS)/missing_port.v)
	$(call flat_fault,top_spef_in_shard,scripts/flat_timing.tcl,2,is for ctu_top,FLAT_SHARD_SPEF=$(FLAT_TOP_SPEF_SS))
	$(call flat_fault,shard_spef_at_top,scripts/flat_timing.tcl,2,no parasitics|reading SPEF,FLAT_TOP_SPEF=$(FLAT_FAULTS)/renamed_design.spef)
	$(call flat_fault,unconstrained,scripts/flat_timing.tcl,2,unconstrained endpoints,FLAT_SDC=$(FLAT_CASES)/clock_only.sdc)

clock-report-faults:
	rm -rf $(FLAT_FAULTS)/slow_shard_clock $(FLAT_FAULTS)/shift_clock
	@mkdir -p $(FLAT_FAULTS)
	python3 $(FLAT_CASES)/slow_shard_clock.py $(FLAT_TOP_SPEF_SS) u_shard2 200 $(FLAT_FAULTS)/slow_shard_clock.spef
	$(call flat_fault,slow_shard_clock,scripts/clock_report.tcl,1,core_clk skew,FLAT_TOP_SPEF=$(FLAT_FAULTS)/slow_shard_clock.spef)
	$(call flat_fault,shift_clock,scripts/clock_report.tcl,1,no sink in set,FLAT_SDC=constraints/ctu_top_shift.sdc)
