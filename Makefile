# ============================================================================
# Makefile  Cottonwood build and physical flow
# ============================================================================
SHELL    := /bin/bash
THREADS  ?= 4
FLOW     ?= build/flow
RTL_DIR  ?= rtl
RTL      := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC      ?= $(firstword $(wildcard constraints/func.sdc) $(FLOW)/provisional.sdc)
PYTHON   ?= python3
OPENROAD ?= openroad
YOSYS    ?= yosys

export FLOW_DIR     := $(FLOW)
export FLOW_SCRIPTS := flow
export THREADS
export SDC_FILE     := $(SDC)

COMMON   := flow/common.tcl flow/settings.tcl

# A mode's SDC sources its neighbors, so all of them count as inputs
SDC_ALL  := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

.PHONY: all synth floorplan macros pdn place place-timing check-floorplan \
        test-flow flow-ci ci clean-flow FORCE test-model test-unit \
        signoff-function signoff-early test-scripts check-shift-enable

all: place

# A stage that fails leaves no output behind for the next run to trust
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call run_stage,NAME,COMMAND): runs one stage into its log, keeps its time
# in stage_times.rpt and shows the end of the log when the stage fails
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW)/$(1).log 2>&1; then \
	    tail -n 40 $(FLOW)/$(1).log; \
	    echo "$(1) failed, see $(FLOW)/$(1).log"; \
	    exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	touch $(FLOW)/stage_times.rpt; \
	sed -i '/^$(1) /d' $(FLOW)/stage_times.rpt; \
	printf '%-14s %6d s\n' $(1) $$seconds >> $(FLOW)/stage_times.rpt; \
	echo "$(1) took $$seconds s"
endef

OPENROAD_RUN := $(OPENROAD) -no_init -exit

$(FLOW):
	@mkdir -p $@

# Each stamp changes only when the content of its inputs does, so a stage
# reruns on a real change and never on a touch
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW)/synth.v

$(FLOW)/synth.stamp: FORCE | $(FLOW)
	@if [ -z "$(RTL)" ]; then echo "synth: no SystemVerilog files in $(RTL_DIR)/"; exit 1; fi
	@flow/stamp.sh $@ $(RTL) flow/synth.tcl flow/settings.tcl

$(FLOW)/synth.v: $(FLOW)/synth.stamp
	$(call run_stage,synth,RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl)
	@head -5 $(FLOW)/synth_cells.rpt

# ----------------------------------------------------------------------------
# Floorplan, macros, power grid
# ----------------------------------------------------------------------------
floorplan: $(FLOW)/floorplan.odb

$(FLOW)/floorplan.stamp: FORCE | $(FLOW)/synth.v
	@flow/stamp.sh $@ $(FLOW)/synth.v flow/floorplan.tcl $(COMMON)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)
	@cat $(FLOW)/floorplan.rpt

macros: $(FLOW)/macros.odb

$(FLOW)/macros.stamp: FORCE | $(FLOW)/floorplan.odb
	@flow/stamp.sh $@ $(FLOW)/floorplan.odb flow/macros.tcl $(COMMON)

$(FLOW)/macros.odb: $(FLOW)/macros.stamp
	$(call run_stage,macros,$(OPENROAD_RUN) flow/macros.tcl)

pdn: $(FLOW)/pdn.odb

$(FLOW)/pdn.stamp: FORCE | $(FLOW)/macros.odb
	@flow/stamp.sh $@ $(FLOW)/macros.odb flow/pdn.tcl $(COMMON)

$(FLOW)/pdn.odb: $(FLOW)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD_RUN) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(FLOW)/place.odb $(FLOW)/place.png

$(FLOW)/place.stamp: FORCE | $(FLOW)/pdn.odb
	@flow/stamp.sh $@ $(FLOW)/pdn.odb $(SDC_ALL) flow/place.tcl $(COMMON)

$(FLOW)/place.odb: $(FLOW)/place.stamp
	$(call run_stage,place,$(OPENROAD_RUN) flow/place.tcl)
	@cat $(FLOW)/place.rpt

# The picture needs the GUI library, which draws off-screen here
$(FLOW)/place.png: $(FLOW)/place.odb flow/image.tcl
	$(call run_stage,image,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl)

