PYTHON ?= python3
ICARUS ?= iverilog
VVP ?= vvp
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: reset-x scan-shift-crp_partition scan-shift-crp_top scan-shift-selftest

# four-state reset simulation
# RESET_X_VIEW=netlist runs the synthesized netlists of both levels instead
# of the RTL. RESET_X_REPLACE names files that stand in for the RTL files of
# the same name, to show the check failing on a faulty copy.
RESET_X_VIEW ?= rtl
RESET_X_REPLACE ?=
RESET_X_DIR ?= build/checks/reset_x_$(RESET_X_VIEW)
reset_x_design = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
reset_x_rtl = $(foreach file,$(reset_x_design),$(or $(filter %/$(notdir $(file)),$(RESET_X_REPLACE)),$(file)))
reset_x_sources_rtl = $(reset_x_rtl) $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
reset_x_sources_netlist = build/crp_top/synth.v build/crp_partition/synth.v $(RESET_X_DIR)/cell_flavours.v \
  $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v

reset-x: tb/crp_reset_x_tb.sv tb/models/fakeregfile_128x64.sv $(if $(filter netlist,$(RESET_X_VIEW)),build/crp_top/synth.v build/crp_partition/synth.v)
	test -n "$(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)" || { echo "kit cell models missing in $(CELL_MODELS)"; exit 1; }
	mkdir -p $(RESET_X_DIR)
	$(if $(filter netlist,$(RESET_X_VIEW)),$(PYTHON) scripts/scan_shift.py flavours $(RESET_X_DIR)/cell_flavours.v)
	$(ICARUS) -g2012 -s crp_reset_x_tb -o $(RESET_X_DIR)/reset_x.vvp tb/crp_reset_x_tb.sv \
	  tb/models/fakeregfile_128x64.sv $(reset_x_sources_$(RESET_X_VIEW)) > $(RESET_X_DIR)/compile.log 2>&1 \
	  || { grep -v sorry $(RESET_X_DIR)/compile.log | head -n 20; exit 1; }
	timeout 600 $(VVP) -n $(RESET_X_DIR)/reset_x.vvp > $(RESET_X_DIR)/sim.log 2>&1 || { grep RESET-X $(RESET_X_DIR)/sim.log; exit 1; }
	grep "RESET-X PASS" $(RESET_X_DIR)/sim.log

# scan shift simulation
# The partition's chains run alone. The top's core chains continue through
# the eight partitions, so its bench also holds the stitched partition.
scan_database = $(firstword $(wildcard build/$(1)/6_final.odb) build/$(1)/3_place.odb)

scan-shift-crp_partition: build/crp_partition/3_place.odb build/crp_partition/scan_chains.txt \
    tb/crp_scan_tb.sv scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py shift crp_partition --chains build/crp_partition/scan_chains.txt \
	  --database $(call scan_database,crp_partition) --out build/crp_partition/scan_sim

scan-shift-crp_top: build/crp_top/3_place.odb build/crp_top/scan_chains.txt build/crp_partition/3_place.odb \
    build/crp_partition/scan_chains.txt tb/crp_scan_tb.sv scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py shift crp_top --chains build/crp_top/scan_chains.txt \
	  --database $(call scan_database,crp_top) --partition-chains build/crp_partition/scan_chains.txt \
	  --partition-database $(call scan_database,crp_partition) --out build/crp_top/scan_sim

# the check must fail on a partition netlist with two scan inputs swapped
scan-shift-selftest: scan-shift-crp_partition tests/faults/break_chain.py
	mkdir -p build/crp_partition/scan_sim/selftest
	$(PYTHON) tests/faults/break_chain.py build/crp_partition/scan_sim/crp_partition.v \
	  build/crp_partition/scan_chains.txt build/crp_partition/scan_sim/selftest/crp_partition.v --chain 3
	if $(PYTHON) scripts/scan_shift.py shift crp_partition --chains build/crp_partition/scan_chains.txt \
	    --netlist build/crp_partition/scan_sim/selftest/crp_partition.v --out build/crp_partition/scan_sim/selftest \
	    > build/crp_partition/scan_sim/selftest/result.log 2>&1; then \
	  echo "scan_shift.py passed a broken chain"; exit 1; fi
	cat build/crp_partition/scan_sim/selftest/result.log
	grep -q "SCAN FAIL: 1 of 8 chains" build/crp_partition/scan_sim/selftest/result.log
	grep -q "SCAN chain 3:" build/crp_partition/scan_sim/selftest/result.log

