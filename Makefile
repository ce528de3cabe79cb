FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WORK := $(CURDIR)/build/flow/$(VARIANT)
RESULTS := $(WORK)/results/asap7/tical/base
LOGS := $(WORK)/logs/asap7/tical/base
REPORTS := $(WORK)/reports/asap7/tical/base
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
PLACED ?= $(firstword $(wildcard $(RESULTS)/3_place.odb) $(RESULTS)/3_3_place_gp.odb)

# The platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4
# has no scan twin, and SDF and ICG cells come only from scan and the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT alone, so that SLVT comes only from timing repair.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# A trial can run on its own copy of the RTL (make freeze), so that edits
# landing in rtl/ do not restart its synthesis.
FROZEN_RTL := $(wildcard $(WORK)/rtl/*.sv)

# Results depend on the thread count, so runs that are signed off keep 8. A
# trial beside another run's detailed route can take fewer (FLOW_CORES=4).
FLOW_CORES ?= 8

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	TICAL_ROOT=$(CURDIR) \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(FROZEN_RTL),VERILOG_FILES="$(FROZEN_RTL)")

.PHONY: synth floorplan place global-place cts grt route eco eco-trial finish signoff ci-flow ci-check check-floorplan report-place early freeze clean

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# The core outline was frozen with the RTL, from the synthesized area at 56%
# starting utilization and 3:2. The floorplan script still prints the
# outline that the netlist would give.
FROZEN_CORE := 218.052x145.260

$(WORK)/floorplan/outline.mk: $(RESULTS)/1_synth.odb flow/floorplan.py
	openroad -python -exit flow/floorplan.py $(RESULTS)/1_synth.odb $(WORK)/floorplan --core $(FROZEN_CORE)

floorplan: synth
	$(MAKE) --no-print-directory $(WORK)/floorplan/outline.mk
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

# Detailed routing took 35 GB of the machine's 47 at 8 threads and 45 GB at 14.
ROUTE_CORES := 8

route: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

# The ECO stage works on the routed database before fill and the final
# report, in rounds. Each round extracts its input in a session of its own
# and repairs on that view, and the round that finds nothing to repair
# gives 5_route.odb. The fourth round only judges.
ECO_RUN = $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow
ECO_INPUTS := flow/eco.tcl flow/eco_extract.tcl flow/clock_sinks.tcl

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_INPUTS)
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco_0.odb
	cp $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_4_eco_0_drc.rpt
	@for round in 1 2 3 4; do \
		last=$$((round - 1)); \
		$(ECO_RUN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round \
			TICAL_ECO_IN=5_4_eco_$$last.odb TICAL_ECO_SPEF=5_4_eco_$$last.spef || exit 1; \
		$(ECO_RUN)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round TICAL_ECO_IN=5_4_eco_$$last.odb \
			TICAL_ECO_SPEF=5_4_eco_$$last.spef TICAL_ECO_DRC=$(REPORTS)/5_4_eco_$${last}_drc.rpt \
			TICAL_ECO_OUT=5_4_eco_$$round.odb TICAL_ECO_JUDGE_ONLY=$$((round == 4)) || exit 1; \
		if grep -q '^eco: nothing to repair' $(LOGS)/5_4_eco_$$round.log; then \
			echo "eco: round $$round found nothing to repair in 5_4_eco_$$last.odb"; \
			cp $(RESULTS)/5_4_eco_$$last.odb $(RESULTS)/5_4_eco.odb; break; \
		fi; \
		if [ $$round = 4 ]; then \
			echo "eco: violations remain after three rounds, 5_4_eco_3.odb goes on"; \
			cp $(RESULTS)/5_4_eco_3.odb $(RESULTS)/5_4_eco.odb; \
		fi; \
	done
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

# ECO TRIAL
# Round 1 runs again on a copy of the run's routed input, with a router
# report that names one net, so that the round repairs and routes even when
# the run's own round had nothing to do. It passes when the route ends with
# no DRT-1231 stop, no fallback and no router violation.
ECO_TRIAL := $(WORK)_eco_trial
ECO_TRIAL_RESULTS := $(ECO_TRIAL)/results/asap7/tical/base
ECO_TRIAL_LOG := $(ECO_TRIAL)/logs/asap7/tical/base/5_4_eco_1.log
ECO_TRIAL_DRC := $(ECO_TRIAL)/reports/asap7/tical/base/5_4_eco_1_drc.rpt

eco-trial:
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(RESULTS)/5_4_eco_0.odb $(RESULTS)/5_4_eco_0.spef $(RESULTS)/5_route.sdc $(ECO_TRIAL_RESULTS)/
	$(ECO_RUN)/eco.tcl WORK_HOME=$(ECO_TRIAL) RUN_LOG_NAME_STEM=5_4_eco_1 TICAL_ECO_IN=5_4_eco_0.odb \
		TICAL_ECO_SPEF=5_4_eco_0.spef TICAL_ECO_DRC=$(CURDIR)/tests/cases/eco/trial_drc.rpt \
		TICAL_ECO_OUT=5_4_eco_1.odb TICAL_ECO_JUDGE_ONLY=0
	@grep '^eco: ' $(ECO_TRIAL_LOG)
	@if grep -q 'DRT-1231\|^eco: fallback' $(ECO_TRIAL_LOG); then echo "ECO TRIAL FAIL: the route stopped on DRT-1231"; exit 1; fi
	@test -s $(ECO_TRIAL_RESULTS)/5_4_eco_1.odb || { echo "ECO TRIAL FAIL: no routed database"; exit 1; }
	@if [ -s $(ECO_TRIAL_DRC) ]; then echo "ECO TRIAL FAIL: router violations in $(ECO_TRIAL_DRC)"; exit 1; fi
	@counts=$$(sed -n 's/^eco: \([0-9]*\) nets to route again.*/\1 changed nets/p; \
		s/^eco: \([0-9]*\) nets end on a router box edge.*/and \1 nets on router box edges/p' $(ECO_TRIAL_LOG) | paste -sd ' '); \
	echo "ECO TRIAL PASS: $$counts routed again, no DRT-1231 and no router violation"

finish: eco
	$(ORFS) finish

$(WORK)/%.def: $(RESULTS)/%.odb
	openroad -exit -no_init -python flow/write_def.py $< $@

check-floorplan: $(WORK)/1_synth.def
	$(MAKE) --no-print-directory $(WORK)/$(basename $(notdir $(PLACED))).def
	python3 scripts/check_floorplan.py --synth $(WORK)/1_synth.def \
		--placed $(WORK)/$(basename $(notdir $(PLACED))).def --config flow/config.mk

ci-flow:
	/usr/bin/time -f "ci-flow synthesis %e s" $(MAKE) --no-print-directory synth
	/usr/bin/time -f "ci-flow floorplan %e s" $(MAKE) --no-print-directory floorplan
	/usr/bin/time -f "ci-flow global placement %e s" $(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory ci-check

ci-check:
	rm -f $(WORK)/ci_check.status
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		TICAL_CHECK_ODB=$(CHECK_ODB) TICAL_CHECK_LOG=$(WORK)/ci_check
	awk '/^tical: reading constraints/ {on = 1} /^tical: constraints read/ {on = 0} on && /WARNING|Warning|ERROR|Error/' \
		$(LOGS)/ci_check.log > $(WORK)/ci_check.sdc
	@if [ -s $(WORK)/ci_check.sdc ]; then echo "ci-flow: the SDC read gave warnings"; cat $(WORK)/ci_check.sdc; exit 1; fi
	@cat $(WORK)/ci_check.status
	@grep -qx pass $(WORK)/ci_check.status
	$(MAKE) --no-print-directory check-floorplan PLACED=$(CHECK_ODB)

report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		TICAL_REPORT_ODB=$(PLACED)

early:
	signoff run signoff/tical.toml --early $(PLACED) --out build/flow/early

# SIGN-OFF
# The sign-off command and every own check run even when one fails, and the
# target fails at the end if any did.
FINAL_ODB := $(RESULTS)/6_final.odb
OWN_CHECKS := xcheck scan-sim scan-sim-selftest bank-order fanout slvt stage-report clock-report scan-enable
OWN_CHECK_VARS := CHECKS_RESULTS=$(RESULTS) SCAN_ODB=$(FINAL_ODB) FANOUT_ODB=$(FINAL_ODB) \
	SLVT_ODB=$(FINAL_ODB) STAGE_ODB=$(FINAL_ODB) CLOCK_ODB=$(FINAL_ODB) SCAN_ENABLE_ODB=$(FINAL_ODB)

signoff: finish
	@failed=""; \
	signoff run signoff/tical.toml -D flow=$(VARIANT) -j 4 --out build/signoff/tical || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(FINAL_ODB) || failed="$$failed check-floorplan"; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(OWN_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

freeze:
	mkdir -p $(WORK)/rtl
	cp rtl/*.sv $(WORK)/rtl/

clean:
	rm -rf $(WORK)

-include mk/*.mk
