CHECKS_DIR := $(CURDIR)/build/checks
CHECKS_RESULTS ?= $(or $(RESULTS),$(CURDIR)/build/flow/base/results/asap7/tical/base)

SCAN_ODB ?= $(CHECKS_RESULTS)/3_place.odb
SCAN_MAP ?= $(CHECKS_RESULTS)/scan_chains.txt
SCAN_SOURCE ?= --odb $(SCAN_ODB)
SCAN_SIMULATOR ?= verilator
STITCH_ODB ?= $(CHECKS_RESULTS)/3_1_place_gp_skip_io.odb
FANOUT_ODB ?= $(CHECKS_RESULTS)/3_place.odb
SLVT_ODB ?= $(CHECKS_RESULTS)/3_place.odb

.PHONY: scan-stitch scan-sim scan-sim-selftest xcheck fanout slvt checks

# SCAN
# A standalone stitch on a copy of a database, for runs whose flow has not
# stitched. Its map and database then serve scan-sim through SCAN_MAP and SCAN_ODB.
scan-stitch:
	mkdir -p $(CHECKS_DIR)/stitch
	cp $(STITCH_ODB) $(CHECKS_DIR)/stitch/input.odb
	cd $(CHECKS_DIR)/stitch && TICAL_STITCH_ODB=input.odb TICAL_STITCH_OUT=stitched.odb \
		TICAL_SCAN_MAP=scan_chains.txt openroad -no_init -exit $(CURDIR)/flow/scan_stitch.tcl

scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_SOURCE) --map $(SCAN_MAP) \
		--simulator $(SCAN_SIMULATOR) --out $(CHECKS_DIR)/scan

# Each bad netlist must fail, so the target passes only when both do.
scan-sim-selftest:
	@for kind in swap cut; do \
		if python3 scripts/scan_shift_sim.py $(SCAN_SOURCE) --map $(SCAN_MAP) \
			--simulator $(SCAN_SIMULATOR) --out $(CHECKS_DIR)/scan_$$kind --mutate $$kind; then \
			echo "SCAN SELFTEST FAIL: the $$kind netlist passed"; exit 1; \
		fi; \
	done; echo "SCAN SELFTEST PASS: the swapped and the cut chain both failed"

# RTL
xcheck:
	scripts/xcheck.sh

# LAYOUT
fanout:
	TICAL_ODB=$(FANOUT_ODB) openroad -no_init -exit scripts/fanout_report.tcl

slvt:
	TICAL_ODB=$(SLVT_ODB) openroad -no_init -exit scripts/slvt_share.tcl

checks: xcheck fanout slvt scan-sim
