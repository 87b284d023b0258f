# ==========================================================================
# sims.mk  Scan shift and four-state reset simulations
# ==========================================================================

SIMS_BUILD         ?= build/sims
SCAN_SHARD_NETLIST ?= build/ctu_shard/final.v
SCAN_TOP_NETLIST   ?= build/ctu_top/final.v
SCAN_SHARD_CHAINS  ?= build/ctu_shard/scan_chains.txt
SCAN_TOP_CHAINS    ?= build/ctu_top/scan_chains.txt

SCAN_SHIFT   := python3 scripts/scan_shift.py
SCAN_FAULTS  := tests/cases/scan_shift
XCHECK_BUILD := $(SIMS_BUILD)/xcheck

.PHONY: scan-sim-shard scan-sim-top scan-sim-faults xcheck xcheck-faults

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------

# A netlist may also be given as a database (.odb), which is written out
# to Verilog first.
scan-sim-shard:
	$(SCAN_SHIFT) --level shard --netlist $(SCAN_SHARD_NETLIST) --chains $(SCAN_SHARD_CHAINS) \
	    --out $(SIMS_BUILD)/scan_shard

scan-sim-top:
	$(SCAN_SHIFT) --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	    --shard-netlist $(SCAN_SHARD_NETLIST) --shard-chains $(SCAN_SHARD_CHAINS) \
	    --out $(SIMS_BUILD)/scan_top

# Both runs must end in exit 1, the chain fault code. The planted case has
# its expected table, and the shard netlist is cut at scan_in[1].
scan-sim-faults:
	@mkdir -p $(SIMS_BUILD)/scan_faults
	$(SCAN_SHIFT) --level shard --netlist $(SCAN_FAULTS)/ctu_shard_faults.v \
	    --chains $(SCAN_FAULTS)/ctu_shard_faults_chains.txt --out $(SIMS_BUILD)/scan_faults/planted \
	    > $(SIMS_BUILD)/scan_faults/planted.log; \
	status=$$?; cat $(SIMS_BUILD)/scan_faults/planted.log; test $$status -eq 1
	grep -E '^ +[0-9]+ ' $(SIMS_BUILD)/scan_faults/planted.log | diff - $(SCAN_FAULTS)/ctu_shard_faults.expected
	sed 's/(scan_in\[1\])/(1'\''b0)/' $(SCAN_SHARD_NETLIST) > $(SIMS_BUILD)/scan_faults/cut.v
	! cmp -s $(SCAN_SHARD_NETLIST) $(SIMS_BUILD)/scan_faults/cut.v
	$(SCAN_SHIFT) --level shard --netlist $(SIMS_BUILD)/scan_faults/cut.v --chains $(SCAN_SHARD_CHAINS) \
	    --out $(SIMS_BUILD)/scan_faults/cut > $(SIMS_BUILD)/scan_faults/cut.log; \
	status=$$?; cat $(SIMS_BUILD)/scan_faults/cut.log; test $$status -eq 1
	grep -Eq '^ +1 .*FAIL broken' $(SIMS_BUILD)/scan_faults/cut.log
	@echo "PASS scan shift faults: both bad netlists failed"

# --------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# --------------------------------------------------------------------------

# Icarus refuses the constant function that builds the hash masks in
# ctu_lane_ingress (a packed 2-D array indexed by loop variables), so that
# module is elaborated by slang in Yosys and simulated as written out.
XCHECK_SLANG := rtl/top/ctu_lane_ingress.sv

$(XCHECK_BUILD)/ctu_lane_ingress.v: $(XCHECK_SLANG)
	@mkdir -p $(@D)
	yosys -q -l $(XCHECK_BUILD)/slang.log -p "read_slang $< --top ctu_lane_ingress; write_verilog -noattr $@"

$(XCHECK_BUILD)/cells/asap7_icg.v: scripts/scan_shift.py
	$(SCAN_SHIFT) --cells-only --out $(XCHECK_BUILD)/cells

$(XCHECK_BUILD)/xcheck.vvp: tb/ctu_xcheck_tb.sv designs/ctu_top.json $(wildcard rtl/*/*.sv) $(wildcard models/*.v) \
                            tb/scan/ctu_icg_cell.v $(XCHECK_BUILD)/ctu_lane_ingress.v $(XCHECK_BUILD)/cells/asap7_icg.v
	iverilog -g2012 -s ctu_xcheck_tb -o $@ tb/ctu_xcheck_tb.sv \
	    $$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f != sys.argv[2]))' \
	        designs/ctu_top.json $(XCHECK_SLANG)) \
	    $(XCHECK_BUILD)/ctu_lane_ingress.v $(wildcard models/*.v) tb/scan/ctu_icg_cell.v $(XCHECK_BUILD)/cells/asap7_icg.v \
	    > $(XCHECK_BUILD)/compile.log 2>&1 || { grep -v sorry $(XCHECK_BUILD)/compile.log | tail -n 20; exit 1; }

# A check in the RTL that fires prints ERROR, which fails the run too.
xcheck: $(XCHECK_BUILD)/xcheck.vvp
	vvp -n $< > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	status=$$?; cat $(XCHECK_BUILD)/xcheck.log; test $$status -eq 0
	! grep -q ERROR $(XCHECK_BUILD)/xcheck.log
	grep -q '^PASS xcheck' $(XCHECK_BUILD)/xcheck.log

# Without a reset the same bench must fail on unknown outputs.
xcheck-faults: $(XCHECK_BUILD)/xcheck.vvp
	vvp -n $< +reset_cycles=0 > $(XCHECK_BUILD)/faults.log 2>&1; \
	status=$$?; tail -n 4 $(XCHECK_BUILD)/faults.log; test $$status -eq 1
	grep -Eq '^FAIL xcheck: .* [1-9][0-9]* unknown control outputs' $(XCHECK_BUILD)/faults.log
	@echo "PASS xcheck faults: the bench failed without a reset"
