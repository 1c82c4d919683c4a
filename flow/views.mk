# Hand-off views of rie_top, included by the top Makefile

# The database that sign-off judges, as set in its configuration, or VIEWS_VARIANT=eco
VIEWS_CONFIG_VAR = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["vars"][sys.argv[2]])' \
  $(RIE_ROOT)/signoff/rie_top.toml $(1))
VIEWS_VARIANT ?= $(call VIEWS_CONFIG_VAR,variant)
VIEWS_STAGE ?= $(call VIEWS_CONFIG_VAR,stage)
VIEWS_RESULTS ?= $(RIE_BUILD)/results/ihp-sg13g2/rie_top/$(VIEWS_VARIANT)
VIEWS_DB = $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_SPEF_DIR ?= $(RIE_ROOT)/build/signoff/rie_top/parasitics
VIEWS_SIGNOFF_REPORT ?= $(RIE_ROOT)/build/signoff/rie_top/report.json
RIE_VIEWS ?= $(RIE_BUILD)/views
VIEWS_WORK = $(RIE_VIEWS)/work
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
VIEWS_MODES = func shift
# Margins that the chip keeps on the models' input checks when it times them with OCV, measured by
# make views-ocv-margins on the release database
VIEWS_MARGINS = $(RIE_ROOT)/views/rie_top.ocv_margins

.PHONY: views views-inputs views-selftest views-check views-check-selftest

# The views never start the flow: the database must have been built by make final, or make eco
views-inputs:
	@for file in $(VIEWS_DB) $(VIEWS_RESULTS)/6_final.gds; do \
	  test -f $$file || { echo "views: $$file not found; build the database first (make final or make eco)"; exit 1; }; \
	done

