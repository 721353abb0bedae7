#-------------------------------------------------------------------------------
# Makefile : mg_evb build and check targets
#-------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

NUM_CORES ?= 8
FLOW_CI   ?= 0
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

.PHONY: FORCE

#===============================================================================
# Implementation flow
#===============================================================================

# A flow variant has its own results and stamps, and its name enters the
# hash of every stage, so that no two variants share a database. Release
# 1.1.1 is the base variant, release 1.2 the variant taptree, whose
# settings and hooks lie in flow/taptree.
FLOW_BUILD   ?= build/flow
FLOW_VARIANT ?= base
VARIANT      := $(if $(filter 1,$(FLOW_CI)),ci,$(FLOW_VARIANT))
VARIANT_DIR  := flow/$(VARIANT)
SUFFIX       := $(if $(filter base ci,$(VARIANT)),,_$(VARIANT))

# A variant's own files, as VARIANT_<STAGE>_INPUTS
-include $(VARIANT_DIR)/inputs.mk
RESULTS    := $(FLOW_BUILD)/results/sky130hd/mg_evb/$(VARIANT)
STAMPS     := $(FLOW_BUILD)/stamps/$(VARIANT)
VIEWS      := $(FLOW_BUILD)/views

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  VIEW_DIR=$(CURDIR)/$(VIEWS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  NUM_CORES=$(NUM_CORES) \
  FLOW_CI=$(FLOW_CI) \
  FLOW_VARIANT=$(VARIANT)

SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SYNTH_INPUTS     := $(RTL_FILES) flow/config.mk flow/synth_keep.tcl constraints/mg_evb_flow.sdc \
                    $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(VARIANT_SYNTH_INPUTS)
FLOORPLAN_INPUTS := $(STAMPS)/synth.hash flow/floorplan.mk flow/floorplan.tcl flow/scan_replace.tcl \
                    flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl $(VARIANT_FLOORPLAN_INPUTS)
PLACE_INPUTS     := $(STAMPS)/floorplan.hash flow/place.mk flow/scan_stitch.tcl flow/io_pins.tcl \
                    flow/placement_padding.tcl flow/global_connect.tcl \
                    flow/controller_place.tcl $(VARIANT_PLACE_INPUTS)

ifeq ($(FLOW_CI),1)
PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
PLACED_ODB  := $(RESULTS)/3_3_place_gp.odb
else
PLACE_STEPS := do-place
PLACED_ODB  := $(RESULTS)/3_place.odb
endif

.PHONY: synth floorplan place ci-place views

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done

ci-place:
	$(MAKE) FLOW_CI=1 place

# The run-time SRAM views hold every data and control input to the 0.2 ns
# transition that the specification derives, in place of the view's 0.04 ns
# on the address and mask pins, which no driver meets at the slow corner and
# which stopped repair there. OpenSTA takes set_max_transition only on
# clocks, ports and designs, so the limit lives in the view, which the flow
# and sign-off both read. Every input pin also gets a gate area so that
# antenna repair protects it.
SRAM_INPUT_SLEW := 0.2

views: $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib Makefile
	mkdir -p $(@D)
	awk -v limit=$(SRAM_INPUT_SLEW) \
	  '/^ *(bus|pin) *\(/ {name = $$0} \
	   /max_transition *: *0\.04 *;/ {next} \
	   {print} \
	   /direction *: *input *;/ && name !~ /clk/ {print "        max_transition : " limit " ;"}' $< > $@

$(VIEWS)/$(SRAM).lef: $(SRAM_REF)/lef/$(SRAM).lef
	mkdir -p $(@D)
	awk '/^ *PIN /{pin = 1} /^ *END /{pin = 0} {print} \
	     pin && /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# Each stage reruns when the content of its inputs changes, whatever the
# file dates.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "variant $(VARIANT)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.hash:     $(SYNTH_INPUTS)
$(STAMPS)/floorplan.hash: $(FLOORPLAN_INPUTS)
$(STAMPS)/place.hash:     $(PLACE_INPUTS)

$(STAMPS)/synth.done: $(STAMPS)/synth.hash | views
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) $(PLACE_STEPS)
	touch $@

