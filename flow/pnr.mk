PNR_THREADS ?= $(if $(THREADS),$(THREADS),4)
OPENROAD ?= openroad
KIT_DIR ?= build/kit
PNR_KIT := $(KIT_DIR)/approved.txt $(KIT_DIR)/dont_use.txt

pnr_run = LEVEL=$* BUILD_DIR=build/$* KIT_DIR=$(KIT_DIR) THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME)
pnr_log = > build/$*/logs/$(notdir $@).log 2>&1 || { tail -n 30 build/$*/logs/$(notdir $@).log; exit 1; }

.PHONY: floorplan-% pdn-estimate-% place-% views-% check-floorplan-% check-floorplan-test early-%
.PRECIOUS: build/%/1_floorplan.odb build/%/2_pdn.odb build/%/3_1_global.odb build/%/3_2_scan.odb build/%/3_place.odb \
  build/%/3_place.def build/%/3_place.png build/%/scan_chains.txt build/%/pin_order.txt

# floorplan, scan swap and taps
build/%/1_floorplan.odb: build/%/1_floorplan.deps
	mkdir -p build/$*/logs
	$(pnr_run) $(OPENROAD) -python -exit flow/floorplan.py $(pnr_log)
build/%/pin_order.txt: build/%/1_floorplan.odb ;

build/%/1_floorplan.deps: build/%/synth.v flow/floorplan.py flow/scan.py flow/settings/%.tcl $(PNR_KIT) FORCE
	$(content_stamp)

# the top places the partition's views and times it by its slow view
build/crp_top/1_floorplan.odb: build/crp_partition/views/crp_partition.lef
build/crp_top/3_1_global.odb build/crp_top/3_place.odb: build/crp_partition/views/crp_partition_slow.lib

# power grid
build/%/2_pdn.odb: build/%/2_pdn.deps
	$(pnr_run) $(OPENROAD) -no_splash -exit flow/pdn.tcl $(pnr_log)

build/%/2_pdn.deps: build/%/1_floorplan.odb flow/pdn.tcl flow/settings/%.tcl FORCE
	$(content_stamp)

# global placement
build/%/3_1_global.odb: build/%/3_1_global.deps
	$(pnr_run) PLACE_STEP=global $(OPENROAD) -no_splash -exit flow/place.tcl $(pnr_log)

build/%/3_1_global.deps: build/%/2_pdn.odb flow/place.tcl flow/settings/%.tcl constraints/%.func.sdc FORCE
	$(content_stamp)

# scan chains by location
build/%/3_2_scan.odb: build/%/3_2_scan.deps
	$(pnr_run) $(OPENROAD) -python -exit flow/scan.py stitch build/$*/3_1_global.odb build/$*/3_2_scan.odb \
	  build/$*/scan_chains.txt $(pnr_log)
build/%/scan_chains.txt: build/%/3_2_scan.odb ;

build/%/3_2_scan.deps: build/%/3_1_global.odb flow/scan.py flow/settings/%.tcl FORCE
	$(content_stamp)

# repair and legalization
build/%/3_place.odb: build/%/3_place.deps
	$(pnr_run) PLACE_STEP=final $(OPENROAD) -no_splash -exit flow/place.tcl $(pnr_log)
build/%/3_place.def: build/%/3_place.odb ;

build/%/3_place.deps: build/%/3_2_scan.odb flow/place.tcl flow/settings/%.tcl constraints/%.func.sdc FORCE
	$(content_stamp)

# placement picture, drawn without a display
build/%/3_place.png: build/%/3_place_png.deps
	$(pnr_run) IMAGE_STAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/image.tcl $(pnr_log)

build/%/3_place_png.deps: build/%/3_place.odb flow/image.tcl FORCE
	$(content_stamp)

# partition views, one corner a session
build/crp_partition/views/crp_partition_%.lib: build/crp_partition/3_place.odb flow/abstract.tcl flow/input_slew.tcl flow/supply_pins.tcl \
    flow/settings/crp_partition.tcl constraints/crp_partition.func.sdc
	mkdir -p build/crp_partition/views
	LEVEL=crp_partition BUILD_DIR=build/crp_partition KIT_DIR=$(KIT_DIR) THREADS=$(PNR_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) VIEW=$* $(OPENROAD) -no_splash -exit flow/abstract.tcl \
	  > build/crp_partition/logs/views_$*.log 2>&1 || { tail -n 30 build/crp_partition/logs/views_$*.log; exit 1; }

build/crp_partition/views/crp_partition.lef: build/crp_partition/views/crp_partition_typical.lib
	test -f $@ && touch $@

floorplan-%: build/%/2_pdn.odb ;

# static drop of the grid before placement, with each partition at the power
# of its own sign-off run (s04)
PARTITION_POWER ?= 0.03682
pdn-estimate-%: build/%/2_pdn.odb
	mkdir -p build/$*/reports
	$(pnr_run) PARTITION_POWER=$(PARTITION_POWER) $(OPENROAD) -no_splash -exit flow/pdn_estimate.tcl \
	  > build/$*/logs/pdn_estimate.log 2>&1 || { tail -n 30 build/$*/logs/pdn_estimate.log; exit 1; }
	grep -E '^pdn estimate|^Net|^Worstcase IR drop|^Percentage drop' build/$*/logs/pdn_estimate.log

place-%: build/%/3_place.odb build/%/3_place.png ;

views-crp_partition: build/crp_partition/views/crp_partition_slow.lib build/crp_partition/views/crp_partition_typical.lib \
    build/crp_partition/views/crp_partition_fast.lib build/crp_partition/views/crp_partition.lef ;

check-floorplan-%: build/%/3_place.odb build/%/scan_chains.txt build/%/pin_order.txt scripts/check_floorplan.py
	KIT_DIR=$(KIT_DIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -exit scripts/check_floorplan.py $*

# The check must fail on a partition with one pin moved to the wrong edge,
# and on one with two pins of the south edge swapped.
check-floorplan-test: build/crp_partition/3_place.odb build/crp_partition/scan_chains.txt build/crp_partition/pin_order.txt
	mkdir -p build/tests
	$(OPENROAD) -python -exit tests/cases/floorplan_pin_moved.py build/crp_partition/3_place.odb build/tests/pin_moved.odb \
	  > build/tests/pin_moved.log 2>&1
	if KIT_DIR=$(KIT_DIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -exit scripts/check_floorplan.py crp_partition \
	    --placed build/tests/pin_moved.odb > build/tests/check_pin_moved.log 2>&1; then \
	  echo "check_floorplan.py passed a pin on the wrong edge"; exit 1; fi
	grep "MISS  every port on its interface's edge: slice_valid on north" build/tests/check_pin_moved.log
	$(OPENROAD) -python -exit tests/cases/floorplan_pins_swapped.py build/crp_partition/3_place.odb build/tests/pins_swapped.odb \
	  > build/tests/pins_swapped.log 2>&1
	if KIT_DIR=$(KIT_DIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -exit scripts/check_floorplan.py crp_partition \
	    --placed build/tests/pins_swapped.odb > build/tests/check_pins_swapped.log 2>&1; then \
	  echo "check_floorplan.py passed two swapped pins"; exit 1; fi
	grep "MISS  .* pins as listed in build/crp_partition/pin_order.txt: 2 not as listed, slice_ready" build/tests/check_pins_swapped.log

early-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.odb --out build/$*/early -j $(PNR_THREADS)
