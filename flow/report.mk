# ==========================================================================
# report.mk  Clock and hold report of both levels
# ==========================================================================

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# BUILD is the build folder of the run that the report describes, RUN its
# label in runs/ and COMMIT the commit that it was built from.
BUILD  ?= build
RUN    ?=
COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)

REPORT_TOP_NETLIST   ?= $(BUILD)/ctu_top/final.v
REPORT_SHARD_NETLIST ?= $(BUILD)/ctu_shard/final.v
REPORT_TOP_DB        ?= $(BUILD)/ctu_top/final.odb
REPORT_SHARD_DB      ?= $(BUILD)/ctu_shard/final.odb

# The kit's extraction rules hold one corner, so SS and FF read one SPEF.
REPORT_TOP_SPEF      ?= $(BUILD)/ctu_top/final.spef
REPORT_SHARD_SPEF    ?= $(BUILD)/ctu_shard/final.spef

# Activity of the testbench's runs, as cut by the target check
REPORT_POWER_DUMPS   ?= $(BUILD)/targets/power
REPORT_SHARD_SIGNOFF ?= $(BUILD)/signoff/ctu_shard/report.json
REPORT_TOP_SIGNOFF   ?= $(BUILD)/signoff/ctu_top/report.json

REPORT_OUT    ?= build/clock_hold_report
REPORT_DOC    ?= doc/clock_hold_report.rst
REPORT_FAULTS := $(REPORT_OUT)/faults

REPORT_STA      := sta -no_init -no_splash -threads 4 -exit
REPORT_OPENROAD := openroad -python -exit -no_init -threads 4
REPORT_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: clock-hold-report clock-hold-report-faults

# --------------------------------------------------------------------------
# One session: $(call timing_env,MODE,CORNER,FOLDER)
# --------------------------------------------------------------------------

timing_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
	FLAT_TOP_NETLIST=$(REPORT_TOP_NETLIST) FLAT_SHARD_NETLIST=$(REPORT_SHARD_NETLIST) \
	FLAT_TOP_SPEF=$(REPORT_TOP_SPEF) FLAT_SHARD_SPEF=$(REPORT_SHARD_SPEF) \
	FLAT_SDC=constraints/ctu_top_$(1).sdc FLAT_UNANNOTATED_MAX=10

# $(call power_env,RUN,FOLDER)
power_env = POWER_CORNER=SS POWER_RUN=$(1) POWER_PERIOD_PS=833 \
	POWER_TOP_NETLIST=$(REPORT_TOP_NETLIST) POWER_SHARD_NETLIST=$(REPORT_SHARD_NETLIST) \
	POWER_TOP_SPEF=$(REPORT_TOP_SPEF) POWER_SHARD_SPEF=$(REPORT_SHARD_SPEF) \
	POWER_VCD=$(REPORT_POWER_DUMPS)/$(1)_window.vcd \
	POWER_JSON=$(2)/power.json POWER_RECORDS=$(2)/records.tsv

# A session that fails stops the report, since every later step needs all
# of them. Its status stays beside its log.
timing_session = mkdir -p $(REPORT_OUT)/$(1)_$(2) && \
	{ env $(call timing_env,$(1),$(2),$(REPORT_OUT)/$(1)_$(2)) $(REPORT_STA) scripts/clock_hold_report.tcl \
	    > $(REPORT_OUT)/$(1)_$(2)/sta.log 2>&1; echo $$? > $(REPORT_OUT)/$(1)_$(2)/status; } && \
	{ test "$$(cat $(REPORT_OUT)/$(1)_$(2)/status)" = 0 || \
	  { echo "session $(1)_$(2) failed:"; tail -n 5 $(REPORT_OUT)/$(1)_$(2)/sta.log; exit 1; }; }

power_session = mkdir -p $(REPORT_OUT)/power_$(1) && \
	{ env $(call power_env,$(1),$(REPORT_OUT)/power_$(1)) $(REPORT_STA) scripts/clock_hold_power.tcl \
	    > $(REPORT_OUT)/power_$(1)/sta.log 2>&1; echo $$? > $(REPORT_OUT)/power_$(1)/status; } && \
	{ test "$$(cat $(REPORT_OUT)/power_$(1)/status)" = 0 || \
	  { echo "power run $(1) failed:"; tail -n 5 $(REPORT_OUT)/power_$(1)/sta.log; exit 1; }; }

