# ============================================================================
# antenna.mk  Antenna diode ECO on the released layout
# ============================================================================
ANTENNA        ?= $(dir $(FLOW))antenna
ANTENNA_START  ?= $(FLOW)/final.odb
ANTENNA_SDC    := SDC_FUNC=$(SDC) SDC_SHIFT=$(SDC_SHIFT) SDC_CAPTURE=$(SDC_CAPTURE)

.PHONY: antenna-eco antenna-layout strict-antenna test-strict-antenna

antenna-eco: $(ANTENNA)/antenna.odb

# Everything that sign-off and the hand-off read from the ECO
antenna-layout: $(ANTENNA)/antenna.gds $(ANTENNA)/antenna_slow.spef

$(ANTENNA):
	@mkdir -p $@

# ----------------------------------------------------------------------------
# Diodes and routing
# ----------------------------------------------------------------------------
$(ANTENNA)/antenna.stamp: FORCE | $(ANTENNA) $(ANTENNA_START)
	@flow/stamp.sh $@ $(ANTENNA_START) eco/antenna/antenna.tcl $(COMMON)

$(ANTENNA)/antenna.odb: $(ANTENNA)/antenna.stamp
	@echo "== antenna"
	@start=$$(date +%s); \
	if ! FLOW_DIR=$(ANTENNA) ANTENNA_START=$(ANTENNA_START) THREADS=$(ROUTE_THREADS) \
	        QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) eco/antenna/antenna.tcl > $(ANTENNA)/antenna.log 2>&1; then \
	    tail -n 40 $(ANTENNA)/antenna.log; \
	    echo "antenna failed, see $(ANTENNA)/antenna.log"; \
	    exit 1; \
	fi; \
	echo "antenna took $$(( $$(date +%s) - start )) s"
	@head -20 $(ANTENNA)/antenna.rpt

$(ANTENNA)/antenna.def $(ANTENNA)/antenna.v: $(ANTENNA)/antenna.odb

# ----------------------------------------------------------------------------
# Parasitics and timing of every mode and corner
# ----------------------------------------------------------------------------
$(ANTENNA)/antenna_slow.spef: $(ANTENNA)/antenna.odb $(SDC_ALL) $(SDC_SHIFT) $(SDC_CAPTURE) flow/extract.tcl
	@echo "== antenna extract"
	@FLOW_DIR=$(ANTENNA) EXTRACT_INPUT=$(ANTENNA)/antenna.odb EXTRACT_NAME=antenna THREADS=$(ROUTE_THREADS) \
	    $(ANTENNA_SDC) $(OPENROAD_RUN) flow/extract.tcl > $(ANTENNA)/extract.log 2>&1 \
	    || { tail -n 40 $(ANTENNA)/extract.log; exit 1; }
	@cat $(ANTENNA)/antenna_timing.rpt

$(ANTENNA)/antenna_typ.spef $(ANTENNA)/antenna_fast.spef: $(ANTENNA)/antenna_slow.spef

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------
# The same seal ring, bond pads and fill as the released GDS. The DEF has no
# recipe of its own, so make would judge it by its date from before the ECO
# ran again; the database stands beside it.
$(ANTENNA)/antenna.gds: $(ANTENNA)/antenna.odb $(ANTENNA)/antenna.def $(FLOW)/sealring.gds $(FLOW)/bondpad_70x70.gds flow/gds.py
	@echo "== antenna gds"
	@$(KLAYOUT_RUN) -r flow/gds.py -rd design=$(abspath $(ANTENNA)/antenna.def) \
	    -rd sealring=$(abspath $(FLOW)/sealring.gds) -rd bondpad=$(abspath $(FLOW)/bondpad_70x70.gds) \
	    -rd output=$(abspath $@) -rd report=$(abspath $(ANTENNA)/gds.rpt) > $(ANTENNA)/gds.log 2>&1 \
	    || { tail -n 20 $(ANTENNA)/gds.log; rm -f $@; exit 1; }
	@cat $(ANTENNA)/gds.rpt

# ----------------------------------------------------------------------------
# Stricter antenna deck
# ----------------------------------------------------------------------------
# The kit's deck without credit for a driver that only a higher metal joins;
# about half an hour on the chip


strict-antenna: $(ANTENNA)/antenna.gds
	$(MAKE) --no-print-directory own-strict-antenna OWN_LAYOUT=$(ANTENNA)/antenna

# Reports that the check must refuse; give RELEASED_GDS to also run the deck
# on a layout with gates over the limit
test-strict-antenna:
	tests/scripts/strict_antenna_bad_input.sh $(RELEASED_GDS)
