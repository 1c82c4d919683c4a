# Huacho-RIE, rie_top on IHP SG13G2

SHELL := /bin/bash
CONFIG := signoff/rie_top.toml
PYTHON_EXE ?= python3

include flow/flow.mk
include flow/views.mk

.PHONY: ci function cases cases-check early signoff check-floorplan-final picture power-sources

# What CI runs on every landing
ci: function cases-check eco-parasitics-test eco-parasitics-selftest place check-floorplan check-floorplan-selftest early \
  xcheck xcheck-selftest antenna-strict-selftest

# Lock, design files, the testbench on RTL and its mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early build/rie_top/placed.odb --out build/signoff/early

# The database that sign-off judges: the variant of its configuration, main or eco
SIGNOFF_STAGE = $(if $(filter eco,$(VIEWS_VARIANT)),eco,final)
SIGNOFF_RESULTS = $(VIEWS_RESULTS)

# Everything from a clean checkout to GDS, the ECO when it is signed, the hand-off views, the whole
# sign-off run and our own scripts. It takes hours and runs outside CI; every script runs even when
# the command fails.
signoff: $(SIGNOFF_STAGE)
	status=0; \
	$(MAKE) --no-print-directory views || { echo "signoff: views failed"; status=1; }; \
	signoff run $(CONFIG) -j 8 || status=1; \
	for target in check-floorplan-final clock-report scan-shift xcheck views-check views-check-ocv views-check-ocv-selftest \
	  views-sdc-check views-sdc-check-selftest antenna-strict antenna-strict-selftest; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Antenna ratios of the signed stream file, macros included, with a diode or driver counted only
# from the metal that joins it to the gate (scripts/antenna_strict.py); about half an hour, and shown
# again without a run while the stream file is the same. The selftest takes seconds.
ANTENNA_GDS ?= $(SIGNOFF_RESULTS)/6_final.gds
ANTENNA_STRICT = $(PYTHON_EXE) scripts/antenna_strict.py --threads 4

.PHONY: antenna-strict antenna-strict-selftest

antenna-strict: $(SIGNOFF_STAGE)
	$(ANTENNA_STRICT) --gds $(ANTENNA_GDS) --top rie_top --out $(RIE_BUILD)/antenna_strict

antenna-strict-selftest:
	$(ANTENNA_STRICT) --selftest --out $(RIE_BUILD)/antenna_strict_selftest

# Floorplan rules on the final database
check-floorplan-final: $(SIGNOFF_STAGE)
	RIE_FINAL=1 RIE_DB=$(SIGNOFF_RESULTS)/6_final.odb $(RIE_CHECK_FLOORPLAN)

# Cell area by kind, utilization and the outline at 56% of a database, the final one by default
AREA_DB ?= $(SIGNOFF_RESULTS)/6_final.odb

.PHONY: area-report

area-report:
	@test -f $(AREA_DB) || { echo "area-report: $(AREA_DB) not found"; exit 1; }
	RIE_DB=$(AREA_DB) RIE_OUT=$(RIE_REPORTS)/area_$(basename $(notdir $(AREA_DB))).txt $(RIE_OPENROAD) scripts/area_report.tcl

# Layout picture, committed with each run record: the placed database by default, or any other
# (make picture PICTURE_DB=... PICTURE=runs/images/NAME.png)
PICTURE_DB ?= build/rie_top/placed.odb
PICTURE ?= runs/images/placed.png

picture: place
	@test -f $(PICTURE_DB) || { echo "picture: $(PICTURE_DB) not found"; exit 1; }
	RIE_DB=$(PICTURE_DB) RIE_DUMP=$(RIE_BUILD)/picture.boxes openroad -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(RIE_BUILD)/picture.boxes $(PICTURE) 700 > $(basename $(PICTURE)).legend

# Feed points for the static drop check, from the floorplan's TopMetal1 straps
power-sources: floorplan
	RIE_DB=build/rie_top/results/ihp-sg13g2/rie_top/main/2_floorplan.odb RIE_OUT=signoff/rie_top.power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# Four-state check of the synthesis netlist in Icarus; the selftest removes the reset of the
