# ============================================================================
# banks.mk  Register-bank list of the clock-tree database
# ============================================================================
# BANK_LIST_DATABASE may name another clock-tree database of the same RTL,
# and BANK_LIST_RUN names its run in the table
BANK_LIST_DATABASE ?= $(FLOW)/cts.odb
BANK_LIST_RUN      ?=

.PHONY: bank-list test-bank-list

# ----------------------------------------------------------------------------
# Bank list and its table in the plan
# ----------------------------------------------------------------------------
bank-list: $(BANK_LIST_DATABASE)
	scripts/register_banks --rtl $(RTL_DIR) --database $(BANK_LIST_DATABASE) --sdc $(SDC) \
	    --out $(dir $(FLOW))checks/register_banks --rst doc/register_banks.rst \
	    $(if $(BANK_LIST_RUN),--source "$(BANK_LIST_RUN)")

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The case without a clock tree reads the placed database
test-bank-list: $(FLOW)/synth.v $(FLOW)/place.odb
	tests/scripts/register_banks_bad_input.sh $(FLOW)/synth.v $(FLOW)/place.odb $(RTL_DIR)

# ----------------------------------------------------------------------------
# Clock latency of each root and its leaf subtrees
# ----------------------------------------------------------------------------
# LATENCY_DATABASE and LATENCY_SPEF may name a routed database and its
# extracted wires; one report a corner
LATENCY_DATABASE ?= $(FLOW)/cts.odb
LATENCY_SPEF     ?=

.PHONY: clock-latency

clock-latency: $(LATENCY_DATABASE)
	@mkdir -p $(dir $(FLOW))checks
	for corner in slow fast; do \
	    LATENCY_DATABASE=$(LATENCY_DATABASE) LATENCY_SPEF=$(subst CORNER,$$corner,$(LATENCY_SPEF)) \
	    LATENCY_CORNER=$$corner LATENCY_REPORT=$(dir $(FLOW))checks/clock_latency_$$corner.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_latency.tcl || exit 1; \
	done
