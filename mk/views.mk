# HAND-OFF VIEWS
VIEWS_DIR ?= $(WORK)/views
VIEWS_RUN = $(VIEWS_DIR)/run
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_FILES := tical.gds tical.lef tical_SS.lib tical_FF.lib tical.v tical_SS.spef tical_FF.spef \
	tical_func_SS.sdc tical_func_FF.sdc tical_shift_SS.sdc tical_shift_FF.sdc

# Each view is made in an OpenROAD session of its own, on one thread.
VIEWS_OPENROAD = $(ORFS) run NUM_CORES=1 TICAL_WORK=$(WORK) WORK_HOME=$(VIEWS_RUN) \
	RUN_SCRIPT=$(CURDIR)/flow/views.tcl TICAL_ODB=$(VIEWS_ODB)
VIEWS_COMMAND = make -C $(FLOW_HOME) run NUM_CORES=1 RUN_SCRIPT=flow/views.tcl \
	TICAL_ODB=$(VIEWS_ODB:$(CURDIR)/%=%)

.PHONY: views views-check views-check-selftest

views:
	@for file in $(VIEWS_ODB) $(RESULTS)/6_final.gds $(RESULTS)/6_final.v; do \
		test -s $$file || { echo "views: $$file is missing or empty, finish the run first"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_RUN)

# Copies
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/tical.gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/tical.v
	@printf '%s\t%s\n' \
		tical.gds "cp $(RESULTS:$(CURDIR)/%=%)/6_final.gds" \
		tical.v "cp $(RESULTS:$(CURDIR)/%=%)/6_final.v" > $(VIEWS_RUN)/commands.txt

