CHECKS_DIR := $(CURDIR)/build/checks
CHECKS_RESULTS ?= $(or $(RESULTS),$(CURDIR)/build/flow/base/results/asap7/tical/base)

SCAN_ODB ?= $(CHECKS_RESULTS)/3_place.odb
SCAN_MAP ?= $(CHECKS_RESULTS)/scan_chains.txt
SCAN_SOURCE ?= --odb $(SCAN_ODB)
SCAN_SIMULATOR ?= verilator
STITCH_ODB ?= $(CHECKS_RESULTS)/3_1_place_gp_skip_io.odb
FANOUT_ODB ?= $(CHECKS_RESULTS)/3_place.odb
SLVT_ODB ?= $(CHECKS_RESULTS)/3_place.odb
STAGE_ODB ?= $(CHECKS_RESULTS)/6_final.odb
STAGE_SPEF ?= $(wildcard $(basename $(STAGE_ODB)).spef)
CLOCK_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_ODB)).spef)
XCHECK_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
CHECKS_CORES ?= 2

.PHONY: scan-stitch scan-sim scan-sim-selftest xcheck xcheck-selftest fanout slvt stage-report clock-report \
	stage-report-selftest clock-report-selftest fanout-selftest checks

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

# RTL AND NETLIST
# The netlist run sees every unreset flop as X, where the RTL run takes an X
# condition in an if as false. The target fails if either run fails.
xcheck:
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST)

# LAYOUT
fanout:
	mkdir -p $(CHECKS_DIR)/fanout
	TICAL_ODB=$(FANOUT_ODB) TICAL_REPORT=$(CHECKS_DIR)/fanout/fanout_report.txt \
		openroad -no_init -exit scripts/fanout_report.tcl

slvt:
	TICAL_ODB=$(SLVT_ODB) openroad -no_init -exit scripts/slvt_share.tcl

# The timing reports run inside the flow for the platform's Liberty lists, one
# corner a session, because with both corners loaded the fast view gets slow
# delays. The flow's logs go to each report's own folder.
CHECKS_RUN = $(ORFS) run NUM_CORES=$(CHECKS_CORES) TICAL_WORK=$(WORK) \
	TICAL_SDC=$(CURDIR)/constraints/tical_func.sdc
STAGE_RUN = $(CHECKS_RUN) CORNERS=WC RUN_SCRIPT=$(CURDIR)/scripts/stage_report.tcl \
	RUN_LOG_NAME_STEM=stage_report TICAL_ODB=$(STAGE_ODB) TICAL_SPEF=$(STAGE_SPEF)
