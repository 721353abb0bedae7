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

FLOW_BUILD ?= build/flow
VARIANT    := $(if $(filter 1,$(FLOW_CI)),ci,base)
RESULTS    := $(FLOW_BUILD)/results/sky130hd/mg_evb/$(VARIANT)
STAMPS     := $(FLOW_BUILD)/stamps/$(VARIANT)
VIEWS      := $(FLOW_BUILD)/views

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  VIEW_DIR=$(CURDIR)/$(VIEWS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  NUM_CORES=$(NUM_CORES) \
  FLOW_CI=$(FLOW_CI)

SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SYNTH_INPUTS     := $(RTL_FILES) flow/config.mk flow/synth_keep.tcl constraints/mg_evb_flow.sdc
FLOORPLAN_INPUTS := $(STAMPS)/synth.hash flow/floorplan.tcl flow/scan_replace.tcl \
                    flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     := $(STAMPS)/floorplan.hash flow/scan_stitch.tcl flow/io_pins.tcl \
                    flow/placement_padding.tcl flow/global_connect.tcl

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

# The run-time SRAM views drop the 0.04 ns slew limit on the address and mask
# pins, which stops repair at the slow corner, and give every input pin a gate
# area so that antenna repair protects it.
views: $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/$(SRAM).lef: $(SRAM_REF)/lef/$(SRAM).lef
	mkdir -p $(@D)
	awk '/^ *PIN /{pin = 1} /^ *END /{pin = 0} {print} \
	     pin && /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# Each stage reruns when the content of its inputs changes, whatever the
# file dates.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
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

# The test command of the README: the bench, coverage and mutants, the flow
# through global placement, the placed-design gate with its bad cases, and
# the early sign-off run on the placed database.
ci:
	scripts/ci_steps.sh \
	  "function=$(MAKE) --no-print-directory function" \
	  "place=$(MAKE) --no-print-directory ci-place" \
	  "gate=$(MAKE) --no-print-directory check-floorplan FLOW_CI=1" \
	  "gate_cases=$(MAKE) --no-print-directory check-floorplan-cases FLOW_CI=1" \
	  "early=signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_ODB) --out build/signoff/early -j $(NUM_CORES)"