# m_axi_awvalid flop and must see that output unknown
XCHECK_NETLIST ?= $(RIE_RESULTS)/1_2_yosys.v
XCHECK = $(PYTHON_EXE) tb/rie_xcheck.py --netlist $(XCHECK_NETLIST)

.PHONY: xcheck xcheck-selftest formal formal-selftest

xcheck: synth
	$(XCHECK) --build $(RIE_BUILD)/xcheck/netlist

xcheck-selftest: synth
	$(XCHECK) --build $(RIE_BUILD)/xcheck/no_reset --drop-reset m_axi_awvalid --expect-unknown m_axi_awvalid

# Reset timings at the pins on the RTL over a sweep of the fabric clock phase, printed as FIGURE lines
RESET_TIMING_ARGS ?=

.PHONY: reset-timing

reset-timing:
	$(PYTHON_EXE) scripts/reset_timing.py --build $(RIE_BUILD)/reset_timing $(RESET_TIMING_ARGS)

# Proofs of two mutants of the staging unit and the drain, and of the staging unit's candidate row
# and one-hot window. The selftest gives each proof a spoiled copy that must fail within 32 steps
# (16 clock cycles) of reset: for drained a staging unit that never clears drain_valid, for
# writes_idle a drain that sends a first beat ahead of its address, for candidate_row a candidate
# that misses a completion of its group, for window_one_hot a window that steps by two.
FORMAL_WORK = $(RIE_BUILD)/formal
FORMAL_SPOILED = $(FORMAL_WORK)/spoiled

formal:
	mkdir -p $(FORMAL_WORK)
	cd formal && sby -f --prefix $(FORMAL_WORK)/proof rie_drain.sby
	cd formal && sby -f --prefix $(FORMAL_WORK)/staging_candidate rie_staging_candidate.sby

