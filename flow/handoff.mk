HANDOFF_DIR ?= build/handoff

.PHONY: views

# hand-off views
# The views are copied from the final files of the last run and are never
# rebuilt here. A view that is missing, or older than the file that it is
# written from, is reported as a miss and fails the target. A layout counts
# only when its stream inputs still match their stamp. Each final database is
# held to its floorplan's pin order file before the file is handed off.
views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/crp_partition $(HANDOFF_DIR)/crp_top build/logs
	@misses=0; \
	miss() { echo "MISS  $$1: $$2"; misses=$$((misses + 1)); }; \
	take() { \
	  source=$$1; view=$$2; shift 2; \
	  if ! test -f $$source; then miss $$view "$$source is missing"; return; fi; \
	  for reference in "$$@"; do \
	    if ! test -f $$reference; then miss $$view "$$reference, which $$source is written from, is missing"; return; fi; \
	    if test $$reference -nt $$source; then miss $$view "$$source is older than $$reference"; return; fi; \
	  done; \
	  cp $$source $(HANDOFF_DIR)/$$view && echo "view  $$view from $$source"; \
	}; \
	for level in crp_partition crp_top; do \
	  final=build/$$level/6_final.odb; \
	  stamp=build/$$level/6_final_gds.deps; \
	  if test -f $$stamp && md5sum --quiet -c $$stamp > /dev/null 2>&1; then \
	    take build/$$level/6_final.gds $$level/$$level.gds $$stamp; \
	  else \
	    miss $$level/$$level.gds "the inputs in $$stamp are missing or changed since the last stream"; \
	  fi; \
	  take build/$$level/6_final.v $$level/$$level.v $$final; \
	  take build/$$level/6_final.spef $$level/$$level.spef $$final; \
	  for mode in func shift; do take constraints/$$level.$$mode.sdc $$level/$$level.$$mode.sdc; done; \
	  log=build/logs/views_$${level}_pins.log; \
	  if ! test -f $$final; then \
	    miss $$level/$${level}_pins.txt "$$final is missing"; \
	  elif KIT_DIR=$(KIT_DIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -exit scripts/check_floorplan.py \
	      $$level --placed $$final --pins-only > $$log 2>&1; then \
	    take build/$$level/pin_order.txt $$level/$${level}_pins.txt; \
	  else \
	    miss $$level/$${level}_pins.txt "$$final is not as build/$$level/pin_order.txt lists (see $$log)"; \
	    grep "^MISS" $$log; \
	  fi; \
	done; \
	partition=build/crp_partition; \
	for view in slow typical fast; do \
	  take $$partition/views/crp_partition_$$view.lib crp_partition/crp_partition_$$view.lib \
	    $$partition/6_final.odb $$partition/6_final.spef; \
	done; \
	take $$partition/views/crp_partition.lef crp_partition/crp_partition.lef $$partition/6_final.odb $$partition/6_final.spef; \
	take scripts/cell_list.py cell_list.py; \
	(cd $(HANDOFF_DIR) && find . -type f ! -name checksums.md5 | LC_ALL=C sort | xargs md5sum > checksums.md5); \
	if test $$misses -gt 0; then echo "VIEWS FAIL: $$misses misses, see above"; exit 1; fi; \
	echo "VIEWS PASS: $$(wc -l < $(HANDOFF_DIR)/checksums.md5) files in $(HANDOFF_DIR)"
