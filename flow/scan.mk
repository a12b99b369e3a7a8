# ============================================================================
# scan.mk  Scan stage and scan checks, included by the Makefile
# ============================================================================
# The stage runs on the legalized placement and writes scan.odb, which the
# clock tree stage reads in place of place.odb. It adds its own repair of
# the scan enable fanout and its own legalization.

SPREAD_DESIGN ?= $(FLOW)/final.odb
SPREAD_SPEF   ?= $(FLOW)/final.spef

.PHONY: scan scan-shift-sim xcheck shift-edge-spread test-dft scan-doc test-scan-doc test-scan-doc-final

# ----------------------------------------------------------------------------
# Shift groups and chains
# ----------------------------------------------------------------------------
scan: $(FLOW)/scan.odb

$(FLOW)/scan.stamp: FORCE | $(FLOW)/place.odb
	@flow/stamp.sh $@ $(FLOW)/place.odb $(SDC_ALL) flow/scan.tcl $(COMMON)

$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(call run_stage,scan,$(OPENROAD_RUN) flow/scan.tcl)

$(FLOW)/scan_chains.txt: $(FLOW)/scan.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
scan-shift-sim: $(FLOW)/scan.odb
	scripts/scan_shift_sim --database $(FLOW)/scan.odb --chains $(FLOW)/scan_chains.txt

xcheck: $(FLOW)/synth.v
	scripts/xcheck --netlist $(FLOW)/synth.v

# Sign-off reads the routed design with its parasitics; before routing, give
# SPREAD_DESIGN=build/flow/cts.odb SPREAD_SPEF= for an estimate
shift-edge-spread: $(FLOW)/scan_chains.txt
	scripts/shift_edge_spread --design $(SPREAD_DESIGN) --chains $(FLOW)/scan_chains.txt \
	    $(if $(SPREAD_SPEF),--spef $(SPREAD_SPEF))

# Clock arrivals of the shift groups and cells of the chains, read from the
# final database in a session a corner
$(FLOW)/scan_arrivals.txt: $(FLOW)/final.odb $(FLOW)/final_fast.spef $(FLOW)/final_slow.spef \
                           $(FLOW)/scan_chains.txt scripts/scan_arrivals scripts/scan_arrivals.tcl $(SDC_ALL)
	scripts/scan_arrivals --design $(FLOW)/final.odb --chains $(FLOW)/scan_chains.txt \
	    --spef-fast $(FLOW)/final_fast.spef --spef-slow $(FLOW)/final_slow.spef --out $@

# The chain and group list with the full shift order beside it;
# SCAN_DOC_RUN names the run of the final database in the document
scan-doc: $(FLOW)/scan_chains.txt $(FLOW)/scan_arrivals.txt
	scripts/scan_chain_table --chains $(FLOW)/scan_chains.txt --arrivals $(FLOW)/scan_arrivals.txt \
	    --out doc/scan.rst --order doc/scan_order.txt $(if $(SCAN_DOC_RUN),--source "$(SCAN_DOC_RUN)")

# Without arrivals, as in CI, the check writes a stand-in from the chain list
test-scan-doc: $(FLOW)/scan_chains.txt
	tests/scripts/scan_chain_table_bad_input.sh $(FLOW)/scan_chains.txt $(dir $(FLOW))checks/scan_chain_table_bad

test-scan-doc-final: $(FLOW)/scan_chains.txt $(FLOW)/scan_arrivals.txt
	tests/scripts/scan_chain_table_bad_input.sh $(FLOW)/scan_chains.txt $(dir $(FLOW))checks/scan_chain_table_final \
	    $(FLOW)/scan_arrivals.txt

# Each check must fail on its bad input
test-dft: $(FLOW)/scan.odb test-scan-doc
	tests/scripts/xcheck_bad_input.sh
	tests/scripts/scan_shift_sim_bad_input.sh $(FLOW)/scan.odb $(FLOW)/scan_chains.txt
	tests/scripts/shift_edge_spread_bad_input.sh $(FLOW)/cts.odb