# Abstract
	$(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_lef TICAL_VIEW=lef \
		TICAL_ABSTRACT=$(VIEWS_RUN)/tical_abstract.lef TICAL_OUT=$(VIEWS_DIR)/tical.lef
	@printf '%s\t%s\n' tical.lef "$(VIEWS_COMMAND) TICAL_VIEW=lef TICAL_ABSTRACT=run/tical_abstract.lef" \
		>> $(VIEWS_RUN)/commands.txt

# Parasitics
	@free -g | awk '/^Mem:/ && $$7 < 6 {print "views: only " $$7 " GB available, under the 6 GB kept free for an extraction"; exit 1}'
	$(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_spef_SS TICAL_VIEW=spef TICAL_OUT=$(VIEWS_DIR)/tical_SS.spef
	@free -g | awk '/^Mem:/ && $$7 < 6 {print "views: only " $$7 " GB available, under the 6 GB kept free for an extraction"; exit 1}'
	$(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_spef_FF TICAL_VIEW=spef TICAL_OUT=$(VIEWS_DIR)/tical_FF.spef
	@printf '%s\t%s\n' \
		tical_SS.spef "$(VIEWS_COMMAND) TICAL_VIEW=spef" \
		tical_FF.spef "$(VIEWS_COMMAND) TICAL_VIEW=spef" >> $(VIEWS_RUN)/commands.txt

# Timing models
# The model SDC leaves out the port drivers and loads, because
# write_timing_model would count the clock port's driver into every arc.
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' constraints/tical_func.sdc \
		> $(VIEWS_RUN)/tical_func_model.sdc
	@if grep -q 'set_driving_cell\|set_load' $(VIEWS_RUN)/tical_func_model.sdc || \
		[ $$(( $$(wc -l < constraints/tical_func.sdc) - $$(wc -l < $(VIEWS_RUN)/tical_func_model.sdc) )) -ne 2 ]; then \
		echo "views: the model SDC is not the func SDC less its two driver and load lines"; exit 1; \
	fi
	$(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_SS TICAL_VIEW=liberty TICAL_CORNER=WC \
		TICAL_SPEF=$(VIEWS_DIR)/tical_SS.spef TICAL_SDC=$(VIEWS_RUN)/tical_func_model.sdc \
		TICAL_OUT=$(VIEWS_DIR)/tical_SS.lib
	$(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_FF TICAL_VIEW=liberty TICAL_CORNER=BC \
		TICAL_SPEF=$(VIEWS_DIR)/tical_FF.spef TICAL_SDC=$(VIEWS_RUN)/tical_func_model.sdc \
		TICAL_OUT=$(VIEWS_DIR)/tical_FF.lib
	python3 scripts/liberty_power_pins.py $(VIEWS_DIR)/tical_SS.lib
	python3 scripts/liberty_power_pins.py $(VIEWS_DIR)/tical_FF.lib
	@printf '%s\t%s\n' \
		tical_SS.lib "$(VIEWS_COMMAND) TICAL_VIEW=liberty TICAL_CORNER=WC TICAL_SPEF=tical_SS.spef TICAL_SDC=run/tical_func_model.sdc, then scripts/liberty_power_pins.py" \
		tical_FF.lib "$(VIEWS_COMMAND) TICAL_VIEW=liberty TICAL_CORNER=BC TICAL_SPEF=tical_FF.spef TICAL_SDC=run/tical_func_model.sdc, then scripts/liberty_power_pins.py" \
		>> $(VIEWS_RUN)/commands.txt

# Constraints
# Each mode is resolved at each corner, because the port budgets count from
# the register nearest that corner's mean clock arrival. write_sdc writes no
# units, so the source SDC's units line heads each view.
	for mode in func shift; do \
		for corner in WC:SS BC:FF; do \
			label=$${corner#*:}; corner=$${corner%:*}; view=tical_$${mode}_$$label.sdc; \
			$(VIEWS_OPENROAD) RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$label TICAL_VIEW=sdc TICAL_CORNER=$$corner \
				TICAL_SPEF=$(VIEWS_DIR)/tical_$$label.spef TICAL_SDC=$(CURDIR)/constraints/tical_$$mode.sdc \
				TICAL_OUT=$(VIEWS_RUN)/$$view || exit 1; \
			{ echo '# Times in ps, loads in fF.'; cat $(VIEWS_RUN)/$$view; } > $(VIEWS_DIR)/$$view; \
			printf '%s\t%s\n' $$view "$(VIEWS_COMMAND) TICAL_VIEW=sdc TICAL_CORNER=$$corner TICAL_SPEF=tical_$$label.spef TICAL_SDC=constraints/tical_$$mode.sdc TICAL_OUT=run/$$view, under a units line" \
				>> $(VIEWS_RUN)/commands.txt; \
		done; \
	done

	@$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_DIR)

# READ-BACK CHECK
# The views are read back in fresh OpenROAD sessions: one for the LEFs, both
# models and the netlist, one a corner for the timing, and two for each SDC
# view, one reading the source SDC through the sign-off helper for the
# counts and one reading the view. Every session runs even when one fails,
# and the last line joins their verdicts.
VIEWS_SDC_REPORTS = sdc_func_SS sdc_func_FF sdc_shift_SS sdc_shift_FF
VIEWS_CHECK = $(VIEWS_RUN)/check
VIEWS_CHECK_RUN = $(ORFS) run NUM_CORES=1 TICAL_WORK=$(WORK) \
	RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl TICAL_PORTS=$(VIEWS_CHECK)/rtl_ports.txt
# The run's own RTL copy is read if it has one. The SRAM and clock-gate
# models only let the RTL elaborate for its port list.
rtl_ports = yosys -q -p "read_slang $(or $(FROZEN_RTL),$(wildcard rtl/*.sv)) $(wildcard sim/*.sv) \
	tb/xcheck/ICGx1_ASAP7_75t_L.v --top tical; tee -q -o $(1) portlist tical"

views-check:
	@rm -f $(VIEWS_DIR)/views.txt
	@failed=""; \
	for file in $(VIEWS_FILES); do \
		test -s $(VIEWS_DIR)/$$file || failed="$$failed $$file"; \
	done; \
	if [ -n "$$failed" ]; then echo "VIEWS FAIL: missing or empty:$$failed"; exit 1; fi
	@for file in $(VIEWS_FILES); do \
		command="$$(awk -F '\t' -v file=$$file '$$1 == file {print $$2}' $(VIEWS_RUN)/commands.txt)"; \
		if [ -z "$$command" ]; then echo "VIEWS FAIL: no command recorded for $$file" >&2; exit 1; fi; \
		printf '%-18s %12s  %s\n' $$file $$(stat -c %s $(VIEWS_DIR)/$$file) "$$command"; \
	done > $(VIEWS_RUN)/views.txt
	@mv $(VIEWS_RUN)/views.txt $(VIEWS_DIR)/views.txt
	@cat $(VIEWS_DIR)/views.txt
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	$(call rtl_ports,$(VIEWS_CHECK)/rtl_ports.txt)
	@status=0; \
	$(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_CHECK)/readback RUN_LOG_NAME_STEM=readback TICAL_CHECK=readback \
		TICAL_VIEWS=$(VIEWS_DIR) TICAL_REPORT=$(VIEWS_CHECK)/readback.txt \
		> $(VIEWS_CHECK)/readback.log 2>&1 || status=1; \
	for corner in WC BC; do \
		$(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_CHECK)/$$corner RUN_LOG_NAME_STEM=timing TICAL_CHECK=timing \
			TICAL_CORNER=$$corner TICAL_VIEWS=$(VIEWS_DIR) TICAL_SDC=$(VIEWS_RUN)/tical_func_model.sdc \
			TICAL_REPORT=$(VIEWS_CHECK)/timing_$$corner.txt > $(VIEWS_CHECK)/timing_$$corner.log 2>&1 || status=1; \
	done; \
	for report in $(VIEWS_SDC_REPORTS); do \
		mode=$$(echo $$report | cut -d_ -f2); label=$${report##*_}; corner=$$(echo $$label | sed 's/SS/WC/;s/FF/BC/'); \
		$(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_CHECK)/sdc RUN_LOG_NAME_STEM=helper_$${mode}_$$label TICAL_CHECK=helper \
			TICAL_MODE=$$mode TICAL_CORNER=$$corner TICAL_VIEWS=$(VIEWS_DIR) TICAL_SDC=$(CURDIR)/constraints/tical_$$mode.sdc \
			TICAL_COUNTS=$(VIEWS_CHECK)/$$report.helper TICAL_REPORT=$(VIEWS_CHECK)/helper_$${mode}_$$label.txt \
			> $(VIEWS_CHECK)/helper_$${mode}_$$label.log 2>&1 || status=1; \
		$(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_CHECK)/sdc RUN_LOG_NAME_STEM=$$report TICAL_CHECK=sdc \
			TICAL_MODE=$$mode TICAL_CORNER=$$corner TICAL_VIEWS=$(VIEWS_DIR) TICAL_COUNTS=$(VIEWS_CHECK)/$$report.helper \
			TICAL_REPORT=$(VIEWS_CHECK)/$$report.txt > $(VIEWS_CHECK)/$$report.log 2>&1 || status=1; \
	done; \
	for label in SS FF; do \
		python3 scripts/liberty_power_pins.py --check $(VIEWS_DIR)/tical_$$label.lib > $(VIEWS_CHECK)/supply_$$label.txt \
			|| status=1; \
	done; \
	for report in readback timing_WC timing_BC $(VIEWS_SDC_REPORTS) supply_SS supply_FF; do \
		echo; cat $(VIEWS_CHECK)/$$report.txt 2>/dev/null; tail -n 3 $(VIEWS_CHECK)/$$report.log 2>/dev/null | grep -i error; \
	done; \
	echo; \
	if [ "$$(grep -v '^\*DATE' $(VIEWS_DIR)/tical_SS.spef | sha1sum)" = "$$(grep -v '^\*DATE' $(VIEWS_DIR)/tical_FF.spef | sha1sum)" ]; then \
		echo "tical_SS.spef and tical_FF.spef hold the same parasitics (one rules file)"; \
	else \
		echo "tical_SS.spef and tical_FF.spef differ"; \
	fi; \
	for mode in func shift; do \
		for label in SS FF; do \
			sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/tical_$${mode}_$$label.sdc > $(VIEWS_CHECK)/$${mode}_$$label.unpinned; \
		done; \
		lines=$$(diff $(VIEWS_DIR)/tical_$${mode}_SS.sdc $(VIEWS_DIR)/tical_$${mode}_FF.sdc | grep -c '^<'); \
		other=$$(diff $(VIEWS_CHECK)/$${mode}_SS.unpinned $(VIEWS_CHECK)/$${mode}_FF.unpinned | grep -c '^<'); \
		echo "tical_$${mode}_SS.sdc and tical_$${mode}_FF.sdc differ in $$lines lines, $$other of them beyond the reference pins"; \
	done; \
	verdicts="$$(for report in readback timing_WC timing_BC $(VIEWS_SDC_REPORTS) supply_SS supply_FF; do \
		tail -n 1 $(VIEWS_CHECK)/$$report.txt 2>/dev/null | grep ' PASS: \| FAIL: ' || echo "$$report: no verdict"; \
		done | paste -sd ';' - | sed 's/;/; /g')"; \
	if [ $$status -ne 0 ]; then echo "VIEWS FAIL: $$verdicts"; exit 1; fi; \
	echo "VIEWS PASS: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR); $$verdicts"

# Each copy lacks one port, the LEF its pin and the FF model its pin group, and
# the read-back must fail on exactly that port. A bus bit would not do for the
# model, because its bus_type still declares the bit.
SELFTEST_PORT ?= cfg_ready
VIEWS_SELFTEST = $(VIEWS_RUN)/selftest

# A copy of the LEF $(1) without the pin SELFTEST_PORT, written to $(2).
lef_without_pin = awk -v pin='$(SELFTEST_PORT)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} \
	skip && $$1 == "END" && $$2 == pin {skip = 0}' $(1) > $(2)
views-check-selftest:
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	$(call rtl_ports,$(VIEWS_SELFTEST)/rtl_ports.txt)
	@for kind in lef liberty; do \
		mkdir -p $(VIEWS_SELFTEST)/$$kind; \
		for file in $(VIEWS_FILES); do ln -s $(VIEWS_DIR)/$$file $(VIEWS_SELFTEST)/$$kind/$$file; done; \
	done
	rm $(VIEWS_SELFTEST)/lef/tical.lef $(VIEWS_SELFTEST)/liberty/tical_FF.lib
	$(call lef_without_pin,$(VIEWS_DIR)/tical.lef,$(VIEWS_SELFTEST)/lef/tical.lef)
	awk -v pin='pin("$(SELFTEST_PORT)")' 'index($$0, pin) {skip = 1; depth = 0} \
		skip {depth += gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (depth == 0) skip = 0; next} {print}' \
		$(VIEWS_DIR)/tical_FF.lib > $(VIEWS_SELFTEST)/liberty/tical_FF.lib
	@for kind in lef:tical.lef liberty:tical_FF.lib; do \
		dir=$${kind%%:*}; file=$${kind#*:}; \
		removed=$$(( $$(wc -l < $(VIEWS_DIR)/$$file) - $$(wc -l < $(VIEWS_SELFTEST)/$$dir/$$file) )); \
		if [ $$removed -eq 0 ] || grep -qF '"$(SELFTEST_PORT)"' $(VIEWS_SELFTEST)/$$dir/$$file || \
			grep -qxF '  PIN $(SELFTEST_PORT)' $(VIEWS_SELFTEST)/$$dir/$$file; then \
			echo "VIEWS SELFTEST FAIL: the $$file copy still has $(SELFTEST_PORT)"; exit 1; \
		fi; \
		echo "$$file copy: $$removed lines of $(SELFTEST_PORT) removed"; \
	done
	@for kind in lef liberty; do \
		if $(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_SELFTEST)/$$kind/run RUN_LOG_NAME_STEM=readback \
			TICAL_CHECK=readback TICAL_VIEWS=$(VIEWS_SELFTEST)/$$kind TICAL_PORTS=$(VIEWS_SELFTEST)/rtl_ports.txt \
			TICAL_REPORT=$(VIEWS_SELFTEST)/$$kind.txt > $(VIEWS_SELFTEST)/$$kind.log 2>&1; then \
			echo "VIEWS SELFTEST FAIL: the read-back passed on the $$kind copy"; exit 1; \
		fi; \
		grep '^MISSING\|^WRONG' $(VIEWS_SELFTEST)/$$kind.txt | sed 's/^/  /'; \
		tail -n 1 $(VIEWS_SELFTEST)/$$kind.txt | sed 's/^/  /'; \
		if [ "$$(grep -c '^MISSING\|^WRONG' $(VIEWS_SELFTEST)/$$kind.txt)" != 1 ] || \
			! grep '^MISSING' $(VIEWS_SELFTEST)/$$kind.txt | grep -qF ' $(SELFTEST_PORT)'; then \
			echo "VIEWS SELFTEST FAIL: the $$kind copy did not fail on $(SELFTEST_PORT) alone"; exit 1; \
		fi; \
	done

# The SS model in place of the FF one must fail the timing comparison at FF.
	mkdir -p $(VIEWS_SELFTEST)/corner
	for file in $(filter-out tical_FF.lib,$(VIEWS_FILES)); do ln -s $(VIEWS_DIR)/$$file $(VIEWS_SELFTEST)/corner/$$file; done
	ln -s $(VIEWS_DIR)/tical_SS.lib $(VIEWS_SELFTEST)/corner/tical_FF.lib
	@if $(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_SELFTEST)/corner/run RUN_LOG_NAME_STEM=timing TICAL_CHECK=timing \
		TICAL_CORNER=BC TICAL_VIEWS=$(VIEWS_SELFTEST)/corner TICAL_SDC=$(VIEWS_RUN)/tical_func_model.sdc \
		TICAL_REPORT=$(VIEWS_SELFTEST)/corner.txt > $(VIEWS_SELFTEST)/corner.log 2>&1; then \
		echo "VIEWS SELFTEST FAIL: the FF timing passed with the SS model"; exit 1; \
	fi
	@grep '^WRONG' $(VIEWS_SELFTEST)/corner.txt | head -n 4 | sed 's/^/  /'
	@tail -n 1 $(VIEWS_SELFTEST)/corner.txt | sed 's/^/  /'
	@grep -q '^FF timing FAIL: ' $(VIEWS_SELFTEST)/corner.txt || \
		{ echo "VIEWS SELFTEST FAIL: the FF timing with the SS model ended without its verdict"; exit 1; }

# A func SS view with a source line, and one without its first set_input_delay,
# must each fail its read-back on that line or that constraint alone.
	$(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_SELFTEST)/sdc RUN_LOG_NAME_STEM=helper TICAL_CHECK=helper \
		TICAL_MODE=func TICAL_CORNER=WC TICAL_VIEWS=$(VIEWS_DIR) TICAL_SDC=$(CURDIR)/constraints/tical_func.sdc \
		TICAL_COUNTS=$(VIEWS_SELFTEST)/sdc_func_SS.helper TICAL_REPORT=$(VIEWS_SELFTEST)/helper.txt \
		> $(VIEWS_SELFTEST)/helper.log 2>&1
	for kind in source delay; do \
		mkdir -p $(VIEWS_SELFTEST)/$$kind; \
		for file in $(filter-out tical_func_SS.sdc,$(VIEWS_FILES)); do ln -s $(VIEWS_DIR)/$$file $(VIEWS_SELFTEST)/$$kind/$$file; done; \
	done
	sed '1a source /opt/signoff/sdc.tcl' $(VIEWS_DIR)/tical_func_SS.sdc > $(VIEWS_SELFTEST)/source/tical_func_SS.sdc
	awk '/^set_input_delay / && !done {done = 1; next} {print}' $(VIEWS_DIR)/tical_func_SS.sdc \
		> $(VIEWS_SELFTEST)/delay/tical_func_SS.sdc
	@for kind in source:'sources a file' delay:'set_input_delay'; do \
		expected=$${kind#*:}; kind=$${kind%%:*}; \
		echo "tical_func_SS.sdc copy ($$kind): $$(diff $(VIEWS_DIR)/tical_func_SS.sdc $(VIEWS_SELFTEST)/$$kind/tical_func_SS.sdc | grep '^[<>]')"; \
		if $(VIEWS_CHECK_RUN) WORK_HOME=$(VIEWS_SELFTEST)/$$kind/run RUN_LOG_NAME_STEM=sdc TICAL_CHECK=sdc \
			TICAL_MODE=func TICAL_CORNER=WC TICAL_VIEWS=$(VIEWS_SELFTEST)/$$kind TICAL_COUNTS=$(VIEWS_SELFTEST)/sdc_func_SS.helper \
			TICAL_REPORT=$(VIEWS_SELFTEST)/sdc_$$kind.txt > $(VIEWS_SELFTEST)/sdc_$$kind.log 2>&1; then \
			echo "VIEWS SELFTEST FAIL: the SDC read-back passed on the $$kind copy"; exit 1; \
		fi; \
		grep '^WRONG\|^MISSING\|^  only' $(VIEWS_SELFTEST)/sdc_$$kind.txt | sed 's/^/  /'; \
		tail -n 1 $(VIEWS_SELFTEST)/sdc_$$kind.txt | sed 's/^/  /'; \
		if [ "$$(grep -c '^WRONG\|^MISSING' $(VIEWS_SELFTEST)/sdc_$$kind.txt)" != 1 ] || \
			! grep '^WRONG' $(VIEWS_SELFTEST)/sdc_$$kind.txt | grep -qF "$$expected"; then \
			echo "VIEWS SELFTEST FAIL: the $$kind copy did not fail on its $$expected line alone"; exit 1; \
		fi; \
	done

# An FF model whose supplies are plain input pins again, as write_timing_model
# gives them, must fail the supply check.
	mkdir -p $(VIEWS_SELFTEST)/supply
	sed -e 's/pg_pin("/pin("/' -e 's/pg_type : primary_\(power\|ground\);/direction : input;/' \
		$(VIEWS_DIR)/tical_FF.lib > $(VIEWS_SELFTEST)/supply/tical_FF.lib
	@if python3 scripts/liberty_power_pins.py --check $(VIEWS_SELFTEST)/supply/tical_FF.lib \
		> $(VIEWS_SELFTEST)/supply.txt; then \
		echo "VIEWS SELFTEST FAIL: the supply check passed on a model with VDD and VSS as inputs"; exit 1; \
	fi
	@sed 's/^/  /' $(VIEWS_SELFTEST)/supply.txt

	@echo "VIEWS SELFTEST PASS: the read-back failed on $(SELFTEST_PORT) alone in the LEF and in the FF model," \
		"the FF timing failed with the SS model, the func SS SDC read-back failed on a source line" \
		"and on a missing set_input_delay alone, and the supply check failed on plain supply pins"

# TOP-LEVEL TRIAL
# Four instances of the block in a 2x2 array, placed and timed from the views
# alone in one OpenROAD session. Runs go under the build folder and never
# under VIEWS_DIR, which may hold released views.
VIEWS_TOP_RUN ?= $(WORK)/views_top
VIEWS_TOP_SELFTEST ?= $(WORK)/views_top_selftest
VIEWS_TOP = $(ORFS) run NUM_CORES=1 TICAL_WORK=$(WORK) RUN_SCRIPT=$(CURDIR)/scripts/views_top.tcl \
	RUN_LOG_NAME_STEM=views_top
# The top netlist connects every RTL port bit of each instance. $(1) is the
# views folder, $(2) the run folder and $(3) any further setting.
views_top = mkdir -p $(2) && $(call rtl_ports,$(2)/rtl_ports.txt) && \
	python3 scripts/views_top_netlist.py $(2)/rtl_ports.txt $(2)/tical_quad.v && \
	$(VIEWS_TOP) WORK_HOME=$(2)/orfs TICAL_VIEWS=$(1) TICAL_PORTS=$(2)/rtl_ports.txt \
		TICAL_NETLIST=$(2)/tical_quad.v TICAL_REPORT=$(2)/views_top.txt \
		TICAL_TIMING=$(2)/views_top_timing.rpt $(3) > $(2)/views_top.log 2>&1

.PHONY: views-top views-top-selftest

views-top:
	rm -rf $(VIEWS_TOP_RUN)
	@status=0; $(call views_top,$(VIEWS_DIR),$(VIEWS_TOP_RUN)) || status=1; \
	cat $(VIEWS_TOP_RUN)/views_top.txt 2>/dev/null || tail -n 20 $(VIEWS_TOP_RUN)/views_top.log; \
	tail -n 1 $(VIEWS_TOP_RUN)/views_top.txt 2>/dev/null | grep -q '^VIEWS TOP PASS: ' || status=1; \
	exit $$status

# Four cases must each fail on their own fault alone: a LEF copy without one
# pin, an SS model copy without timing groups, an instance moved onto its
# neighbour, and one moved past the die edge. Both moves stay on the site and
# row grid.
VIEWS_TOP_OVERLAP = tical_1 {200.016 30.78}
VIEWS_TOP_OUTSIDE = tical_3 {400.032 200.34}
views-top-selftest:
	rm -rf $(VIEWS_TOP_SELFTEST)
	mkdir -p $(VIEWS_TOP_SELFTEST)/views $(VIEWS_TOP_SELFTEST)/arcless
	for file in $(filter-out tical.lef,$(VIEWS_FILES)); do ln -s $(VIEWS_DIR)/$$file $(VIEWS_TOP_SELFTEST)/views/$$file; done
	for file in $(filter-out tical_SS.lib,$(VIEWS_FILES)); do ln -s $(VIEWS_DIR)/$$file $(VIEWS_TOP_SELFTEST)/arcless/$$file; done
	$(call lef_without_pin,$(VIEWS_DIR)/tical.lef,$(VIEWS_TOP_SELFTEST)/views/tical.lef)
	awk '/^ *timing *\( *\)/ {skip = 1; depth = 0} \
		skip {depth += gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (depth == 0) skip = 0; next} {print}' \
		$(VIEWS_DIR)/tical_SS.lib > $(VIEWS_TOP_SELFTEST)/arcless/tical_SS.lib
	@removed=$$(( $$(wc -l < $(VIEWS_DIR)/tical.lef) - $$(wc -l < $(VIEWS_TOP_SELFTEST)/views/tical.lef) )); \
	if [ $$removed -eq 0 ] || grep -qxF '  PIN $(SELFTEST_PORT)' $(VIEWS_TOP_SELFTEST)/views/tical.lef; then \
		echo "VIEWS TOP SELFTEST FAIL: the tical.lef copy still has $(SELFTEST_PORT)"; exit 1; \
	fi; \
	echo "tical.lef copy: $$removed lines of $(SELFTEST_PORT) removed"; \
	groups=$$(grep -c 'timing *( *)' $(VIEWS_DIR)/tical_SS.lib); \
	if [ $$groups -eq 0 ] || grep -q 'timing *( *)' $(VIEWS_TOP_SELFTEST)/arcless/tical_SS.lib; then \
		echo "VIEWS TOP SELFTEST FAIL: the tical_SS.lib copy still has timing groups"; exit 1; \
	fi; \
	echo "tical_SS.lib copy: $$groups timing groups removed"
	@for case in pin arcs overlap outside; do \
		case $$case in \
			pin) views=$(VIEWS_TOP_SELFTEST)/views; moves=""; \
				expected='MISSING tical.lef has no pin $(SELFTEST_PORT), which the top netlist connects'; \
				others='[ (]$(SELFTEST_PORT)\([ ,)]\|$$\)';; \
			arcs) views=$(VIEWS_TOP_SELFTEST)/arcless; moves=""; \
				expected='MISSING tical_0 has no setup into path through its model'; \
				others='^MISSING \(tical_[0-3] has no \(setup\|hold\) \(into\|from\) path through its model\|no \(setup\|hold\) path is timed\|tical_SS.lib has no clock-tree delay on \(clk\|fab_clk\)\)$$';; \
			overlap) views=$(VIEWS_DIR); moves='$(VIEWS_TOP_OVERLAP)'; \
				expected='WRONG tical_1 overlaps tical_0'; others='^WRONG tical_1 overlaps tical_0$$';; \
			outside) views=$(VIEWS_DIR); moves='$(VIEWS_TOP_OUTSIDE)'; \
				expected='WRONG tical_3 at (400.032, 200.340) to (622.404, 349.920) leaves the die'; \
				others='^WRONG tical_3 at .* leaves the die$$';; \
		esac; \
		run=$(VIEWS_TOP_SELFTEST)/$$case; \
		if $(call views_top,$$views,$$run,TICAL_PLACEMENT="$$moves"); then \
			echo "VIEWS TOP SELFTEST FAIL: the trial passed on the $$case case"; exit 1; \
		fi; \
		echo "$$case case:"; \
		grep '^Moved\|^MISSING\|^WRONG' $$run/views_top.txt | sed 's/^/  /'; \
		tail -n 1 $$run/views_top.txt | sed 's/^/  /'; \
		if ! tail -n 1 $$run/views_top.txt | grep -q '^VIEWS TOP FAIL: ' || \
			! grep -qxF "$$expected" $$run/views_top.txt || \
			grep '^MISSING\|^WRONG' $$run/views_top.txt | grep -vq "$$others"; then \
			echo "VIEWS TOP SELFTEST FAIL: the trial did not fail on the $$case case alone"; exit 1; \
		fi; \
	done
	@echo "VIEWS TOP SELFTEST PASS: the trial failed on a tical.lef copy without $(SELFTEST_PORT)," \
		"on a tical_SS.lib copy without arcs, on an overlap and on an instance outside the die," \
		"each on that fault alone"