formal-selftest:
	mkdir -p $(FORMAL_SPOILED)
	sed '/end else if (drained) begin/{n;s/drain_valid <= 1.b0;/drain_valid <= 1'"'"'b1;/}' rtl/rie_staging.sv \
	  > $(FORMAL_SPOILED)/rie_staging.sv
	@! cmp -s rtl/rie_staging.sv $(FORMAL_SPOILED)/rie_staging.sv || { echo "formal-selftest: staging copy unchanged"; exit 1; }
	sed 's/(~queue_head.first | (aw_lead != 4.d0))/1'"'"'b1/' rtl/rie_drain.sv > $(FORMAL_SPOILED)/rie_drain.sv
	@! cmp -s rtl/rie_drain.sv $(FORMAL_SPOILED)/rie_drain.sv || { echo "formal-selftest: drain copy unchanged"; exit 1; }
	for task in drained writes_idle; do \
	  spoiled=rie_staging.sv; [ $$task = writes_idle ] && spoiled=rie_drain.sv; \
	  sed -e "s|^\.\./rtl/$$spoiled|$(FORMAL_SPOILED)/$$spoiled|" -e 's|^\.\./rtl/|$(CURDIR)/rtl/|' \
	    -e 's|^\([a-z_0-9]*\.s\?v\)$$|$(CURDIR)/formal/\1|' -e 's/^mode prove/mode bmc/' \
	    -e 's/^\([a-z_]*\): depth [0-9]*$$/\1: depth 32/' formal/rie_drain.sby > $(FORMAL_SPOILED)/$$task.sby; \
	  sby -f -d $(FORMAL_SPOILED)/$$task $(FORMAL_SPOILED)/$$task.sby $$task; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "DONE (FAIL" $(FORMAL_SPOILED)/$$task/logfile.txt; then \
	    grep -m1 "Assert failed\|failed assertion\|BMC failed" $(FORMAL_SPOILED)/$$task/logfile.txt; \
	    echo "formal-selftest: the spoiled $$spoiled fails the $$task proof"; \
	  else \
	    echo "formal-selftest: the spoiled $$spoiled was not rejected by $$task (sby exit $$status)"; exit 1; \
	  fi; \
	done
	mkdir -p $(FORMAL_SPOILED)/candidate_row $(FORMAL_SPOILED)/window_one_hot
	sed 's/candidate_row <= .{default: completion_word};/candidate_row <= candidate_row;/' rtl/rie_staging.sv \
	  > $(FORMAL_SPOILED)/candidate_row/rie_staging.sv
	@! cmp -s rtl/rie_staging.sv $(FORMAL_SPOILED)/candidate_row/rie_staging.sv || { echo "formal-selftest: candidate row copy unchanged"; exit 1; }
	sed 's/: window_select << 1;/: window_select << 2;/' rtl/rie_staging.sv > $(FORMAL_SPOILED)/window_one_hot/rie_staging.sv
	@! cmp -s rtl/rie_staging.sv $(FORMAL_SPOILED)/window_one_hot/rie_staging.sv || { echo "formal-selftest: window copy unchanged"; exit 1; }
	for check in candidate_row window_one_hot; do \
	  sed -e "s|^\.\./rtl/rie_staging\.sv|$(FORMAL_SPOILED)/$$check/rie_staging.sv|" -e 's|^\.\./rtl/|$(CURDIR)/rtl/|' \
	    -e 's|^\([a-z_0-9]*\.s\?v\)$$|$(CURDIR)/formal/\1|' -e 's/^mode prove/mode bmc/' \
	    -e 's/^depth [0-9]*$$/depth 32/' formal/rie_staging_candidate.sby > $(FORMAL_SPOILED)/$$check.sby; \
	  sby -f -d $(FORMAL_SPOILED)/$$check/run $(FORMAL_SPOILED)/$$check.sby; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "DONE (FAIL" $(FORMAL_SPOILED)/$$check/run/logfile.txt \
	     && grep -q "failed assertion rie_staging_candidate\.$$check " $(FORMAL_SPOILED)/$$check/run/logfile.txt; then \
	    grep -m1 "failed assertion" $(FORMAL_SPOILED)/$$check/run/logfile.txt; \
	    echo "formal-selftest: the spoiled rie_staging.sv fails $$check"; \
	  else \
	    echo "formal-selftest: the spoiled rie_staging.sv was not rejected by $$check (sby exit $$status)"; exit 1; \
	  fi; \
	done

# Scan shift through every chain of a netlist; SCAN_NETLIST can name any netlist of rie_top
SCAN_NETLIST ?= $(SIGNOFF_RESULTS)/6_final.v
SCAN_WORK ?= $(RIE_BUILD)/scan_shift
SCAN_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --liberty $(SCAN_LIBERTY) --models tests/scan_shift_models.v

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/netlist