#===============================================================================
# Clock tree, routing and GDS
#===============================================================================

CTS_INPUTS    := $(STAMPS)/place.hash flow/cts.mk flow/cts.tcl flow/clock_tree.tcl flow/clock_trunk.tcl \
                 flow/post_cts.tcl $(VARIANT_CTS_INPUTS)
ROUTE_INPUTS  := $(STAMPS)/cts.hash flow/route.mk flow/global_route.tcl flow/post_global_route.tcl \
                 flow/route_eco.tcl flow/route_extract.tcl flow/route_eco_drt.tcl flow/clock_trim.tcl \
                 flow/clock_tree.tcl $(VARIANT_ROUTE_INPUTS)
ECO_INPUTS    := $(STAMPS)/route.hash flow/slew_eco.tcl $(VARIANT_ECO_INPUTS)
FINISH_INPUTS := $(STAMPS)/eco.hash $(VARIANT_FINISH_INPUTS)

REPORTS   := $(FLOW_BUILD)/reports/sky130hd/mg_evb/$(VARIANT)
GRT_GATE  := $(REPORTS)/5_1_grt_gate.rpt
ECO_REPORT := $(REPORTS)/5_2_route_eco.rpt
SLEW_REPORT := $(REPORTS)/5_4_slew_eco.rpt
MODES     := func shift capture

.PHONY: cts route eco finish cts-modes final-modes power-sources handoff

cts:    $(STAMPS)/cts.done
route:  $(STAMPS)/route.done
eco:    $(STAMPS)/eco.done
finish: $(STAMPS)/finish.done

$(STAMPS)/cts.hash:    $(CTS_INPUTS)
$(STAMPS)/route.hash:  $(ROUTE_INPUTS)
$(STAMPS)/eco.hash:    $(ECO_INPUTS)
$(STAMPS)/finish.hash: $(FINISH_INPUTS)

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global routing stops on overflow by itself. The timing gate that the
# global-route hook writes stops detailed routing unless ROUTE_GATE is
# report, which make signoff sets so that a full run reaches the GDS and
# its sign-off report whatever the misses.
ROUTE_GATE ?= strict

# Three steps with stamps of their own, so that a run stopped part way
# resumes at the step it was in. Each follows the route inputs' hash through
# the step before it.
$(STAMPS)/grt.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	cat $(GRT_GATE)
	grep -q "^verdict PASS" $(GRT_GATE) || [ "$(ROUTE_GATE)" = report ]
	touch $@

$(STAMPS)/drt.done: $(STAMPS)/grt.done
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	touch $@

# The ECO writes 5_2_route.odb in place, so a resumed step starts again
# from the detailed router's copy.
$(STAMPS)/route.done: $(STAMPS)/drt.done
	cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_2_route.odb
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	grep -q "^verdict done" $(ECO_REPORT) 2>/dev/null \
	  || echo "verdict stopped: the routed layout goes on without the ECO" >> $(ECO_REPORT)
	cat $(ECO_REPORT)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repeaters on the routed nets near the slew limit (flow/slew_eco.tcl). The
# stage reads 5_3_fillcell.odb and writes 5_route.odb, so it reruns alone
# when only its script changes.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_eco.tcl RUN_LOG_NAME_STEM=5_4_slew_eco
	cat $(SLEW_REPORT)
	grep -q "^verdict done" $(SLEW_REPORT)
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/eco.done
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Slack and clock tree of each sign-off mode, on the tree with placement
# estimates and on the final layout with its extracted parasitics
MODE_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_report.tcl

cts-modes: $(STAMPS)/cts.done
	for mode in $(MODES); do \
	  $(MODE_REPORT) RUN_LOG_NAME_STEM=4_mode_$$mode REPORT_NAME=4_mode_$$mode \
	    REPORT_ODB=$(CURDIR)/$(RESULTS)/4_cts.odb REPORT_SPEF= \
	    REPORT_SDC=$(CURDIR)/constraints/mg_evb_$$mode.sdc > /dev/null; \
	  cat $(REPORTS)/4_mode_$$mode.rpt; \
	done

