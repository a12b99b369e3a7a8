# ============================================================================
# backend.mk  Clock tree, routing, ECO, finishing and stream-out stages
# ============================================================================
# The scan stage, where the flow has one, hands its database to the tree
CTS_INPUT     ?= $(if $(wildcard flow/scan.tcl),$(FLOW)/scan.odb,$(FLOW)/place.odb)
SDC_SHIFT     ?= $(dir $(SDC))shift.sdc
SDC_CAPTURE   ?= $(dir $(SDC))capture.sdc
ROUTE_THREADS ?= 8
KLAYOUT       ?= klayout
KIT_KLAYOUT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN   := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz

.PHONY: cts route eco finish extract gds

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
cts: $(FLOW)/cts.odb

$(FLOW)/cts.stamp: FORCE | $(CTS_INPUT)
	@flow/stamp.sh $@ $(CTS_INPUT) $(sort $(SDC_ALL) $(SDC_SHIFT) $(SDC_CAPTURE)) flow/cts.tcl $(COMMON)

$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(call run_stage,cts,CTS_INPUT=$(CTS_INPUT) SDC_FUNC=$(SDC) SDC_SHIFT=$(SDC_SHIFT) SDC_CAPTURE=$(SDC_CAPTURE) $(OPENROAD_RUN) flow/cts.tcl)
	@cat $(FLOW)/cts.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
route: $(FLOW)/route.odb

$(FLOW)/route.stamp: FORCE | $(FLOW)/cts.odb
	@flow/stamp.sh $@ $(FLOW)/cts.odb $(SDC_ALL) flow/route.tcl $(COMMON)

$(FLOW)/route.odb: $(FLOW)/route.stamp
	$(call run_stage,route,THREADS=$(ROUTE_THREADS) SDC_FUNC=$(SDC) $(OPENROAD_RUN) flow/route.tcl)
	@cat $(FLOW)/route.rpt

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
eco: $(FLOW)/eco.odb

$(FLOW)/eco.stamp: FORCE | $(FLOW)/route.odb
	@flow/stamp.sh $@ $(FLOW)/route.odb $(sort $(SDC_ALL) $(SDC_SHIFT) $(SDC_CAPTURE)) flow/eco.tcl flow/extract.tcl flow/spef_opens.py flow/order_wires.py $(COMMON)

$(FLOW)/eco.odb: $(FLOW)/eco.stamp
	$(call run_stage,eco,THREADS=$(ROUTE_THREADS) SDC_FUNC=$(SDC) SDC_SHIFT=$(SDC_SHIFT) SDC_CAPTURE=$(SDC_CAPTURE) $(OPENROAD_RUN) flow/eco.tcl)
	@cat $(FLOW)/eco.rpt

# ----------------------------------------------------------------------------
# Final database, DEF and picture
# ----------------------------------------------------------------------------
finish: $(FLOW)/final.odb

$(FLOW)/finish.stamp: FORCE | $(FLOW)/eco.odb
	@flow/stamp.sh $@ $(FLOW)/eco.odb flow/finish.tcl $(COMMON)

# The picture needs the GUI library, which draws off-screen here
$(FLOW)/final.odb: $(FLOW)/finish.stamp
	$(call run_stage,finish,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/finish.tcl)
	@cat $(FLOW)/finish.rpt

$(FLOW)/final.def: $(FLOW)/final.odb

# ----------------------------------------------------------------------------
# Parasitics of the final database
# ----------------------------------------------------------------------------
# One SPEF a corner, as sign-off extracts them, and every mode timed on them
extract: $(FLOW)/final_slow.spef

$(FLOW)/extract.stamp: FORCE | $(FLOW)/final.odb
	@flow/stamp.sh $@ $(FLOW)/final.odb $(sort $(SDC_ALL) $(SDC_SHIFT) $(SDC_CAPTURE)) flow/extract.tcl flow/spef_opens.py $(COMMON)

$(FLOW)/final_slow.spef: $(FLOW)/extract.stamp
	$(call run_stage,extract,THREADS=$(ROUTE_THREADS) SDC_FUNC=$(SDC) SDC_SHIFT=$(SDC_SHIFT) SDC_CAPTURE=$(SDC_CAPTURE) $(OPENROAD_RUN) flow/extract.tcl)
	@cat $(FLOW)/final_timing.rpt

$(FLOW)/final_typ.spef $(FLOW)/final_fast.spef: $(FLOW)/final_slow.spef

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------
gds: $(FLOW)/final.gds

# Seal ring for the die that the DEF gives, and the kit's bond pad, both from
# the kit's own generators
$(FLOW)/sealring.gds: $(FLOW)/final.def
	@side=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	              /^DIEAREA/ { print ($$7 - $$3) / unit; exit }' $<); \
	if [ -z "$$side" ]; then echo "no DIEAREA in $<"; exit 1; fi; \
	$(KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(FLOW)/sealring.log 2>&1 \
	    || { tail -n 20 $(FLOW)/sealring.log; exit 1; }

$(FLOW)/bondpad_70x70.gds:
	@$(KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/bondpad.py \
	    -rd diameter=70.0 -rd shape=square -rd output=$(abspath $@) > $(FLOW)/bondpad.log 2>&1 \
	    || { tail -n 20 $(FLOW)/bondpad.log; exit 1; }

$(FLOW)/final.gds: $(FLOW)/final.def $(FLOW)/sealring.gds $(FLOW)/bondpad_70x70.gds flow/gds.py
	$(call run_stage,gds,$(KLAYOUT_RUN) -r flow/gds.py -rd design=$(abspath $(FLOW)/final.def) \
	    -rd sealring=$(abspath $(FLOW)/sealring.gds) -rd bondpad=$(abspath $(FLOW)/bondpad_70x70.gds) \
	    -rd output=$(abspath $@) -rd report=$(abspath $(FLOW)/gds.rpt))
	@cat $(FLOW)/gds.rpt