# Two spoiled copies, each of which must fail on its own chain and on no other: one register of
# chain 3 takes its scan data from two registers back, one register of chain 5 has its scan enable low
scan-shift-selftest:
	@passed=0; failed=0; \
	for case in data:3 enable:5; do \
	  kind=$${case%%:*}; chain=$${case##*:}; work=$(SCAN_WORK)/spoiled_$$kind; \
	  $(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $$work --spoil $$case || exit 2; \
	  $(SCAN_SHIFT) --netlist $$work/spoiled.v --work $$work > $$work/result.log 2>&1; status=$$?; \
	  cat $$work/result.log; \
	  if [ $$status -eq 1 ] && grep -q "^$$chain .*FAIL" $$work/result.log && \
	    [ $$(grep -c '^[0-9] .*FAIL' $$work/result.log) -eq 1 ]; then \
	    echo "$$kind: chain $$chain rejected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$kind: chain $$chain not rejected alone (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "scan-shift-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0

# Which SPEF files the ECO stage takes: only those proved to be of its database (tclsh, a second)
ECO_PARASITICS_TEST = tclsh scripts/eco_parasitics_test.tcl

.PHONY: eco-parasitics-test eco-parasitics-selftest

eco-parasitics-test:
	RIE_WORK=$(RIE_BUILD)/eco_parasitics_test $(ECO_PARASITICS_TEST)

# The rule before this test (any SPEF newer than the database) must fail it
eco-parasitics-selftest:
	@RIE_SPOIL=mtime RIE_WORK=$(RIE_BUILD)/eco_parasitics_selftest $(ECO_PARASITICS_TEST) > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then echo "eco-parasitics-selftest: the old rule is rejected"; \
	else echo "eco-parasitics-selftest: the old rule is not rejected (exit $$status)"; exit 1; fi

# Congestion and drop maps for the run records
RUN_NAME ?= latest
RUN_IMAGES ?= runs/images
MAPS ?= $(RIE_BUILD)/maps
CONGESTION_DB ?= $(RIE_RESULTS)/4_cts.odb
ROUTING_LAYERS = $(shell awk '$$1 == "export" && $$2 ~ /^(MIN|MAX)_ROUTING_LAYER$$/ && !seen[$$2]++ { print $$2 "=" $$4 }' \
  flow/config.mk $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk)

.PHONY: congestion-map drop-map

congestion-map:
	@test -f $(CONGESTION_DB) || { echo "congestion-map: $(CONGESTION_DB) not found"; exit 1; }
	@mkdir -p $(MAPS) $(RUN_IMAGES)
	$(ROUTING_LAYERS) RIE_DB=$(CONGESTION_DB) RIE_OUT=$(MAPS)/congestion.tiles RIE_REPORT=$(MAPS)/congestion.txt \
	  RIE_CONGESTION_REPORT=$(MAPS)/congestion.rpt $(RIE_OPENROAD) scripts/congestion_map.tcl > $(MAPS)/congestion.log 2>&1 || \
	  { tail -20 $(MAPS)/congestion.log; echo "congestion-map: see $(MAPS)/congestion.log"; exit 1; }
	@sed -n '/GRT-0096/,/^Total/p' $(MAPS)/congestion.log > $(MAPS)/congestion_router.txt
	@grep -q '^Total ' $(MAPS)/congestion_router.txt || \
	  { echo "congestion-map: no final congestion report in $(MAPS)/congestion.log"; exit 1; }
	@cat $(MAPS)/congestion_router.txt $(MAPS)/congestion.txt
	$(PYTHON_EXE) scripts/heat_picture.py $(MAPS)/congestion.tiles $(RUN_IMAGES)/$(RUN_NAME)_congestion.png 700 \
	  --low 0 --high 100 --unit % --label congestion > $(RUN_IMAGES)/$(RUN_NAME)_congestion.legend
	@cat $(RUN_IMAGES)/$(RUN_NAME)_congestion.legend

# Drop from the pin voltages that the sign-off drop check leaves, over the final layout. The
# check solves at the typical corner, so VDD stands at 1.20 V.
DROP_DB ?= $(SIGNOFF_RESULTS)/6_final.odb
DROP_DIR ?= build/signoff/rie_top/ir
DROP_NET ?= VDD
DROP_SUPPLY ?= $(if $(filter VSS,$(DROP_NET)),0,1.20)

drop-map:
	@for file in $(DROP_DB) $(DROP_DIR)/$(DROP_NET).voltage.csv; do \
	  test -f $$file || { echo "drop-map: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(MAPS) $(RUN_IMAGES)
	RIE_DB=$(DROP_DB) RIE_DUMP=$(MAPS)/drop.boxes $(RIE_OPENROAD) scripts/layout_dump.tcl > $(MAPS)/drop.log 2>&1 || \
	  { tail -20 $(MAPS)/drop.log; exit 1; }
	$(PYTHON_EXE) scripts/heat_picture.py $(DROP_DIR)/$(DROP_NET).voltage.csv $(RUN_IMAGES)/$(RUN_NAME)_drop.png 700 \
	  --boxes $(MAPS)/drop.boxes --supply $(DROP_SUPPLY) --tile 10 --unit mV --label "$(DROP_NET) drop" \
	  > $(RUN_IMAGES)/$(RUN_NAME)_drop.legend
	@cat $(RUN_IMAGES)/$(RUN_NAME)_drop.legend