final-modes: $(STAMPS)/finish.done
	for mode in $(MODES); do \
	  $(MODE_REPORT) RUN_LOG_NAME_STEM=6_mode_$$mode REPORT_NAME=6_mode_$$mode \
	    REPORT_ODB=$(CURDIR)/$(RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/mg_evb_$$mode.sdc > /dev/null; \
	  cat $(REPORTS)/6_mode_$$mode.rpt; \
	done

# Feed points of the IR-drop check, written from the power grid. The grid is
# fixed with the outline, so the file is committed and rewritten only when
# the grid changes.
power-sources: $(STAMPS)/floorplan.done
	SOURCES_ODB=$(RESULTS)/2_floorplan.odb SOURCES_FILE=signoff/mg_evb.sources.toml \
	  openroad -exit -no_init -no_splash scripts/power_sources.tcl

# Hand-off views of the finished layout: GDS, abstract LEF, netlists with and
# without supply pins, a timing model at each corner from the functional
# constraints, parasitics and the constraints of every mode. The models and
# parasitics are sign-off's extraction of each corner (the kit's maximum RC
# rules at ss, nominal at tt, minimum at ff), so make signoff comes first.
HANDOFF            := build/handoff$(SUFFIX)
SIGNOFF_OUT        := build/signoff/mg_evb$(SUFFIX)
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
HANDOFF_CORNERS    := ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95
HANDOFF_SRAM_LIB   := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# The target rebuilds no stage. The views pair the layout with sign-off's
# extraction of it, and a layout rebuilt here would go out with the
# parasitics of the one before, so a layout newer than its extraction stops
# the target.
handoff:
	for file in $(FINAL_ODB) $(RESULTS)/6_final.gds; do \
	  test -f $$file || { echo "handoff: no $$file, run make signoff first"; exit 1; }; \
	done
	for pair in $(HANDOFF_CORNERS); do \
	  spef=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef; \
	  test -f $$spef || { echo "handoff: no sign-off parasitics at $$spef"; exit 1; }; \
	  test $$spef -nt $(FINAL_ODB) || { echo "handoff: $$spef is older than $(FINAL_ODB)"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef; \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(FINAL_ODB) \
	    HANDOFF_SPEF=$$spef HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) \
	    openroad -exit -no_init -no_splash -threads 1 scripts/handoff_views.tcl \
	    > $(HANDOFF)/views_$$corner.log 2>&1 || { tail -5 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	  awk -f scripts/handoff_supply_pins.awk $(HANDOFF)/mg_evb_$$corner.raw.lib > $(HANDOFF)/mg_evb_$$corner.lib; \
	  rm $(HANDOFF)/mg_evb_$$corner.raw.lib; \
	  cp $$spef $(HANDOFF)/mg_evb_$$corner.spef; \
	done
	awk -f scripts/handoff_obstructions.awk $(HANDOFF)/mg_evb.raw.lef > $(HANDOFF)/mg_evb.lef
	rm $(HANDOFF)/mg_evb.raw.lef
	cp $(RESULTS)/6_final.gds $(HANDOFF)/mg_evb.gds
	cp constraints/mg_evb_func.sdc constraints/mg_evb_shift.sdc constraints/mg_evb_capture.sdc \
	  $(HANDOFF)/constraints/
	ls -l $(HANDOFF)

#===============================================================================
# Floorplan and scan gate
#===============================================================================

CHECK := $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  CHECK_ODB=$(CURDIR)/$(PLACED_ODB)

.PHONY: check-floorplan check-floorplan-cases

check-floorplan: $(STAMPS)/place.done
	$(CHECK) RUN_LOG_NAME_STEM=check_floorplan

# Each case damages the placed design in one way. The check must reach its
# verdict and reject it.
check-floorplan-cases: $(STAMPS)/place.done
	@for case in tests/cases/check_floorplan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  log=$(FLOW_BUILD)/logs/sky130hd/mg_evb/$(VARIANT)/$$name.log; \
	  if $(CHECK) RUN_LOG_NAME_STEM=$$name CHECK_CASE=$(CURDIR)/$$case > /dev/null; then \
	    echo "$$name: accepted, expected a failure"; exit 1; \
	  fi; \
	  if ! grep -q "^check_floorplan: [0-9]* failures" $$log; then \
	    echo "$$name: the check stopped before its verdict"; exit 1; \
	  fi; \
	  echo "$$name: rejected"; \
	  grep "^FAIL:" $$log | head -3 | sed 's/^/  /'; \
	done

#===============================================================================
# Sign-off and CI
#===============================================================================

SIGNOFF_CONFIG := signoff/mg_evb.toml
CI_PLACED_ODB  := $(FLOW_BUILD)/results/sky130hd/mg_evb/ci/3_3_place_gp.odb

.PHONY: bench function ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

# Faults of the RTL that the bench must catch: each case is a patch of the
# RTL, a bench run that must fail on it and a line that run must print. The
# bench runs under signoff on a patched copy of the sources, and the case
# passes only when signoff's bench item fails and that run printed that line.
BENCH_FAULTS     := build/checks/bench_faults
BENCH_FAULT_RUNS := upstream_busy:backpressure:MISMATCH\ held\ grid\ stream:

.PHONY: bench-fault-cases

bench-fault-cases:
	@for entry in $(BENCH_FAULT_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; line=$${rest#*:}; line=$${line%:}; \
	  work=$(BENCH_FAULTS)/$$name; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp -r design.json rtl tb model doc signoff flow constraints $$work/; \
	  patch -s -p1 -d $$work < tests/cases/bench_fault_$$name.patch || exit 1; \
	  status=0; \
	  ( cd $$work && signoff run $(SIGNOFF_CONFIG) --only design,bench --out signoff_run -j $(NUM_CORES) ) \
	    > $$work/signoff.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL  *bench " $$work/signoff.log \
	     || ! grep -q "^PASS  *design " $$work/signoff.log; then \
	    echo "bench fault $$name: the design item did not pass or the bench item did not fail (see $$work/signoff.log)"; \
	    tail -5 $$work/signoff.log; exit 1; \
	  fi; \
	  log=$$work/signoff_run/bench/run.test=$$run.log; \
	  if ! grep -q "^BENCH FAIL" $$log || ! grep -q "^$$line" $$log; then \
	    echo "bench fault $$name: run $$run did not fail with '$$line' (see $$log)"; exit 1; \
	  fi; \
	  echo "bench fault $$name: caught by run $$run"; grep -m 3 "^$$line" $$log | sed 's/^/  /'; \
	done

# The test command of the README: the bench, coverage and mutants, the reset
# structure check with its bad cases, the flow through global placement, the
# placed-design gate with its bad cases, and the early sign-off run on the
# placed database.
ci:
	scripts/ci_steps.sh \
	  "function=$(MAKE) --no-print-directory function" \
	  "bench_faults=$(MAKE) --no-print-directory bench-fault-cases" \
	  "reset_structure=$(MAKE) --no-print-directory reset-structure" \
	  "reset_structure_case=$(MAKE) --no-print-directory reset-structure-bad-case" \
	  "reset_structure_sampling_case=$(MAKE) --no-print-directory reset-structure-sampling-bad-case" \
	  "place=$(MAKE) --no-print-directory ci-place" \
	  "gate=$(MAKE) --no-print-directory check-floorplan FLOW_CI=1" \
	  "gate_cases=$(MAKE) --no-print-directory check-floorplan-cases FLOW_CI=1" \
	  "early=signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_ODB) --out build/signoff/early -j $(NUM_CORES)"

#===============================================================================
# Own checks
#===============================================================================

CHECKS        := build/checks$(SUFFIX)
CHECK_THREADS := 4
SCAN_CHAINS   := $(RESULTS)/scan_chains.txt
WRITE_NETLIST := openroad -exit -no_init -no_splash -threads 1 scripts/write_netlist.tcl

# Databases under check. Point SCAN_ODB, CAPTURE_ODB and CLOCK_ODB at
# 6_final.odb once the layout is finished. Without CAPTURE_ODB the capture
# check runs on the synthesized netlist.
SCAN_ODB    ?= $(PLACED_ODB)
CAPTURE_ODB ?=
CLOCK_ODB   ?= $(RESULTS)/4_cts.odb
CLOCK_PARASITICS ?=

.PHONY: scan-flush scan-flush-bad-case xcheck xcheck-bad-case reset-structure reset-structure-bad-case
.PHONY: capture-netlist capture-sim capture-sim-bad-case clock-report clock-report-bad-case
.PHONY: mutant-proof mutant-proof-bad-case

#-------------------------------------------------------------------------------
# Scan chain flush
#-------------------------------------------------------------------------------

scan-flush:
	mkdir -p $(CHECKS)/scan_flush
	NETLIST_ODB=$(SCAN_ODB) NETLIST_FILE=$(CHECKS)/scan_flush/mg_evb.v \
	  $(WRITE_NETLIST)
	scripts/scan_flush $(CHECKS)/scan_flush/mg_evb.v $(SCAN_CHAINS) $(CHECKS)/scan_flush

scan-flush-bad-case:
	mkdir -p $(CHECKS)/scan_flush_bad
	NETLIST_ODB=$(SCAN_ODB) NETLIST_FILE=$(CHECKS)/scan_flush_bad/mg_evb.v \
	  NETLIST_CASE=tests/cases/scan_flush_swapped_tails.tcl SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(WRITE_NETLIST)
	scripts/expect_rejection scan_flush $(CHECKS)/scan_flush_bad/run.log \
	  scripts/scan_flush $(CHECKS)/scan_flush_bad/mg_evb.v $(SCAN_CHAINS) $(CHECKS)/scan_flush_bad

#-------------------------------------------------------------------------------
# Unknown control outputs after reset
#-------------------------------------------------------------------------------

XCHECK_BAD := $(CHECKS)/xcheck_bad

xcheck:
	scripts/xcheck $(CHECKS)/xcheck $(RTL_FILES)

xcheck-bad-case:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl
	cp $(RTL_FILES) $(XCHECK_BAD)/rtl/
	patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_packer_valid_reset.patch
	scripts/expect_rejection xcheck $(XCHECK_BAD)/run.log \
	  scripts/xcheck $(XCHECK_BAD)/work $(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(RTL_FILES)))

#-------------------------------------------------------------------------------
# Reset structure: pin gates and same-edge samples of clears
#-------------------------------------------------------------------------------

# A gate of the two pins gives a runt when one reset ends as the other
# starts, and each flop that it clears may then clear or not on its own.
# A register or clock gate that a reset leaves alone, sampling at one edge a
# register that the reset clears, may take the clear at that edge or not.
# Each bad case must fail by its own rule, not by a failure the RTL already
# has.
RESET_STRUCTURE_BAD := $(CHECKS)/reset_structure_bad
RESET_SAMPLING_BAD  := $(CHECKS)/reset_structure_sampling_bad

.PHONY: reset-structure-sampling-bad-case

reset-structure:
	scripts/reset_structure $(CHECKS)/reset_structure $(RTL_FILES)

reset-structure-bad-case:
	rm -rf $(RESET_STRUCTURE_BAD)
	mkdir -p $(RESET_STRUCTURE_BAD)/rtl
	cp $(RTL_FILES) $(RESET_STRUCTURE_BAD)/rtl/
	patch -s -p1 -d $(RESET_STRUCTURE_BAD) < tests/cases/reset_structure_pin_gate.patch
	scripts/expect_rejection reset_structure $(RESET_STRUCTURE_BAD)/run.log \
	  scripts/reset_structure $(RESET_STRUCTURE_BAD)/work \
	  $(addprefix $(RESET_STRUCTURE_BAD)/rtl/,$(notdir $(RTL_FILES)))
	grep "^FAIL: pin gate:" $(RESET_STRUCTURE_BAD)/run.log \
	  || { echo "reset_structure: the pin gate rule passed the bad case"; exit 1; }

reset-structure-sampling-bad-case:
	rm -rf $(RESET_SAMPLING_BAD)
	mkdir -p $(RESET_SAMPLING_BAD)/rtl
	cp $(RTL_FILES) $(RESET_SAMPLING_BAD)/rtl/
	patch -s -p1 -d $(RESET_SAMPLING_BAD) < tests/cases/reset_structure_ingest_clear.patch
	scripts/expect_rejection reset_structure $(RESET_SAMPLING_BAD)/run.log \
	  scripts/reset_structure $(RESET_SAMPLING_BAD)/work \
	  $(addprefix $(RESET_SAMPLING_BAD)/rtl/,$(notdir $(RTL_FILES)))
	grep "^FAIL: sampling: u_ingest_wire.stage1_valid, cleared by rst_evt_n," $(RESET_SAMPLING_BAD)/run.log \
	  || { echo "reset_structure: the sampling rule passed the bad case"; exit 1; }

#-------------------------------------------------------------------------------
# Capture pulses
#-------------------------------------------------------------------------------

ifeq ($(CAPTURE_ODB),)
CAPTURE_NETLIST := $(RESULTS)/1_2_yosys.v
else
CAPTURE_NETLIST := $(CHECKS)/capture_netlist/mg_evb.v
endif

capture-netlist:
ifneq ($(CAPTURE_ODB),)
	mkdir -p $(dir $(CAPTURE_NETLIST))
	NETLIST_ODB=$(CAPTURE_ODB) NETLIST_FILE=$(CAPTURE_NETLIST) \
	  $(WRITE_NETLIST)
endif

capture-sim: capture-netlist
	scripts/capture_sim $(CAPTURE_NETLIST) $(CHECKS)/capture_sim

capture-sim-bad-case: capture-netlist
	mkdir -p $(CHECKS)/capture_sim_bad
	sed -f tests/cases/capture_sim_and_gate.sed $(CAPTURE_NETLIST) > $(CHECKS)/capture_sim_bad/mg_evb.v
	if cmp -s $(CAPTURE_NETLIST) $(CHECKS)/capture_sim_bad/mg_evb.v; then \
	  echo "capture_sim: no core pulse gate in $(CAPTURE_NETLIST)"; exit 1; \
	fi
	scripts/expect_rejection capture_sim $(CHECKS)/capture_sim_bad/run.log \
	  scripts/capture_sim $(CHECKS)/capture_sim_bad/mg_evb.v $(CHECKS)/capture_sim_bad

#-------------------------------------------------------------------------------
# Clock tree report
#-------------------------------------------------------------------------------

clock-report:
	CHECK_THREADS=$(CHECK_THREADS) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  scripts/clock_report $(CLOCK_ODB) $(CHECKS)/clock_report

# The placed design, with its ideal clocks propagated, misses every target.
clock-report-bad-case:
	CHECK_THREADS=$(CHECK_THREADS) scripts/expect_rejection clock_report \
	  $(CHECKS)/clock_report_bad/run.log scripts/clock_report $(PLACED_ODB) $(CHECKS)/clock_report_bad

#-------------------------------------------------------------------------------
# Lost-reset mutant proof
#-------------------------------------------------------------------------------

MUTANT_PROOF := tests/cases/clear_ack_equivalence/clear_ack_equivalence.sby

# The mutant that drops the reset of u_reset_control.u_clear_ack.data_out
# changes no output of evb_reset_control, so no bench run can catch it. The
# proof starts both copies from any shared state with every input free, and
# the cover shows that clear_ack itself still differs. The bad case drops the
# reset of u_evt_state.data_out instead, which evt_running shows.
mutant-proof:
	scripts/mutant_proof $(MUTANT_PROOF) $(CHECKS)/mutant_proof clear_ack clear_ack_cover

mutant-proof-bad-case:
	scripts/expect_rejection mutant_proof $(CHECKS)/mutant_proof_bad/run.log \
	  scripts/mutant_proof $(MUTANT_PROOF) $(CHECKS)/mutant_proof_bad evt_state

#-------------------------------------------------------------------------------
# Hand-off views
#-------------------------------------------------------------------------------

HANDOFF_CHECKS  := $(CHECKS)/handoff
HANDOFF_THREADS := 2
PYTHON_EXE      ?= python3

.PHONY: handoff-check handoff-lef handoff-gds handoff-netlist handoff-arcs
.PHONY: handoff-check-bad-cases handoff-lef-bad-case handoff-gds-bad-case
.PHONY: handoff-netlist-bad-case handoff-arcs-bad-case

# Each view once in the tool that reads it, after make handoff
handoff-check:
	scripts/ci_steps.sh \
	  "handoff_lef=$(MAKE) --no-print-directory handoff-lef" \
	  "handoff_gds=$(MAKE) --no-print-directory handoff-gds" \
	  "handoff_netlist=$(MAKE) --no-print-directory handoff-netlist" \
	  "handoff_arcs=$(MAKE) --no-print-directory handoff-arcs"

handoff-lef:
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff_lef $(HANDOFF) $(HANDOFF_CHECKS)/lef

handoff-gds:
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/mg_evb.gds $(HANDOFF)/mg_evb.lef

handoff-netlist:
	scripts/handoff_netlist $(HANDOFF) $(HANDOFF_SRAM_LIB) $(HANDOFF_CHECKS)/netlist

handoff-arcs:
	scripts/handoff_arcs $(HANDOFF) $(HANDOFF_SRAM_LIB) $(HANDOFF_CHECKS)/arcs

handoff-check-bad-cases:
	scripts/ci_steps.sh \
	  "handoff_lef_bad=$(MAKE) --no-print-directory handoff-lef-bad-case" \
	  "handoff_gds_bad=$(MAKE) --no-print-directory handoff-gds-bad-case" \
	  "handoff_netlist_bad=$(MAKE) --no-print-directory handoff-netlist-bad-case" \
	  "handoff_arcs_bad=$(MAKE) --no-print-directory handoff-arcs-bad-case"

# Each case damages one view of the hand-off: the LEF cases the abstract,
# the Liberty cases the slow model.
handoff-lef-bad-case:
	for case in tests/cases/handoff_lef_*.sed tests/cases/handoff_lib_*.sed; do \
	  name=$$(basename $$case .sed); bad=$(HANDOFF_CHECKS)/$$name; \
	  view=$$([[ $$name = handoff_lef_* ]] && echo mg_evb.lef || echo mg_evb_ss.lib); \
	  rm -rf $$bad; mkdir -p $$bad/views; \
	  for file in mg_evb.lef mg_evb_ss.lib mg_evb_tt.lib mg_evb_ff.lib; do \
	    ln -s $(CURDIR)/$(HANDOFF)/$$file $$bad/views/$$file; \
	  done; \
	  rm $$bad/views/$$view; \
	  sed -f $$case $(HANDOFF)/$$view > $$bad/views/$$view; \
	  if cmp -s $(HANDOFF)/$$view $$bad/views/$$view; then echo "$$name: changes nothing"; exit 1; fi; \
	  echo "$$name:"; \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/expect_rejection handoff_lef $$bad/run.log \
	    scripts/handoff_lef $$bad/views $$bad/work || exit 1; \
	done

handoff-gds-bad-case:
	rm -rf $(HANDOFF_CHECKS)/gds_bad
	mkdir -p $(HANDOFF_CHECKS)/gds_bad
	$(PYTHON_EXE) tests/cases/handoff_gds_no_sram.py $(HANDOFF)/mg_evb.gds $(HANDOFF_CHECKS)/gds_bad/mg_evb.gds
	scripts/expect_rejection handoff_gds $(HANDOFF_CHECKS)/gds_bad/run.log \
	  $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_CHECKS)/gds_bad/mg_evb.gds $(HANDOFF)/mg_evb.lef
	rm $(HANDOFF_CHECKS)/gds_bad/mg_evb.gds

handoff-netlist-bad-case:
	rm -rf $(HANDOFF_CHECKS)/netlist_bad
	mkdir -p $(HANDOFF_CHECKS)/netlist_bad/views/constraints
	for file in mg_evb.v mg_evb.pg.v constraints/mg_evb_func.sdc; do \
	  ln -s $(CURDIR)/$(HANDOFF)/$$file $(HANDOFF_CHECKS)/netlist_bad/views/$$file; \
	done
	awk -f tests/cases/handoff_spef_dropped_net.awk $(HANDOFF)/mg_evb_ss.spef \
	  > $(HANDOFF_CHECKS)/netlist_bad/views/mg_evb_ss.spef
	if cmp -s $(HANDOFF)/mg_evb_ss.spef $(HANDOFF_CHECKS)/netlist_bad/views/mg_evb_ss.spef; then \
	  echo "handoff_spef_dropped_net: changes nothing"; exit 1; \
	fi
	HANDOFF_CORNERS=ss HANDOFF_MODES= scripts/expect_rejection handoff_netlist $(HANDOFF_CHECKS)/netlist_bad/run.log \
	  scripts/handoff_netlist $(HANDOFF_CHECKS)/netlist_bad/views $(HANDOFF_SRAM_LIB) \
	  $(HANDOFF_CHECKS)/netlist_bad/work
	rm $(HANDOFF_CHECKS)/netlist_bad/views/mg_evb_ss.spef

# The slow model written again with the case's damage, then compared
handoff-arcs-bad-case:
	rm -rf $(HANDOFF_CHECKS)/arcs_bad
	mkdir -p $(HANDOFF_CHECKS)/arcs_bad
	HANDOFF_CORNER=ss HANDOFF_DIR=$(HANDOFF_CHECKS)/arcs_bad HANDOFF_ODB=$(FINAL_ODB) \
	  HANDOFF_SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) \
	  HANDOFF_CASE=tests/cases/handoff_arcs_ideal_clocks.tcl \
	  openroad -exit -no_init -no_splash -threads 1 scripts/handoff_views.tcl \
	  > $(HANDOFF_CHECKS)/arcs_bad/views.log 2>&1
	awk -f scripts/handoff_supply_pins.awk $(HANDOFF_CHECKS)/arcs_bad/mg_evb_ss.raw.lib \
	  > $(HANDOFF_CHECKS)/arcs_bad/mg_evb_ss.lib
	scripts/expect_rejection handoff_arcs $(HANDOFF_CHECKS)/arcs_bad/run.log \
	  scripts/handoff_arcs $(HANDOFF) $(HANDOFF_SRAM_LIB) $(HANDOFF_CHECKS)/arcs_bad/work \
	  $(HANDOFF_CHECKS)/arcs_bad/mg_evb_ss.lib

#===============================================================================
# Full sign-off
#===============================================================================

FINAL_ODB := $(RESULTS)/6_final.odb

.PHONY: signoff

# The whole sign-off run on the finished layout, then the own checks on the
# same layout. Misses that are listed in signoff/pending leave the verdict
# OPEN; anything else fails.
signoff: ROUTE_GATE = report
signoff: finish
	scripts/ci_steps.sh \
	  "signoff=signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --record --out $(SIGNOFF_OUT) -j $(NUM_CORES)" \
	  "scan_flush=$(MAKE) --no-print-directory scan-flush SCAN_ODB=$(FINAL_ODB)" \
	  "xcheck=$(MAKE) --no-print-directory xcheck" \
	  "reset_structure=$(MAKE) --no-print-directory reset-structure" \
	  "capture_sim=$(MAKE) --no-print-directory capture-sim CAPTURE_ODB=$(FINAL_ODB)" \
	  "clock_report=$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL_ODB) CLOCK_PARASITICS=$(SIGNOFF_PARASITICS)"
