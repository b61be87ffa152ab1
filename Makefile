SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
THREADS ?= 4
export TMPDIR := /tmp

# content stamps
# A stage depends on a stamp of its inputs' checksums, which is rewritten only
# when their content changes, so a stage is redone on new content and not on a
# newer date.
content_stamp = @mkdir -p $(@D); md5sum $(filter-out FORCE,$^) > $@.new; \
  cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

include flow/synth.mk
include flow/pnr.mk
include flow/finish.mk
include flow/handoff.mk
include model/model.mk
include tests/checks.mk
include flow/checks.mk

LEVELS := crp_partition crp_top

.PHONY: all test ci ci-flow signoff clean

all: place-crp_partition views-crp_partition place-crp_top

# RTL freeze
# rtl/frozen.md5 lists the frozen sources and is written by make rtl-freeze.
# A later change to the RTL needs a reason from a report, a review or a
# failing test, and renews the list.
.PHONY: rtl-freeze check-rtl-freeze
rtl-freeze:
	md5sum rtl/*.sv > rtl/frozen.md5

check-rtl-freeze:
	md5sum --quiet -c rtl/frozen.md5
	test "$$(ls rtl/*.sv | LC_ALL=C sort)" = "$$(cut -d' ' -f3 rtl/frozen.md5 | LC_ALL=C sort)"

# function checks of both levels
test: check-rtl-freeze
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 -m unittest discover -s tests -p 'test_*.py'
	$(MAKE) check-credit-equivalence credit-equivalence-selftest
	$(MAKE) reset-x
	failed=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/test/$$level -j $(THREADS) \
	    || failed=1; \
	done; \
	$(MAKE) read-data-hold || failed=1; \
	test $$failed -eq 0

# flow through placement of the partition, with the early constraint checks
ci-flow: kit cell-list-selftest place-crp_partition check-floorplan-crp_partition build/crp_top/synth.v
	$(PYTHON) scripts/cell_list.py check build/crp_partition/synth.v build/crp_partition/3_place.odb \
	  --level crp_partition --kit $(KIT_DIR)
	signoff run signoff/crp_partition.toml --early build/crp_partition/3_place.odb --out build/early/crp_partition -j $(THREADS)
	signoff run signoff/crp_top.toml --early build/crp_top/synth.v --out build/early/crp_top -j $(THREADS)

ci: test ci-flow

# both levels to GDS, then sign-off, hand-off views and the project's own checks
# The partition's sign-off runs beside the top's layout, which needs only its
# views. Each group of own checks keeps going past a failing check, so that a
# failure never hides the checks after it. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 4
# Every make below reads the partition's final views. Without them the top's
# tree stage would take the partition's tree stage insertion as its input, and
# check-cells, whose prerequisites are every database of a level, rebuilt the
# signed-off top from its tree stage on (s16).
signoff: export PARTITION_VIEWS = final
signoff:
	$(MAKE) finish-crp_partition PARTITION_VIEWS=final
	mkdir -p build/logs
	failed=0; \
	signoff run signoff/crp_partition.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/logs/signoff_crp_partition.log 2>&1 & \
	partition=$$!; \
	$(MAKE) finish-crp_top PARTITION_VIEWS=final || failed=1; \
	wait $$partition || failed=1; \
	cat build/logs/signoff_crp_partition.log; \
	signoff run signoff/crp_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) views || failed=1; \
	$(MAKE) -k check-cells check-floorplan-crp_partition check-floorplan-crp_top || failed=1; \
	$(MAKE) -k flat-timing check-clock-balance FLAT_JOBS=4 || failed=1; \
	$(MAKE) -k reset-x RESET_X_VIEW=netlist scan-shift-crp_partition scan-shift-crp_top || failed=1; \
	test $$failed -eq 0

clean:
	rm -rf build/*
