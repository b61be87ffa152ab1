KIT_DIR ?= build/kit
PYTHON ?= python3
YOSYS ?= yosys

# kit
# The views keep their time when a derivation leaves them unchanged, and the
# stamp stands for the derivation, so that nothing rebuilds after a no-op.
$(KIT_DIR)/derived: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py derive --out $(KIT_DIR)
	touch $@

$(KIT_DIR)/approved.txt $(KIT_DIR)/dont_use.txt: $(KIT_DIR)/derived ;

.PHONY: kit
kit: $(KIT_DIR)/approved.txt

# synthesis
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(wildcard rtl/*.sv))
synth_inputs = flow/synth.tcl $(KIT_DIR)/approved.txt $(wildcard $(1)) $(call design_files,$(1))

build/crp_partition/synth.deps: $(call synth_inputs,designs/crp_partition.json) FORCE
	$(content_stamp)

build/crp_top/synth.deps: $(call synth_inputs,design.json) FORCE
	$(content_stamp)

build/%/synth.v: build/%/synth.deps
	mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(@D) KIT_DIR=$(KIT_DIR) TMPDIR=/tmp $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	cat $(@D)/synth_cells.txt

.PHONY: synth
synth: build/crp_partition/synth.v build/crp_top/synth.v

# cell list
# Every netlist and database of a level is held to the list; the top counts
# the hardened partition as a macro.
CELL_CHECK_crp_partition ?= build/crp_partition/synth.v $(wildcard build/crp_partition/*.odb)
CELL_CHECK_crp_top ?= build/crp_top/synth.v $(wildcard build/crp_top/*.odb)

.PHONY: check-cells cell-list-selftest
check-cells: $(KIT_DIR)/approved.txt $(CELL_CHECK_crp_partition) $(CELL_CHECK_crp_top)
	$(PYTHON) scripts/cell_list.py check $(CELL_CHECK_crp_partition) --level crp_partition --kit $(KIT_DIR)
	$(PYTHON) scripts/cell_list.py check $(CELL_CHECK_crp_top) --level crp_top --macro crp_partition --kit $(KIT_DIR)

cell-list-selftest: $(KIT_DIR)/approved.txt
	$(PYTHON) scripts/cell_list.py selftest --kit $(KIT_DIR)