place-timing: $(FLOW)/place_timing.rpt

$(FLOW)/place_timing.stamp: FORCE | $(FLOW)/place.odb
	@flow/stamp.sh $@ $(FLOW)/place.odb $(SDC_ALL) flow/place_timing.tcl $(COMMON)

$(FLOW)/place_timing.rpt: $(FLOW)/place_timing.stamp
	$(call run_stage,place_timing,$(OPENROAD_RUN) flow/place_timing.tcl)
	@head -3 $(FLOW)/place_timing.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(FLOW)/place.odb
	$(PYTHON) scripts/check_floorplan.py --placed $(FLOW)/place.def \
	    --floorplan $(FLOW)/floorplan.def --settings flow/settings.tcl

test-flow: $(FLOW)/place.odb
	tests/flow/run.sh

flow-ci: place check-floorplan test-flow place-timing

# ----------------------------------------------------------------------------
# Tests and sign-off checks
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/cottonwood.toml
SIGNOFF_OUT    := build/signoff

test-model:
	$(PYTHON) -m pytest tests/model -q

test-unit:
	$(PYTHON) tests/unit/mq_coder/run.py

# Design, bench, coverage and mutants need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function

# Constraints and taps of the placed and stitched database in every mode and corner
signoff-early: $(FLOW)/scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/scan.odb --out $(SIGNOFF_OUT)/early

# The shift mode's hold cut at scan flops' D pins rests on this proof
check-shift-enable: $(FLOW)/scan.odb
	NETLIST=$(FLOW)/scan.odb $(OPENROAD_RUN) scripts/check_shift_enable.tcl

# The four-state reset check on the RTL, and each own check on its bad input
test-scripts:
	scripts/xcheck --rtl rtl --out build/dft/xcheck_rtl
	tests/scripts/xcheck_bad_input.sh
	tests/scripts/check_shift_enable_bad_input.sh $(FLOW)/scan.odb
	tests/scripts/spef_opens_bad_input.sh $(dir $(FLOW))checks/spef_opens
	tests/scripts/macro_abutment_bad_input.sh $(dir $(FLOW))checks/macro_abutment_bad

ci: test-model test-unit signoff-function flow-ci scan check-shift-enable signoff-early \
    test-scripts test-scan-doc test-strict-antenna