# Sign-off's SPEF of a corner is used when its run read this database, found by the database's
# hash among the run's inputs; otherwise the corner is extracted in the session.
# The model is written without the output loads. write_timing_model keeps the session's port load
# inside every clock-to-output table, on top of the pin capacitance that it declares, so a load set
# where the model is used would be counted twice (10 fF, about 45 ps at the slow corner).
# Scan shift gets no model of its own. Case analysis on scan_en leaves the scan data checks in
# place, so the functional model already carries the arcs of scan_in and scan_out, and the shift
# SDC differs only in the resets' test-mode bypass, which the tester holds static.
views: views-inputs
	mkdir -p $(RIE_VIEWS) $(VIEWS_WORK)
	sed '/set_driving_cell/d' $(RIE_ROOT)/constraints/rie_top.func.sdc > $(VIEWS_WORK)/rie_top.check.sdc
	sed '/set_load/d' $(VIEWS_WORK)/rie_top.check.sdc > $(VIEWS_WORK)/rie_top.model.sdc
	@! grep -q set_driving_cell $(VIEWS_WORK)/rie_top.check.sdc
	@! grep -q 'set_driving_cell\|set_load' $(VIEWS_WORK)/rie_top.model.sdc
	rm -f $(RIE_VIEWS)/rie_top*
	@hash=$$(sha256sum < $(VIEWS_DB) | cut -d' ' -f1); \
	current=$$(python3 -c 'import json, sys; print(int(sys.argv[2] in json.load(open(sys.argv[1]))["inputs"].values()))' \
	  $(VIEWS_SIGNOFF_REPORT) $$hash 2>/dev/null || echo 0); \
	for pair in $(VIEWS_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair##*:}; spef=$(VIEWS_SPEF_DIR)/$$name.spef; \
	  if [ "$$current" = 1 ] && [ -f $$spef ]; then \
	    echo "views: $$corner corner from sign-off's $$spef"; parasitics=$$spef; \
	    cp $$spef $(RIE_VIEWS)/rie_top_$$corner.spef; \
	  else \
	    echo "views: no sign-off SPEF of $$corner for this database, extracting"; parasitics=extract; \
	  fi; \
	  lef=; [ $$corner = slow ] && lef="RIE_LEF=$(RIE_VIEWS)/rie_top.lef RIE_PORTS=$(VIEWS_WORK)/rie_top.ports RIE_NETLIST=$(RIE_VIEWS)/rie_top.v"; \
	  echo "views: timing model, $$corner corner"; \
	  env RIE_CORNER=$$corner RIE_DB=$(VIEWS_DB) RIE_PARASITICS=$$parasitics RIE_SPEF_OUT=$(RIE_VIEWS)/rie_top_$$corner.spef \
	    RIE_SDC=$(VIEWS_WORK)/rie_top.model.sdc RIE_LIB=$(RIE_VIEWS)/rie_top_$$corner.lib RIE_MARGINS=$(VIEWS_MARGINS) $$lef \
	    $(VIEWS_OPENROAD) $(RIE_ROOT)/scripts/views_write.tcl > $(VIEWS_WORK)/write_$$corner.log 2>&1 || \
	    { tail -20 $(VIEWS_WORK)/write_$$corner.log; echo "views: see $(VIEWS_WORK)/write_$$corner.log"; exit 1; }; \
	  test -s $(RIE_VIEWS)/rie_top_$$corner.lib || { echo "views: no model written for $$corner"; exit 1; }; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(RIE_VIEWS)/rie_top.gds
	@test -s $(RIE_VIEWS)/rie_top.v || { echo "views: no netlist written"; exit 1; }
	@for mode in $(VIEWS_MODES); do \
	  echo "views: hand-off constraints, $$mode mode"; \
	  env RIE_DB=$(VIEWS_DB) RIE_SPEF_SLOW=$(RIE_VIEWS)/rie_top_slow.spef RIE_SPEF_FAST=$(RIE_VIEWS)/rie_top_fast.spef \
	    RIE_SDC=$(RIE_ROOT)/constraints/rie_top.$$mode.sdc RIE_MODE=$$mode RIE_OUT=$(RIE_VIEWS)/rie_top.$$mode.sdc \
	    $(VIEWS_OPENROAD) $(RIE_ROOT)/scripts/views_sdc.tcl > $(VIEWS_WORK)/write_sdc_$$mode.log 2>&1 || \
	    { tail -20 $(VIEWS_WORK)/write_sdc_$$mode.log; echo "views: see $(VIEWS_WORK)/write_sdc_$$mode.log"; exit 1; }; \
	  test -s $(RIE_VIEWS)/rie_top.$$mode.sdc || { echo "views: no hand-off SDC written for $$mode"; exit 1; }; \
	done
	$(PYTHON_EXE) $(RIE_ROOT)/scripts/views_lef_check.py $(RIE_VIEWS)/rie_top.lef $(VIEWS_WORK)/rie_top.ports
	@cmp -s $(VIEWS_RESULTS)/6_final.gds $(RIE_VIEWS)/rie_top.gds || { echo "views: GDS copy differs"; exit 1; }
	ls -l $(RIE_VIEWS)

# The abstract's check must reject a copy with a TopMetal2 obstruction, one without m_axi_rvalid and
# one with VDD on Metal5, each for that reason
views-selftest:
	@test -f $(RIE_VIEWS)/rie_top.lef || { echo "views-selftest: no abstract, run make views first"; exit 1; }
	@passed=0; failed=0; \
	for case in obstruction:obstruction port:pin supply:supply; do \
	  kind=$${case%%:*}; topic=$${case##*:}; copy=$(VIEWS_WORK)/spoiled_$$kind.lef; \
	  $(PYTHON_EXE) $(RIE_ROOT)/scripts/views_lef_check.py $(RIE_VIEWS)/rie_top.lef $(VIEWS_WORK)/rie_top.ports \
	    --spoil $$kind --out $$copy || exit 2; \
	  $(PYTHON_EXE) $(RIE_ROOT)/scripts/views_lef_check.py $$copy $(VIEWS_WORK)/rie_top.ports > $$copy.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$topic:" $$copy.log; then \
	    echo "$$kind: rejected"; grep "^FAIL" $$copy.log; passed=$$((passed + 1)); \
	  else \
	    echo "$$kind: not rejected for its $$topic (exit $$status)"; cat $$copy.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if $(PYTHON_EXE) $(RIE_ROOT)/scripts/views_lef_check.py $(RIE_VIEWS)/rie_top.lef $(VIEWS_WORK)/rie_top.ports \
	  > $(VIEWS_WORK)/abstract.log 2>&1; then \
	  echo "abstract: accepted"; passed=$$((passed + 1)); \
	else \
	  echo "abstract: rejected, see $(VIEWS_WORK)/abstract.log"; failed=$$((failed + 1)); \
	fi; \
	echo "views-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0

# Port paths through each timing model against the flat database at its corner. Both sides take
# the SDC's output loads, which the budgets carry over to the wrapper. VIEWS_CHECK_OCV=1 keeps the
# SDC's derates on both sides, which the models do not carry, and holds the input checks to the
# margins of VIEWS_CHECK_MARGINS; its files carry the stem CORNER_ocv.
VIEWS_CHECK_OCV ?= 0
VIEWS_CHECK_MARGINS ?=
VIEWS_CHECK_SUFFIX = $(if $(filter 1,$(VIEWS_CHECK_OCV)),_ocv,)
VIEWS_COMPARE = $(RIE_ROOT)/scripts/views_compare.tcl

VIEWS_MODEL_SIDE = env RIE_SIDE=model RIE_WORK=$(VIEWS_WORK) RIE_MARGINS=$(VIEWS_CHECK_MARGINS) \
  sta -no_init -no_splash -exit $(VIEWS_COMPARE)

views-check:
	@for corner in slow fast; do \
	  test -f $(RIE_VIEWS)/rie_top_$$corner.lib -a -f $(RIE_VIEWS)/rie_top_$$corner.spef || \
	    { echo "views-check: no $$corner model or SPEF, run make views first"; exit 1; }; \
	done
	@test -f $(VIEWS_WORK)/rie_top.check.sdc || { echo "views-check: no check SDC, run make views first"; exit 1; }
	@status=0; \
	for corner in slow fast; do \
	  stem=$${corner}$(VIEWS_CHECK_SUFFIX); \
	  echo "views-check: flat timing, $$corner corner$(if $(VIEWS_CHECK_SUFFIX), with derates)"; \
	  env RIE_SIDE=flat RIE_CORNER=$$corner RIE_STEM=$$stem RIE_WORK=$(VIEWS_WORK) RIE_DB=$(VIEWS_DB) RIE_OCV=$(VIEWS_CHECK_OCV) \
	    RIE_PARASITICS=$(RIE_VIEWS)/rie_top_$$corner.spef RIE_SDC=$(VIEWS_WORK)/rie_top.check.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_COMPARE) > $(VIEWS_WORK)/flat_$$stem.log 2>&1 || \
	    { tail -20 $(VIEWS_WORK)/flat_$$stem.log; echo "views-check: flat timing failed to run"; exit 1; }; \
	  table=$(VIEWS_WORK)/compare_$$stem.txt; \
	  RIE_CORNER=$$corner RIE_STEM=$$stem RIE_LIB=$(RIE_VIEWS)/rie_top_$$corner.lib RIE_TABLE=$$table \
	    $(VIEWS_MODEL_SIDE) > $${table%.txt}.log 2>&1; result=$$?; \
	  if grep -q "Warning\|Error" $${table%.txt}.log; then grep "Warning\|Error" $${table%.txt}.log | head; result=1; fi; \
	  test -s $$table || { tail -20 $${table%.txt}.log; echo "views-check: no table for $$corner"; exit 1; }; \
	  grep -v " ok$$" $$table; \
	  [ $$result -eq 0 ] && echo "views-check: $$corner PASS" || { echo "views-check: $$corner FAIL, see $$table"; status=1; }; \
	done; \
	exit $$status

# A model written from the clock tree stage, with placement estimates, must fail against the final
# database at the slow corner
views-check-selftest:
	@test -f $(VIEWS_WORK)/flat_slow.txt || { echo "views-check-selftest: no flat timing, run make views-check first"; exit 1; }
	@test -f $(VIEWS_RESULTS)/4_cts.odb || { echo "views-check-selftest: $(VIEWS_RESULTS)/4_cts.odb not found"; exit 1; }
	env RIE_CORNER=slow RIE_DB=$(VIEWS_RESULTS)/4_cts.odb RIE_PARASITICS=placement RIE_SDC=$(VIEWS_WORK)/rie_top.model.sdc \
	  RIE_LIB=$(VIEWS_WORK)/rie_top_slow_cts.lib $(VIEWS_OPENROAD) $(RIE_ROOT)/scripts/views_write.tcl \
	  > $(VIEWS_WORK)/write_slow_cts.log 2>&1 || { tail -20 $(VIEWS_WORK)/write_slow_cts.log; exit 1; }
	@table=$(VIEWS_WORK)/compare_slow_cts.txt; \
	RIE_CORNER=slow RIE_LIB=$(VIEWS_WORK)/rie_top_slow_cts.lib RIE_TABLE=$$table \
	  $(VIEWS_MODEL_SIDE) > $${table%.txt}.log 2>&1; status=$$?; \
	test -s $$table || { tail -20 $${table%.txt}.log; echo "views-check-selftest: no table"; exit 1; }; \
	tail -1 $$table; \
	if [ $$status -eq 1 ] && grep -q " FAIL$$" $$table; then \
	  echo "views-check-selftest: the clock tree stage's model is rejected"; \
	else \
	  echo "views-check-selftest: the clock tree stage's model was not rejected (exit $$status)"; exit 1; \
	fi

# The models' port checks with the SDC's derates kept on both sides, each input check held to the
# margin that the chip keeps for its class and corner
.PHONY: views-check-ocv views-check-ocv-selftest views-ocv-margins views-sdc-check views-sdc-check-selftest

views-check-ocv:
	@test -f $(VIEWS_MARGINS) || { echo "views-check-ocv: $(VIEWS_MARGINS) not found"; exit 1; }
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_OCV=1 VIEWS_CHECK_MARGINS=$(VIEWS_MARGINS)

# Margins lowered by 20 ps where they are largest must fail the slow corner's comparison
views-check-ocv-selftest:
	@test -f $(VIEWS_WORK)/flat_slow_ocv.txt || { echo "views-check-ocv-selftest: no flat timing, run make views-check-ocv first"; exit 1; }
	$(PYTHON_EXE) $(RIE_ROOT)/scripts/views_ocv_margins.py --lower 20 $(VIEWS_MARGINS) > $(VIEWS_WORK)/lowered.ocv_margins
	@table=$(VIEWS_WORK)/compare_slow_ocv_lowered.txt; \
	RIE_CORNER=slow RIE_STEM=slow_ocv RIE_LIB=$(RIE_VIEWS)/rie_top_slow.lib RIE_TABLE=$$table \
	  env RIE_SIDE=model RIE_WORK=$(VIEWS_WORK) RIE_MARGINS=$(VIEWS_WORK)/lowered.ocv_margins \
	  sta -no_init -no_splash -exit $(VIEWS_COMPARE) > $${table%.txt}.log 2>&1; status=$$?; \
	test -s $$table || { tail -20 $${table%.txt}.log; echo "views-check-ocv-selftest: no table"; exit 1; }; \
	tail -1 $$table; \
	if [ $$status -eq 1 ] && grep -q " FAIL$$" $$table; then \
	  echo "views-check-ocv-selftest: the lowered margins are rejected"; \
	else \
	  echo "views-check-ocv-selftest: the lowered margins were not rejected (exit $$status)"; exit 1; \
	fi

# Generator of views/rie_top.ocv_margins: the comparison with derates and no margins, whose input
# checks fail, then each class's largest optimism rounded up to 10 ps
views-ocv-margins:
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_OCV=1 VIEWS_CHECK_MARGINS= || true
	$(PYTHON_EXE) $(RIE_ROOT)/scripts/views_ocv_margins.py --database "$(notdir $(VIEWS_DB)) of $(VIEWS_VARIANT)" \
	  $(VIEWS_WORK)/compare_slow_ocv.txt $(VIEWS_WORK)/compare_fast_ocv.txt > $(VIEWS_MARGINS).new
	mv $(VIEWS_MARGINS).new $(VIEWS_MARGINS)
	cat $(VIEWS_MARGINS)

# Each hand-off SDC read alone in sta, with the views folder and the kit's Liberty, against sign-off's
# SDC on the database: the worst setup and hold slack of every port path within 5 ps, at the slow and
# the fast corner
VIEWS_SDC_CHECK = $(RIE_ROOT)/scripts/views_sdc_check.tcl
VIEWS_SDC_SIDE = env RIE_SIDE=views RIE_VIEWS=$(RIE_VIEWS) sta -no_init -no_splash -exit $(VIEWS_SDC_CHECK)

views-sdc-check:
	@for file in rie_top.v rie_top_slow.spef rie_top_fast.spef $(VIEWS_MODES:%=rie_top.%.sdc); do \
	  test -f $(RIE_VIEWS)/$$file || { echo "views-sdc-check: no $$file, run make views first"; exit 1; }; \
	done
	@rm -f $(VIEWS_WORK)/sdc_*
	@for corner in slow fast; do \
	  for mode in $(VIEWS_MODES); do \
	    stem=$(VIEWS_WORK)/sdc_$${mode}_$$corner; \
	    { env RIE_SIDE=database RIE_CORNER=$$corner RIE_MODE=$$mode RIE_VIEWS=$(RIE_VIEWS) RIE_DB=$(VIEWS_DB) \
	        RIE_SDC=$(RIE_ROOT)/constraints/rie_top.$$mode.sdc RIE_TABLE=$$stem.signoff.txt \
	        openroad -no_init -threads 1 -exit $(VIEWS_SDC_CHECK) > $$stem.signoff.log 2>&1 && \
	      RIE_CORNER=$$corner RIE_MODE=$$mode RIE_TABLE=$$stem.signoff.txt RIE_RESULT=$$stem.txt \
	        $(VIEWS_SDC_SIDE) > $$stem.log 2>&1; echo $$? > $$stem.status; } & \
	  done; \
	done; \
	wait
	@status=0; \
	for corner in slow fast; do \
	  for mode in $(VIEWS_MODES); do \
	    stem=$(VIEWS_WORK)/sdc_$${mode}_$$corner; \
	    if [ ! -s $$stem.signoff.txt ]; then \
	      tail -20 $$stem.signoff.log; echo "views-sdc-check: $$mode $$corner FAIL, sign-off timing did not run"; status=1; continue; \
	    fi; \
	    result=$$(cat $$stem.status 2>/dev/null || echo 1); \
	    if grep -q "^Error\|^Warning" $$stem.log; then grep "^Error\|^Warning" $$stem.log | head; result=1; fi; \
	    test -s $$stem.txt || { tail -20 $$stem.log; echo "views-sdc-check: $$mode $$corner FAIL, no table"; status=1; continue; }; \
	    grep "FAIL" $$stem.txt | head -20; echo "$$mode $$corner: $$(tail -1 $$stem.txt)"; \
	    [ "$$result" = 0 ] && echo "views-sdc-check: $$mode $$corner PASS" || \
	      { echo "views-sdc-check: $$mode $$corner FAIL, see $$stem.txt"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The check must reject sign-off's own functional SDC, copied as it is, for not standing alone, and
# a hand-off SDC with one input budget moved by 10 ps for its timing
views-sdc-check-selftest:
	@test -f $(VIEWS_WORK)/sdc_func_slow.signoff.txt || { echo "views-sdc-check-selftest: run make views-sdc-check first"; exit 1; }
	cp $(RIE_ROOT)/constraints/rie_top.func.sdc $(VIEWS_WORK)/spoiled_copied.sdc
	awk '!done && /^set_input_delay 3.4000 .* -max / { sub(/3.4000/, "3.4100"); done = 1 } { print }' \
	  $(RIE_VIEWS)/rie_top.func.sdc > $(VIEWS_WORK)/spoiled_budget.sdc
	@! cmp -s $(RIE_VIEWS)/rie_top.func.sdc $(VIEWS_WORK)/spoiled_budget.sdc || { echo "views-sdc-check-selftest: no budget moved"; exit 1; }
	@passed=0; failed=0; \
	for case in copied:"FAIL standalone: .*source" budget:"FAIL$$"; do \
	  kind=$${case%%:*}; pattern=$${case#*:}; stem=$(VIEWS_WORK)/spoiled_$$kind; \
	  RIE_CORNER=slow RIE_MODE=func RIE_TABLE=$(VIEWS_WORK)/sdc_func_slow.signoff.txt RIE_HANDOFF=$$stem.sdc \
	    RIE_RESULT=$$stem.txt $(VIEWS_SDC_SIDE) > $$stem.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$pattern" $$stem.txt; then \
	    echo "$$kind: rejected"; grep "FAIL" $$stem.txt | head -3; passed=$$((passed + 1)); \
	  else \
	    echo "$$kind: not rejected (exit $$status)"; tail -5 $$stem.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "views-sdc-check-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0
