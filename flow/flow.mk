# rie_top implementation targets, included by the top Makefile

RIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RIE_BUILD ?= $(RIE_ROOT)/build/rie_top
RIE_VARIANT := main
RIE_RESULTS = $(RIE_BUILD)/results/ihp-sg13g2/rie_top/$(RIE_VARIANT)
RIE_REPORTS = $(RIE_BUILD)/reports/ihp-sg13g2/rie_top/$(RIE_VARIANT)
RIE_STAMPS = $(RIE_BUILD)/stamps
RIE_THREADS ?= 8
# Detailed routing, fill, reports and the stream run at their own thread count, pinned like the
# other, since a router's result repeats only at one thread count
RIE_ROUTE_THREADS ?= 12
RIE_OPENROAD = openroad -no_init -threads $(RIE_THREADS) -exit

# Source files from design.json, or every rtl/*.sv until it exists
RIE_FILES ?= $(if $(wildcard $(RIE_ROOT)/design.json),$(addprefix $(RIE_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RIE_ROOT)/design.json)),$(sort \
  $(wildcard $(RIE_ROOT)/rtl/*.sv)))

RIE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RIE_ROOT)/flow/config.mk \
  WORK_HOME=$(RIE_BUILD) FLOW_VARIANT=$(RIE_VARIANT) NUM_CORES=$(RIE_THREADS) RIE_FILES="$(RIE_FILES)"
RIE_ORFS_ROUTE = $(RIE_ORFS) NUM_CORES=$(RIE_ROUTE_THREADS)

# Settings of one stage's section of flow/config.mk, comments left out
rie_section = awk '/^\# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|ECO)$$/ { section = $$2; next } \
  section == "$(1)" && !/^[[:space:]]*(\#|$$)/' $(RIE_ROOT)/flow/config.mk

# Stage inputs
RIE_SYNTH_INPUTS = $(RIE_FILES) $(RIE_ROOT)/constraints/rie_top.flow.sdc
RIE_FLOORPLAN_INPUTS = $(addprefix $(RIE_ROOT)/flow/,plan.tcl make_tracks.tcl fastroute.tcl scan_replace.tcl \
  pins.tcl macro_place.tcl regions.tcl tapcell.tcl pdn.tcl rc.tcl)
RIE_PLACE_INPUTS = $(addprefix $(RIE_ROOT)/flow/,scan_stitch.tcl scan_trace.tcl global_place_post.tcl)
RIE_CTS_INPUTS = $(addprefix $(RIE_ROOT)/flow/,cts_pre.tcl cts_post.tcl control_trees.tcl plan.tcl \
  scan_reorder.tcl scan_trace.tcl slack_report.tcl) \
  $(RIE_ROOT)/constraints/rie_top.flow.sdc
RIE_GRT_INPUTS = $(addprefix $(RIE_ROOT)/flow/,global_route_start.tcl global_route_pre.tcl global_route_post.tcl \
  slack_report.tcl grt_repair.tcl eco_common.tcl macro_diodes.tcl plan.tcl)
RIE_ROUTE_INPUTS = $(RIE_ROOT)/flow/global_route_pre.tcl
RIE_GATE_INPUTS = $(RIE_ROOT)/flow/place_check.tcl $(RIE_ROOT)/flow/slack_report.tcl $(RIE_ROOT)/constraints/rie_top.flow.sdc
RIE_ECO_INPUTS = $(addprefix $(RIE_ROOT)/flow/,eco.tcl eco_common.tcl eco_parasitics.tcl eco_route.tcl eco_electrical.tcl \
  global_route_pre.tcl slack_report.tcl rc.tcl clock_fanout.tcl macro_diodes.tcl plan.tcl) \
  $(RIE_ROOT)/constraints/rie_top.flow.sdc

# A stage runs again when the content of its inputs changes, not their dates: the stamp is rewritten
# only when the hash differs, and ORFS steps are called through their do- targets, which never look
# at dates. Arguments: name, input files, further text to hash.
define rie_stamp
	@mkdir -p $(RIE_STAMPS)
	@for file in $(2); do test -f $$file || { echo "$(1): missing input $$file"; exit 1; }; done
	@{ cat $(2); $(3); } | sha256sum > $(RIE_STAMPS)/$(1).hash.new
	@if cmp -s $(RIE_STAMPS)/$(1).hash.new $(RIE_STAMPS)/$(1).hash; then rm $(RIE_STAMPS)/$(1).hash.new; \
	  else mv $(RIE_STAMPS)/$(1).hash.new $(RIE_STAMPS)/$(1).hash; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place place-timing check-floorplan check-floorplan-selftest rie-force \
  resize cts grt route final eco gds clock-report clock-report-selftest scan-reorder-selftest

$(RIE_STAMPS)/synth.hash: rie-force
	$(call rie_stamp,synth,$(RIE_SYNTH_INPUTS),echo "$(notdir $(RIE_FILES))"; \
	  $(call rie_section,Design); $(call rie_section,Synthesis))

$(RIE_STAMPS)/floorplan.hash: rie-force
	$(call rie_stamp,floorplan,$(RIE_FLOORPLAN_INPUTS),$(call rie_section,Floorplan))

$(RIE_STAMPS)/place.hash: rie-force
	$(call rie_stamp,place,$(RIE_PLACE_INPUTS),$(call rie_section,Placement))

$(RIE_STAMPS)/cts.hash: rie-force
	$(call rie_stamp,cts,$(RIE_CTS_INPUTS),$(call rie_section,Clock))

$(RIE_STAMPS)/grt.hash: rie-force
	$(call rie_stamp,grt,$(RIE_GRT_INPUTS),$(call rie_section,Routing))

$(RIE_STAMPS)/route.hash: rie-force
	$(call rie_stamp,route,$(RIE_ROUTE_INPUTS),$(call rie_section,Routing))

$(RIE_STAMPS)/gate.hash: rie-force
	$(call rie_stamp,gate,$(RIE_GATE_INPUTS),true)

$(RIE_STAMPS)/eco.hash: rie-force
	$(call rie_stamp,eco,$(RIE_ECO_INPUTS),$(call rie_section,ECO))

# Synthesis
synth: $(RIE_STAMPS)/synth.done

$(RIE_STAMPS)/synth.done: $(RIE_STAMPS)/synth.hash
	@test -n "$(strip $(RIE_FILES))" || { echo "synth: no source files"; exit 1; }
	$(RIE_ORFS) clean_synth
	$(RIE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan, macros, rows and grid
floorplan: $(RIE_STAMPS)/floorplan.done

$(RIE_STAMPS)/floorplan.done: $(RIE_STAMPS)/floorplan.hash $(RIE_STAMPS)/synth.done
	$(RIE_ORFS) do-floorplan
	touch $@

# Global placement, then the checks that gate it; placed.odb is the saved result
place: $(RIE_STAMPS)/gate.done

$(RIE_STAMPS)/place.done: $(RIE_STAMPS)/place.hash $(RIE_STAMPS)/floorplan.done
	$(RIE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(RIE_STAMPS)/gate.done: $(RIE_STAMPS)/gate.hash $(RIE_STAMPS)/place.done
	rm -f $(RIE_BUILD)/placed.odb
	$(RIE_ORFS) run RUN_SCRIPT=$(RIE_ROOT)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_9_place_check
	@test -f $(RIE_REPORTS)/place_check.ok || { cat $(RIE_REPORTS)/place_check.fail; exit 1; }
	cp $(RIE_RESULTS)/3_3_place_gp.odb $(RIE_BUILD)/placed.odb
	touch $@

# Floorplan rules on the placed database
RIE_CHECK_FLOORPLAN = RIE_CONFIG=$(RIE_ROOT)/flow/config.mk $(RIE_OPENROAD) $(RIE_ROOT)/scripts/check_floorplan.tcl

check-floorplan: place
	RIE_DB=$(RIE_BUILD)/placed.odb $(RIE_CHECK_FLOORPLAN)

# The checker must reject each spoiled copy for its own reason, and accept the database they were
# made from
check-floorplan-selftest: place
	mkdir -p $(RIE_BUILD)/selftest
	RIE_DB=$(RIE_BUILD)/placed.odb RIE_SELFTEST_DIR=$(RIE_BUILD)/selftest \
	  $(RIE_OPENROAD) $(RIE_ROOT)/flow/spoil_floorplan.tcl
	@passed=0; failed=0; \
	for case in rotated_macro:macro moved_pin:pin chain_end_on_stage:scan_end unfed_rail:grid; do \
	  name=$${case%%:*}; topic=$${case##*:}; \
	  RIE_DB=$(RIE_BUILD)/selftest/$$name.odb $(RIE_CHECK_FLOORPLAN) > $(RIE_BUILD)/selftest/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$topic:" $(RIE_BUILD)/selftest/$$name.log; then \
	    echo "$$name: rejected"; grep "^FAIL $$topic:" $(RIE_BUILD)/selftest/$$name.log; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: not rejected for its $$topic (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if RIE_DB=$(RIE_BUILD)/placed.odb $(RIE_CHECK_FLOORPLAN) > $(RIE_BUILD)/selftest/placed.log 2>&1; then \
	  echo "placed: accepted"; passed=$$((passed + 1)); \
	else \
	  echo "placed: rejected, see $(RIE_BUILD)/selftest/placed.log"; failed=$$((failed + 1)); \
	fi; \
	echo "check-floorplan-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0

# Timing after the repairs that the resize and clock tree steps will make, to judge the RTL and
# the floorplan at placement
place-timing: place
	$(RIE_ORFS) run RUN_SCRIPT=$(RIE_ROOT)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_9_place_timing

# Repair and detailed placement
resize: $(RIE_STAMPS)/resize.done

$(RIE_STAMPS)/resize.done: $(RIE_STAMPS)/gate.done
	$(RIE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock trees, the SRAM branch and timing repair
cts: $(RIE_STAMPS)/cts.done

$(RIE_STAMPS)/cts.done: $(RIE_STAMPS)/cts.hash $(RIE_STAMPS)/resize.done
	$(RIE_ORFS) do-4_1_cts do-4_cts
	touch $@

# The scan reorder hook must pass the built database, and stop on a chain with two scan data nets
# swapped and on one with a register left out
scan-reorder-selftest: cts
	$(RIE_ORFS) run RUN_SCRIPT=$(RIE_ROOT)/scripts/scan_reorder_selftest.tcl RUN_LOG_NAME_STEM=4_9_scan_reorder_selftest

# Global routing; detailed routing starts only from a result without overflow
grt: $(RIE_STAMPS)/grt.done

$(RIE_STAMPS)/grt.done: $(RIE_STAMPS)/grt.hash $(RIE_STAMPS)/cts.done
	$(RIE_ORFS) do-5_1_grt
	touch $@

route: $(RIE_STAMPS)/route.done

$(RIE_STAMPS)/route.done: $(RIE_STAMPS)/route.hash $(RIE_STAMPS)/grt.done
	$(RIE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Metal fill, final reports and the stream
final: $(RIE_STAMPS)/final.done

$(RIE_STAMPS)/final.done: $(RIE_STAMPS)/route.done
	$(RIE_ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(RIE_ORFS_ROUTE) do-gds
	touch $@

gds: final

# Timing ECO on the routed database, as the flow variant eco: setup and hold repair with sign-off's
# parasitics, or the same extraction when sign-off has not run on this database, then routing of the
# changed nets, fill, the final reports and the stream
RIE_ECO_RESULTS = $(RIE_BUILD)/results/ihp-sg13g2/rie_top/eco
ECO_SPEF_DIR ?= $(RIE_ROOT)/build/signoff/rie_top/parasitics

eco: $(RIE_STAMPS)/eco.done

$(RIE_STAMPS)/eco.done: $(RIE_STAMPS)/eco.hash $(RIE_STAMPS)/final.done
	mkdir -p $(RIE_ECO_RESULTS)
	rm -f $(RIE_ECO_RESULTS)/6_*
	cp $(RIE_RESULTS)/5_route.sdc $(RIE_ECO_RESULTS)/5_route.sdc
	$(RIE_ORFS_ROUTE) FLOW_VARIANT=eco run RUN_SCRIPT=$(RIE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DB=$(RIE_RESULTS)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	$(RIE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(RIE_ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# Insertion delay and spread of both trees, one corner a session
clock-report: cts
	for corner in slow fast; do \
	  RIE_DB=$(RIE_RESULTS)/4_cts.odb RIE_SDC=$(RIE_ROOT)/constraints/rie_top.flow.sdc RIE_CORNER=$$corner \
	    RIE_OUT=$(RIE_REPORTS)/clock_$$corner.txt $(RIE_OPENROAD) $(RIE_ROOT)/scripts/clock_report.tcl || exit 1; \
	done

# The report must fail the built tree against a register mean target of 1 ns
clock-report-selftest: cts
	RIE_DB=$(RIE_RESULTS)/4_cts.odb RIE_SDC=$(RIE_ROOT)/constraints/rie_top.flow.sdc RIE_CORNER=slow \
	  RIE_OUT=$(RIE_REPORTS)/clock_selftest.txt RIE_CLOCK_TARGETS="clk_core {mean 1.0 spread 0.9}" \
	  $(RIE_OPENROAD) $(RIE_ROOT)/scripts/clock_report.tcl; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS clk_core mean" $(RIE_REPORTS)/clock_selftest.txt; then \
	  echo "clock-report-selftest: the 1 ns target was missed, as it must be"; \
	else \
	  echo "clock-report-selftest: not rejected (exit $$status)"; exit 1; \
	fi