# $(call report_args,WORK,DOC)
report_args = --run '$(RUN)' --commit '$(COMMIT)' --work $(1) --build $(BUILD) \
	--shard-db $(REPORT_SHARD_DB) --top-db $(REPORT_TOP_DB) \
	--shard-signoff $(REPORT_SHARD_SIGNOFF) --top-signoff $(REPORT_TOP_SIGNOFF) \
	--shard-sdc constraints/ctu_shard_func.sdc constraints/ctu_shard_shift.sdc --doc $(2)

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# Every input is looked for first, so that a missing one stops the report
# before its sessions. The activity dumps are made by make check-targets.
REPORT_INPUTS = $(REPORT_TOP_NETLIST) $(REPORT_SHARD_NETLIST) $(REPORT_TOP_SPEF) $(REPORT_SHARD_SPEF) \
	$(REPORT_TOP_DB) $(REPORT_SHARD_DB) $(REPORT_POWER_DUMPS)/workload_window.vcd \
	$(REPORT_POWER_DUMPS)/idle_window.vcd $(REPORT_SHARD_SIGNOFF) $(REPORT_TOP_SIGNOFF)

clock-hold-report:
	@test -n "$(RUN)" || { echo "name the run: make clock-hold-report RUN=13"; exit 1; }
	@for file in $(REPORT_INPUTS); do \
	    test -s $$file || { echo "missing input $$file"; exit 1; }; \
	done
	rm -rf $(REPORT_OUT)
	mkdir -p $(REPORT_OUT)
	$(call timing_session,func,SS)
	$(call timing_session,func,FF)
	$(call timing_session,shift,SS)
	$(call timing_session,shift,FF)
	$(call power_session,workload)
	$(call power_session,idle)
	$(REPORT_OPENROAD) scripts/check_targets.py --facts shard $(REPORT_SHARD_DB) $(REPORT_OUT)/shard_facts.json \
	    > $(REPORT_OUT)/shard_facts.log 2>&1 || { tail -n 5 $(REPORT_OUT)/shard_facts.log; exit 1; }
	$(REPORT_OPENROAD) scripts/check_targets.py --facts top $(REPORT_TOP_DB) $(REPORT_OUT)/top_facts.json \
	    > $(REPORT_OUT)/top_facts.log 2>&1 || { tail -n 5 $(REPORT_OUT)/top_facts.log; exit 1; }
	python3 scripts/clock_hold_report.py $(call report_args,$(REPORT_OUT),$(REPORT_DOC))

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# $(call session_fault,CASE,SCRIPT,ENV,STATUS,PATTERN) runs one session with
# some inputs replaced. It has to stop with STATUS and name its fault.
define session_fault
	@mkdir -p $(REPORT_FAULTS)/$(1)
	@env $(3) $(REPORT_STA) $(2) > $(REPORT_FAULTS)/$(1)/sta.log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(4) ] && grep -Eq '$(5)' $(REPORT_FAULTS)/$(1)/sta.log; then \
	    echo "fault $(1): caught, $$(grep -Em1 '$(5)' $(REPORT_FAULTS)/$(1)/sta.log)"; \
	else \
	    echo "fault $(1): not caught (status $$status), see $(REPORT_FAULTS)/$(1)"; exit 1; \
	fi
endef

