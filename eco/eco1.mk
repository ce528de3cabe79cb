# ECO 1 (RELEASE 1.1)
# These rules ran from mk/ at 0dab5e6, where rtl/ still held release 1.0.
# The tree now carries the patch, so they run only at that commit.
# The patch changes a copy of the sources. Its RTL is synthesized as variant
# eco1 with the release's flow, cones.py finds the cells that differ, and
# eco/eco1.tcl puts them into the release's final database. Copies and the
# plan are rewritten only when their content changes, so that a second make
# in the same checkout does not start the synthesis or the layout again.
ECO1_SRC := build/eco1/src
ECO1_WORK := $(CURDIR)/build/flow/eco1
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/tical/base
RELEASE_RESULTS := $(CURDIR)/build/flow/base/results/asap7/tical/base
ECO1_PLAN := $(CURDIR)/build/eco1/plan.tcl
ECO1_CHECKS := $(CURDIR)/build/checks_eco1
ECO1_MAKE = $(MAKE) --no-print-directory VARIANT=eco1

# Copy the file to the target only if its content differs.
update = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: eco1-src eco1-synth eco1-plan eco1-layout eco1-finish eco1 eco1-sweep signoff-eco1

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tests tb sim design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1.patch

eco1-synth: eco1-src
	mkdir -p $(ECO1_WORK)/rtl
	@for file in $(ECO1_SRC)/rtl/*.sv; do $(call update,$$file,$(ECO1_WORK)/rtl/$$(basename $$file)); done
	$(ECO1_MAKE) synth

eco1-plan: eco1-synth
	test -s $(RELEASE_RESULTS)/1_2_yosys.v
	python3 eco/cones.py $(RELEASE_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_PLAN).new \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --prefix eco1
	$(call update,$(ECO1_PLAN).new,$(ECO1_PLAN))

# The layout stage starts from the release's final database and writes the
# database that the flow's final report and GDS steps read.
ECO1_INPUTS := $(ECO1_PLAN) eco/eco1.tcl eco/eco_route.tcl $(ECO1_RESULTS)/6_0_start.odb

eco1-layout: eco1-plan
	test -s $(RELEASE_RESULTS)/6_final.odb
	$(call update,$(RELEASE_RESULTS)/6_final.odb,$(ECO1_RESULTS)/6_0_start.odb)
	$(call update,$(RELEASE_RESULTS)/6_final.sdc,$(ECO1_RESULTS)/6_0_start.sdc)
	$(call update,$(RELEASE_RESULTS)/scan_chains.txt,$(ECO1_RESULTS)/scan_chains.txt)
	$(ECO1_MAKE) $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_INPUTS)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
		TICAL_ECO_IN=6_0_start.odb TICAL_ECO_SDC=6_0_start.sdc TICAL_ECO_PLAN=$(ECO1_PLAN) \
		TICAL_ECO_OUT=6_1_fill.odb
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_final.sdc

eco1-finish: eco1-layout
	$(ECO1_MAKE) $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report
	$(ORFS) do-gds

eco1: eco1-finish

eco1-sweep: eco1-src
	python3 eco/quarter_sweep.py --model $(ECO1_SRC)/model --jobs 8 --out build/eco1/sweep.txt

# SIGN-OFF OF THE ECO
ECO1_CHECK_VARS := CHECKS_DIR=$(ECO1_CHECKS) CHECKS_RESULTS=$(ECO1_RESULTS) \
	SCAN_ODB=$(ECO1_RESULTS)/6_final.odb FANOUT_ODB=$(ECO1_RESULTS)/6_final.odb \
	SLVT_ODB=$(ECO1_RESULTS)/6_final.odb STAGE_ODB=$(ECO1_RESULTS)/6_final.odb \
	CLOCK_ODB=$(ECO1_RESULTS)/6_final.odb XCHECK_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v

# The bank order check runs the patched bench, with its run at the reset FIT.
ECO1_BANK_TESTS := workload tones singular noise long saturation config window core_reset fab_reset both_reset reset_fit

signoff-eco1: eco1-finish
	@failed=""; \
	signoff run signoff/tical_eco1.toml -j 4 --out build/signoff/tical_eco1 || failed="$$failed signoff"; \
	$(ECO1_MAKE) check-floorplan PLACED=$(ECO1_RESULTS)/6_final.odb || failed="$$failed check-floorplan"; \
	for check in $(OWN_CHECKS); do \
		RTL_DIR=$(CURDIR)/$(ECO1_SRC)/rtl XCHECK_DIR=$(ECO1_CHECKS)/xcheck TB_DIR=$(CURDIR)/$(ECO1_SRC)/tb \
			CASES_DIR=$(ECO1_SRC)/tests/cases BANK_TESTS="$(ECO1_BANK_TESTS)" \
			$(ECO1_MAKE) $$check $(ECO1_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco1: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco1: every check passed"