# credit counter equivalence
# tests/cases/crp_credit_before.sv is the counter of run s03, taken from the
# repository's history with its module renamed. The restructured counter must
# match it state for state. CREDIT_EQUIVALENCE_DESIGN names a faulty copy to
# show the check failing.
CREDIT_EQUIVALENCE_DESIGN ?= rtl/crp_credit.sv
CREDIT_EQUIVALENCE_DIR ?= build/checks/credit_equivalence
.PHONY: check-credit-equivalence credit-equivalence-selftest

check-credit-equivalence: tests/cases/crp_credit_before.sv $(CREDIT_EQUIVALENCE_DESIGN)
	mkdir -p $(CREDIT_EQUIVALENCE_DIR)
	yosys -q -l $(CREDIT_EQUIVALENCE_DIR)/equivalence.log \
	  -p "read_slang tests/cases/crp_credit_before.sv $(CREDIT_EQUIVALENCE_DESIGN) --top crp_credit_before --top crp_credit" \
	  -p "proc; opt_clean; async2sync; equiv_make crp_credit_before crp_credit equiv; hierarchy -top equiv" \
	  -p "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > /dev/null
	grep -E "Equivalence successfully proven" $(CREDIT_EQUIVALENCE_DIR)/equivalence.log

# the check must fail on a counter that forwards two credits at once
credit-equivalence-selftest:
	mkdir -p build/checks/credit_equivalence_selftest
	sed 's/count_with_pulse - 7.d1;/count_with_pulse - 7'"'"'d2;/' rtl/crp_credit.sv \
	  > build/checks/credit_equivalence_selftest/crp_credit.sv
	if $(MAKE) --no-print-directory check-credit-equivalence \
	    CREDIT_EQUIVALENCE_DESIGN=build/checks/credit_equivalence_selftest/crp_credit.sv \
	    CREDIT_EQUIVALENCE_DIR=build/checks/credit_equivalence_selftest > /dev/null 2>&1; then \
	  echo "check-credit-equivalence passed a faulty counter"; exit 1; fi
	grep -q "unproven" build/checks/credit_equivalence_selftest/equivalence.log

# read data hold across register-port resets
# The bench's register-port reset run, with tb/crp_read_hold_check.sv bound
# into crp_top to watch the read data crossing from inside. The checker stays
# out of the bench's own files, which also run on netlists and reach no
# further than the ports. The long initial process of the bench compiles at
# -O0 in a fraction of the time that -O1 takes.
READ_HOLD_DIR ?= build/checks/read_hold
.PHONY: read-data-hold

read-data-hold: tb/crp_top_tb.sv tb/crp_read_hold_check.sv tb/models/fakeregfile_128x64.sv
	test -n "$(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)" || { echo "kit cell models missing in $(CELL_MODELS)"; exit 1; }
	rm -rf $(READ_HOLD_DIR)
	mkdir -p $(READ_HOLD_DIR)
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --top-module crp_top_tb --Mdir $(READ_HOLD_DIR)/obj -o bench --output-groups 4 --output-split-cfuncs 1000 \
	  tb/models/fakeregfile_128x64.sv $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) $(reset_x_design) \
	  tb/crp_top_tb.sv tb/crp_read_hold_check.sv > $(READ_HOLD_DIR)/compile.log 2>&1 \
	  || { grep -i error $(READ_HOLD_DIR)/compile.log | head -n 20; exit 1; }
	$(MAKE) -s -C $(READ_HOLD_DIR)/obj -f Vcrp_top_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O1 >> $(READ_HOLD_DIR)/compile.log 2>&1 \
	  || { grep -i error $(READ_HOLD_DIR)/compile.log | head -n 20; exit 1; }
	timeout 300 $(READ_HOLD_DIR)/obj/bench +test=reset_reg +period_ns=0.909 > $(READ_HOLD_DIR)/sim.log 2>&1 || true
	grep -E "^BENCH|^register-port resets|^read data hold|^READ-HOLD" $(READ_HOLD_DIR)/sim.log | tail -n 14
	grep -q "^BENCH PASS" $(READ_HOLD_DIR)/sim.log
	grep -q "^READ-HOLD PASS" $(READ_HOLD_DIR)/sim.log