CLOCK_RUN = $(CHECKS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	RUN_LOG_NAME_STEM=clock_report

stage-report:
	mkdir -p $(CHECKS_DIR)/stage-report
	$(STAGE_RUN) WORK_HOME=$(CHECKS_DIR)/stage-report \
		TICAL_REPORT=$(CHECKS_DIR)/stage-report/stage_report.txt

# The last line joins the verdicts of the slow and the fast session.
CLOCK_DIR = $(CHECKS_DIR)/clock-report
clock-report:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/clock_WC.txt $(CLOCK_DIR)/clock_BC.txt
	@status=0; \
	for corner in WC BC; do \
		$(CLOCK_RUN) CORNERS=$$corner WORK_HOME=$(CLOCK_DIR)/$$corner \
			TICAL_ODB=$(CLOCK_ODB) TICAL_SPEF=$(CLOCK_SPEF) \
			TICAL_REPORT=$(CLOCK_DIR)/clock_$$corner.txt || status=1; \
	done; \
	verdicts="$$(for corner in WC BC; do tail -n 1 $(CLOCK_DIR)/clock_$$corner.txt 2>/dev/null || echo "$$corner: no report"; done | paste -sd ';' - | sed 's/;/; /g')"; \
	if [ $$status -ne 0 ]; then echo "CLOCK FAIL: $$verdicts"; exit 1; fi; \
	echo "CLOCK PASS: $$verdicts"

# SELFTESTS
# At twice the clk period every fraction must be exactly half of its value at
# 941 ps, and the stage report must fail.
STAGE_SELFTEST = $(CHECKS_DIR)/stage-selftest
stage-report-selftest:
	mkdir -p $(STAGE_SELFTEST)
	sed 's/^create_clock -name clk -period 941 /create_clock -name clk -period 1882 /' \
		constraints/tical_func.sdc > $(STAGE_SELFTEST)/slow_clock.sdc
	grep -q '^create_clock -name clk -period 1882 ' $(STAGE_SELFTEST)/slow_clock.sdc
	-$(STAGE_RUN) WORK_HOME=$(STAGE_SELFTEST)/base TICAL_REPORT=$(STAGE_SELFTEST)/base.txt
	@if $(STAGE_RUN) WORK_HOME=$(STAGE_SELFTEST)/slow TICAL_REPORT=$(STAGE_SELFTEST)/slow.txt \
		TICAL_SDC=$(STAGE_SELFTEST)/slow_clock.sdc > $(STAGE_SELFTEST)/slow.log 2>&1; then \
		echo "STAGE SELFTEST FAIL: the report passed at twice the period"; exit 1; \
	fi
	@awk 'FNR == NR { if ($$4 ~ /%$$/) base[$$1] = $$4 + 0; next } \
		$$4 ~ /%$$/ && ($$1 in base) { count++; error = 2 * ($$4 + 0) - base[$$1]; \
			if (error > 0.2 || error < -0.2) { wrong++; print "  " $$1 ": " base[$$1] "% and " $$4 } } \
		END { if (count == 0 || wrong) { print "STAGE SELFTEST FAIL: " wrong + 0 " of " count + 0 " fractions not halved"; exit 1 } \
			print "STAGE SELFTEST PASS: the report failed at twice the period and halved all " count " fractions" }' \
		$(STAGE_SELFTEST)/base.txt $(STAGE_SELFTEST)/slow.txt

# A copy with one flop's clock pin cut must fail on exactly that sink, and a
# copy with 49 loads behind a repair buffer and a clock inverter must put the
# flop over the fanout limit, once with gate inputs and once with scan inputs.
SELFTEST_FLOP ?= u_xspec/pipe_enable
CLOCK_SELFTEST = $(CHECKS_DIR)/clock-selftest
clock-report-selftest:
	mkdir -p $(CLOCK_SELFTEST)
	openroad -exit -no_init -python scripts/mutate_layout.py unclock $(CLOCK_ODB) \
		$(CLOCK_SELFTEST)/unclocked.odb --flop $(SELFTEST_FLOP)
	@if $(CLOCK_RUN) CORNERS=WC WORK_HOME=$(CLOCK_SELFTEST) TICAL_ODB=$(CLOCK_SELFTEST)/unclocked.odb \
		TICAL_REPORT=$(CLOCK_SELFTEST)/clock_WC.txt > $(CLOCK_SELFTEST)/run.log 2>&1; then \
		echo "CLOCK SELFTEST FAIL: the report passed with a cut clock pin"; exit 1; \
	fi
	@sed -n '/^UNCLOCKED SINKS/,/^$$/p' $(CLOCK_SELFTEST)/clock_WC.txt > $(CLOCK_SELFTEST)/unclocked.txt
	@if [ "$$(grep -c . $(CLOCK_SELFTEST)/unclocked.txt)" = 2 ] && \
		grep -qF '  $(SELFTEST_FLOP)' $(CLOCK_SELFTEST)/unclocked.txt; then \
		echo "CLOCK SELFTEST PASS: the report failed on the cut sink alone,$$(sed -n 2p $(CLOCK_SELFTEST)/unclocked.txt)"; \
	else \
		echo "CLOCK SELFTEST FAIL: the unclocked list is not the cut sink alone"; cat $(CLOCK_SELFTEST)/unclocked.txt; exit 1; \
	fi

# Each bad copy in tests/cases/xcheck lacks one reset that the RTL run misses.
# It is synthesized as variant x<case>, and its netlist run must name an
# unknown control output.
xcheck-selftest:
	scripts/xcheck_selftest.sh

FANOUT_SELFTEST = $(CHECKS_DIR)/fanout-selftest
fanout-selftest:
	mkdir -p $(FANOUT_SELFTEST)
	openroad -exit -no_init -python scripts/mutate_layout.py fanout $(FANOUT_ODB) \
		$(FANOUT_SELFTEST)/loaded.odb --flop $(SELFTEST_FLOP) --loads 49
	@if TICAL_ODB=$(FANOUT_SELFTEST)/loaded.odb TICAL_REPORT=$(FANOUT_SELFTEST)/fanout_report.txt \
		openroad -no_init -exit scripts/fanout_report.tcl > $(FANOUT_SELFTEST)/run.log 2>&1; then \
		echo "FANOUT SELFTEST FAIL: the report passed with 49 added loads"; exit 1; \
	fi
	@if sed -n '/^Flops over/,/^$$/p' $(FANOUT_SELFTEST)/fanout_report.txt | grep -F '$(SELFTEST_FLOP)' \
		> $(FANOUT_SELFTEST)/listed.txt; then \
		echo "FANOUT SELFTEST PASS: $$(awk '{print $$3 " is listed at " $$1 " sinks"}' $(FANOUT_SELFTEST)/listed.txt)"; \
	else \
		echo "FANOUT SELFTEST FAIL: $(SELFTEST_FLOP) is not listed over the limit"; exit 1; \
	fi
	openroad -exit -no_init -python scripts/mutate_layout.py fanout $(FANOUT_ODB) \
		$(FANOUT_SELFTEST)/scan_loaded.odb --flop $(SELFTEST_FLOP) --loads 0 --scan-loads 49
	@if TICAL_ODB=$(FANOUT_SELFTEST)/scan_loaded.odb TICAL_REPORT=$(FANOUT_SELFTEST)/scan_report.txt \
		openroad -no_init -exit scripts/fanout_report.tcl > $(FANOUT_SELFTEST)/scan_run.log 2>&1; then \
		echo "FANOUT SELFTEST FAIL: the report passed with 49 added scan inputs"; exit 1; \
	fi
	@if sed -n '/^Flops over/,/^$$/p' $(FANOUT_SELFTEST)/scan_report.txt | grep -F '$(SELFTEST_FLOP)' \
		> $(FANOUT_SELFTEST)/scan_listed.txt; then \
		echo "FANOUT SELFTEST PASS: with 49 scan inputs added, $$(awk '{print $$3 " is listed at " $$1 " sinks"}' $(FANOUT_SELFTEST)/scan_listed.txt)"; \
	else \
		echo "FANOUT SELFTEST FAIL: $(SELFTEST_FLOP) is not listed over the limit with 49 scan inputs"; exit 1; \
	fi

checks: xcheck fanout slvt scan-sim stage-report clock-report

# SCAN ENABLE
# Shift mode must time scan_en to the scan enables of both domains at SS and
# FF. The self-test holds scan_en at 1 by case analysis, as the shift SDC of
# release 1.1 did, and the report must then find no path.
SCAN_ENABLE_ODB ?= $(CHECKS_RESULTS)/6_final.odb
SCAN_ENABLE_DIR = $(CHECKS_DIR)/scan-enable
SCAN_ENABLE_RUN = $(ORFS) run NUM_CORES=$(CHECKS_CORES) TICAL_WORK=$(WORK) \
	RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=scan_enable \
	TICAL_ODB=$(SCAN_ENABLE_ODB) TICAL_SPEF=$(basename $(SCAN_ENABLE_ODB)).spef

.PHONY: scan-enable scan-enable-selftest

scan-enable:
	mkdir -p $(SCAN_ENABLE_DIR)
	@status=0; for corner in WC BC; do \
		$(SCAN_ENABLE_RUN) CORNERS=$$corner WORK_HOME=$(SCAN_ENABLE_DIR)/$$corner \
			TICAL_SDC=$(CURDIR)/constraints/tical_shift.sdc \
			TICAL_REPORT=$(SCAN_ENABLE_DIR)/scan_enable_$$corner.txt > $(SCAN_ENABLE_DIR)/$$corner.log 2>&1 || status=1; \
		cat $(SCAN_ENABLE_DIR)/scan_enable_$$corner.txt 2>/dev/null || echo "$$corner: no report"; \
	done; \
	if [ $$status -ne 0 ]; then echo "SCAN ENABLE FAIL"; exit 1; fi; echo "SCAN ENABLE PASS"

scan-enable-selftest:
	mkdir -p $(SCAN_ENABLE_DIR)/selftest
	@if $(SCAN_ENABLE_RUN) CORNERS=WC WORK_HOME=$(SCAN_ENABLE_DIR)/selftest \
		TICAL_SDC=$(CURDIR)/tests/cases/scan_enable/held_shift.sdc \
		TICAL_REPORT=$(SCAN_ENABLE_DIR)/selftest/scan_enable.txt > $(SCAN_ENABLE_DIR)/selftest/run.log 2>&1; then \
		echo "SCAN ENABLE SELFTEST FAIL: the report passed with scan_en held at 1"; exit 1; \
	fi
	@grep -q 'no path from scan_en' $(SCAN_ENABLE_DIR)/selftest/scan_enable.txt || \
		{ echo "SCAN ENABLE SELFTEST FAIL: no missing path reported"; exit 1; }
	@echo "SCAN ENABLE SELFTEST PASS: $$(grep -c 'no path' $(SCAN_ENABLE_DIR)/selftest/scan_enable.txt) of 4 groups have no path with scan_en held at 1"