clean-flow:
	rm -rf $(FLOW)/*.stamp $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(FLOW)/*.rpt \
	    $(FLOW)/*.log $(FLOW)/*.png $(FLOW)/abc.constr $(FLOW)/tests

# ----------------------------------------------------------------------------
# Own checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------
# Both read the routed design with its extracted parasitics; before routing
# give HOLD_DESIGN=build/flow/cts.odb HOLD_SPEF_SLOW= HOLD_SPEF_FAST= or
# POWER_DESIGN=build/flow/synth.v POWER_SPEF= for an estimate
HOLD_DESIGN    ?= $(FLOW)/final.odb
HOLD_SPEF_SLOW ?= $(FLOW)/final_slow.spef
HOLD_SPEF_FAST ?= $(FLOW)/final_fast.spef
POWER_DESIGN   ?= $(FLOW)/final.odb
POWER_SPEF     ?= $(FLOW)/final_typ.spef

.PHONY: output-hold-loads idle-power test-checks

output-hold-loads:
	scripts/output_hold_loads --design $(HOLD_DESIGN) \
	    $(if $(HOLD_SPEF_SLOW),--spef-slow $(HOLD_SPEF_SLOW)) $(if $(HOLD_SPEF_FAST),--spef-fast $(HOLD_SPEF_FAST))

idle-power:
	scripts/idle_power --design $(POWER_DESIGN) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

test-checks: $(FLOW)/synth.v
	tests/scripts/output_hold_loads_bad_input.sh $(FLOW)/cts.odb
	tests/scripts/idle_power_bad_input.sh $(FLOW)/synth.v

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every stage to GDS, the sign-off command on the released layout, the
# antenna ECO and its sign-off on both workloads, and the own checks of what
# the command does not measure on the ECO's layout. Hours; not run in CI.
.PHONY: signoff own-checks macro-abutment test-scan-shift-timed own-scan-shift own-xcheck \
        own-edge-spread own-output-hold own-idle-power own-strict-antenna

# A failing check does not stop the others: each runs, and the target fails
# at the end if any of them did. The released layout is the antenna ECO's;
# its sign-off on both workloads runs beside its own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=
ECO_LAYOUT    := $(dir $(FLOW))antenna/antenna

signoff: antenna-layout
	@status=0; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cottonwood \
	    > $(SIGNOFF_OUT)/cottonwood.log 2>&1 & \
	main=$$!; \
	signoff run signoff/cottonwood-shift.toml -D layout=$(ECO_LAYOUT) --only power,ir \
	    --out $(SIGNOFF_OUT)/cottonwood-shift > $(SIGNOFF_OUT)/cottonwood-shift.log 2>&1 & \
	shift=$$!; \
	$(MAKE) --no-print-directory -k -j 3 own-checks OWN_LAYOUT=$(ECO_LAYOUT) || status=1; \
	wait $$shift || status=1; \
	wait $$main || status=1; \
	for run in cottonwood cottonwood-shift; do \
	    [ -f $(SIGNOFF_OUT)/$$run.log ] && echo "$$run: $$(tail -n 1 $(SIGNOFF_OUT)/$$run.log)"; \
	done; \
	exit $$status

# Each reads a final database with the parasitics extracted at its corners
OWN_LAYOUT ?= $(FLOW)/final

own-checks: own-scan-shift own-xcheck own-edge-spread own-output-hold own-idle-power own-strict-antenna

own-scan-shift: $(OWN_LAYOUT).odb $(FLOW)/scan_chains.txt $(OWN_LAYOUT)_slow.spef $(OWN_LAYOUT)_fast.spef
	scripts/scan_shift_sim --database $(OWN_LAYOUT).odb --chains $(FLOW)/scan_chains.txt \
	    --spef-slow $(OWN_LAYOUT)_slow.spef --spef-fast $(OWN_LAYOUT)_fast.spef \
	    --out build/dft/scan_shift_sim_timed

# The timed simulation's bad input needs the routed database
test-scan-shift-timed: $(FLOW)/final.odb $(FLOW)/scan_chains.txt $(FLOW)/final_slow.spef
	tests/scripts/scan_shift_sim_bad_input.sh $(FLOW)/scan.odb $(FLOW)/scan_chains.txt build/dft/scan_shift_sim_bad \
	    $(FLOW)/final.odb $(FLOW)/final_slow.spef

own-xcheck: $(FLOW)/synth.v
	scripts/xcheck --rtl rtl --netlist $(FLOW)/synth.v --out build/dft/xcheck_netlist

own-edge-spread: $(OWN_LAYOUT).odb $(FLOW)/scan_chains.txt $(OWN_LAYOUT)_fast.spef
	scripts/shift_edge_spread --design $(OWN_LAYOUT).odb --chains $(FLOW)/scan_chains.txt \
	    --spef $(OWN_LAYOUT)_fast.spef

own-output-hold: $(OWN_LAYOUT).odb $(OWN_LAYOUT)_slow.spef $(OWN_LAYOUT)_fast.spef
	scripts/output_hold_loads --design $(OWN_LAYOUT).odb \
	    --spef-slow $(OWN_LAYOUT)_slow.spef --spef-fast $(OWN_LAYOUT)_fast.spef

own-idle-power: $(OWN_LAYOUT).odb $(OWN_LAYOUT)_typ.spef
	scripts/idle_power --design $(OWN_LAYOUT).odb --spef $(OWN_LAYOUT)_typ.spef

# Sign-off's antenna check passes a gate whose driver joins only through a
# higher metal; this deck does not
own-strict-antenna: $(OWN_LAYOUT).gds
	scripts/strict_antenna --gds $(OWN_LAYOUT).gds --out build/checks/strict_antenna

# NW.b1 markers at the abutted SRAMs, by place; about an hour on the chip
macro-abutment: $(FLOW)/final.gds $(FLOW)/final.def
	scripts/macro_abutment --gds $(FLOW)/final.gds --def $(FLOW)/final.def --out build/checks/macro_abutment

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
# Stages after placement keep their rules in flow/*.mk
include $(wildcard flow/*.mk) $(wildcard eco/*/*.mk)