# $(call record_fault,CASE,EDIT,STATUS,PATTERN,ARGS) runs the report on a
# copy of the good sessions, with one file changed by EDIT (a command run in
# the copy) or some arguments replaced. It has to end with STATUS and print
# PATTERN. An edit that changes nothing plants nothing, so it fails.
define record_fault
	@rm -rf $(REPORT_FAULTS)/$(1) && mkdir -p $(REPORT_FAULTS)/$(1)
	@cd $(REPORT_OUT) && cp --parents $(foreach folder,$(REPORT_SESSIONS),$(folder)/status $(folder)/records.tsv) \
	    $(foreach run,workload idle,power_$(run)/status power_$(run)/records.tsv power_$(run)/power.json) \
	    shard_facts.json top_facts.json $(abspath $(REPORT_FAULTS)/$(1))
	@cd $(REPORT_FAULTS)/$(1) && find . -type f -exec md5sum {} + | sort > ../$(1).before
	@cd $(REPORT_FAULTS)/$(1) && $(2)
	@cd $(REPORT_FAULTS)/$(1) && if [ "$(1)" != good ] && [ -z "$(5)" ] && \
	    find . -type f -exec md5sum {} + | sort | cmp -s - ../$(1).before; then \
	    echo "fault $(1): the edit changed nothing"; exit 1; fi
	@python3 scripts/clock_hold_report.py $(call report_args,$(REPORT_FAULTS)/$(1),$(REPORT_FAULTS)/$(1).rst) $(5) \
	    > $(REPORT_FAULTS)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(3) ] && grep -Eq '$(4)' $(REPORT_FAULTS)/$(1).log; then \
	    echo "$(if $(filter good,$(1)),good case: passed,fault $(1): caught), $$(grep -Em1 '$(4)' $(REPORT_FAULTS)/$(1).log)"; \
	else \
	    echo "fault $(1): not caught (status $$status), see $(REPORT_FAULTS)/$(1).log"; exit 1; \
	fi
endef

comma := ,

clock-hold-report-faults:
	@test -f $(REPORT_OUT)/func_SS/records.tsv || { echo "no sessions in $(REPORT_OUT): run make clock-hold-report first"; exit 1; }
	@test -n "$(RUN)" || { echo "name the run: make clock-hold-report-faults RUN=13"; exit 1; }
	rm -rf $(REPORT_FAULTS)
	@mkdir -p $(REPORT_FAULTS)
	@$(MAKE) --no-print-directory -f flow/report.mk clock-hold-report REPORT_OUT=$(REPORT_FAULTS)/target \
	    REPORT_DOC=$(REPORT_FAULTS)/target.rst REPORT_SHARD_SPEF=$(REPORT_FAULTS)/none.spef \
	    > $(REPORT_FAULTS)/target.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'missing input $(REPORT_FAULTS)/none.spef' $(REPORT_FAULTS)/target.log; then \
	    echo "fault target_missing_spef: caught, $$(grep -m1 "missing input" $(REPORT_FAULTS)/target.log)"; \
	else \
	    echo "fault target_missing_spef: not caught (status $$status), see $(REPORT_FAULTS)/target.log"; exit 1; \
	fi
	$(call session_fault,missing_spef,scripts/clock_hold_report.tcl,$(call timing_env,func,SS,$(REPORT_FAULTS)/missing_spef) FLAT_SHARD_SPEF=$(REPORT_FAULTS)/none.spef,2,missing input)
	$(call session_fault,missing_activity,scripts/clock_hold_power.tcl,$(call power_env,idle,$(REPORT_FAULTS)/missing_activity) POWER_VCD=$(REPORT_FAULTS)/none.vcd,1,cannot read)
	$(call record_fault,good,true,0,^wrote ,)
	$(call record_fault,unreadable_slack,sed -i '0$(comma)/^hold\t/s/^\(hold\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*/\1fast/' func_FF/records.tsv,2,cannot read .fast.,)
	$(call record_fault,missing_enable,sed -i '/^enable\tu_clock_reset.u_axi_gate.u_cell\thold/d' shift_SS/records.tsv,2,no hold record for the enable,)
	$(call record_fault,short_hold_list,sed -i '/^hold\tu_shard2\tout\t10\t/d' func_SS/records.tsv,2,9 hold paths out u_shard2,)
	$(call record_fault,stopped_session,sed -i '/^end/d' shift_FF/records.tsv,2,no end record,)
	$(call record_fault,failed_session,echo 2 > func_FF/status,2,session ended with status 2,)
	$(call record_fault,lost_clock_cells,sed -i '/^branch\t-\t/d' power_idle/records.tsv,2,the split gives,)
	$(call record_fault,other_database,true,2,read another database,--shard-signoff $(REPORT_TOP_SIGNOFF))
	$(call record_fault,no_sign_off,true,2,no such file,--top-signoff $(REPORT_FAULTS)/none.json)
	@echo "PASS clock and hold report faults: the good case passed and every planted fault was caught"
