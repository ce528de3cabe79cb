# POWER AND AREA BY UNIT
# The power of each instance on the workload, at the sign-off power corner,
# comes from the sign-off run of the level (its power/instances.tsv); the
# script adds the hierarchy, the clock network and the registers' activity
# from the final database, and checks that its rows add up to sign-off's
# power figure and placed cell count.
POWER_LEVEL ?= tical
POWER_SIGNOFF ?= build/signoff/$(POWER_LEVEL)
POWER_OUT ?= build/power/$(POWER_LEVEL)
# The macros' Liberty models are the ones that the flow reads (flow/config.mk).
POWER_MACRO_LIBS := $(foreach macro,$(shell sed -n 's/^MACROS = //p' flow/config.mk),\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
POWER_UNITS = openroad -python -exit scripts/power_units.py -- --odb $(RESULTS)/6_final.odb \
	--signoff $(POWER_SIGNOFF) --rules $(1) --limits signoff/tical.limits.toml \
	--macro-lib $(POWER_MACRO_LIBS) --label "$(POWER_LEVEL), $(RESULTS:$(CURDIR)/%=%)/6_final.odb" --out $(2) $(3)

.PHONY: power-units power-units-selftest

power-units:
	@test -n "$(POWER_MACRO_LIBS)" || { echo "power-units: no macro Liberty files from flow/config.mk"; exit 1; }
	@for file in $(RESULTS)/6_final.odb $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/instances.tsv \
		$(POWER_SIGNOFF)/activity/activity.tcl; do \
		test -s $$file || { echo "power-units: $$file is missing, run make signoff first"; exit 1; }; \
	done
	mkdir -p $(POWER_OUT)
	$(call POWER_UNITS,scripts/power_units.rules,$(POWER_OUT)) > $(POWER_OUT).log 2>&1 || \
		{ tail -20 $(POWER_OUT).log; echo "power-units: FAIL, see $(POWER_OUT).log"; exit 1; }
	grep -A12 '^CHECKS' $(POWER_OUT)/power_units.txt
	@echo "power-units: report in $(POWER_OUT)/power_units.txt"

# Two bad inputs, each of which must fail: rules that leave the regression
# out, and a power table without the regression's rows.
power-units-selftest: power-units
	mkdir -p $(POWER_OUT)_selftest
	@if $(call POWER_UNITS,tests/cases/power_units/rules_without_regression,$(POWER_OUT)_selftest/rules) \
		> $(POWER_OUT)_selftest/rules.log 2>&1; then \
		echo "power-units-selftest: FAIL, the rules without the regression passed"; exit 1; fi
	grep '^FAIL  every cell matches a unit rule' $(POWER_OUT)_selftest/rules/power_units.txt
	grep -v '^u_regress/' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_OUT)_selftest/instances.tsv
	@if $(call POWER_UNITS,scripts/power_units.rules,$(POWER_OUT)_selftest/table,--instances $(POWER_OUT)_selftest/instances.tsv) \
		> $(POWER_OUT)_selftest/table.log 2>&1; then \
		echo "power-units-selftest: FAIL, the table without the regression passed"; exit 1; fi
	grep '^FAIL  the rows sum to' $(POWER_OUT)_selftest/table/power_units.txt
	@echo "power-units-selftest: PASS, both bad inputs failed"
