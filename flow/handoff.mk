# ============================================================================
# handoff.mk  Hand-off views of the released layout and the pinout
# ============================================================================
HANDOFF         ?= $(dir $(FLOW))handoff
HANDOFF_LAYOUT  ?= $(dir $(FLOW))antenna/antenna
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift capture
HANDOFF_SDC     := $(wildcard constraints/*.sdc)
BONDPAD         := $(FLOW)/bondpad_70x70.gds
PAD_GEOMETRY    := scripts/pad_ring.py flow/gds.py $(BONDPAD)

HANDOFF_VIEWS := \
    $(HANDOFF)/cottonwood.gds \
    $(HANDOFF)/cottonwood.lef \
    $(HANDOFF)/cottonwood.v \
    $(HANDOFF)/cottonwood_pwr.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cottonwood_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cottonwood_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/cottonwood_$(mode).sdc) \
    $(HANDOFF)/pinout.rst

HANDOFF_RUN := HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_LAYOUT).odb $(OPENROAD_RUN) flow/handoff.tcl

.PHONY: handoff handoff-folder pinout test-pinout

handoff: $(HANDOFF)/manifest.txt

# Every view waits for the manifest of an earlier run to go, so that none is
# left beside views that failed to build
handoff-folder:
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/manifest.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
$(HANDOFF)/cottonwood.gds: $(HANDOFF_LAYOUT).gds | handoff-folder
	cp $< $@

$(HANDOFF)/cottonwood.lef: $(HANDOFF_LAYOUT).def $(PAD_GEOMETRY) flow/handoff_lef.py | handoff-folder
	$(PYTHON) flow/handoff_lef.py --def $(HANDOFF_LAYOUT).def --bondpad $(BONDPAD) --out $@

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
$(HANDOFF)/cottonwood.v $(HANDOFF)/cottonwood_pwr.v &: $(HANDOFF_LAYOUT).odb flow/handoff.tcl | handoff-folder
	$(call run_stage,handoff_netlist,HANDOFF_VIEW=netlist HANDOFF_CORNER=slow_1p08V_125C $(HANDOFF_RUN))

# ----------------------------------------------------------------------------
# Timing views and parasitics, one session a corner
# ----------------------------------------------------------------------------
# Each Liberty view has a session of its own, because with several corners
# loaded write_timing_model gives the fast view the slow clock-to-output
# (sign-off's closing notes). The extraction writes one SPEF a corner.
define handoff_corner
$(HANDOFF)/cottonwood_$(1).lib: $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT)_$(2).spef $(HANDOFF_SDC) flow/handoff.tcl | handoff-folder
	$$(call run_stage,handoff_$(2),HANDOFF_VIEW=liberty HANDOFF_CORNER=$(1) HANDOFF_MODE=func HANDOFF_SPEF=$(HANDOFF_LAYOUT)_$(2).spef $(HANDOFF_RUN))

$(HANDOFF)/cottonwood_$(1).spef: $(HANDOFF_LAYOUT)_$(2).spef | handoff-folder
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner),$(firstword $(subst _, ,$(corner))))))

# Constraints of each mode as sign-off reads them, clocks propagated
$(HANDOFF)/cottonwood_%.sdc: $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT)_slow.spef $(HANDOFF_SDC) flow/handoff.tcl | handoff-folder
	$(call run_stage,handoff_$*_sdc,HANDOFF_VIEW=sdc HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_LAYOUT)_slow.spef $(HANDOFF_RUN))

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------
# The table fails wherever the layout's pad order differs from the
# integration notes
$(HANDOFF)/pinout.rst: $(HANDOFF_LAYOUT).def $(PAD_GEOMETRY) scripts/pinout_table doc/integration.rst | handoff-folder
	scripts/pinout_table --def $(HANDOFF_LAYOUT).def --bondpad $(BONDPAD) --out $@

pinout: $(FLOW)/final.def $(PAD_GEOMETRY)
	scripts/pinout_table --def $(FLOW)/final.def --bondpad $(BONDPAD) --out doc/pinout.rst

test-pinout: $(FLOW)/final.def $(PAD_GEOMETRY)
	tests/scripts/pinout_table_bad_input.sh $(FLOW)/final.def $(BONDPAD) $(dir $(FLOW))checks/pinout_table_bad

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Checked on every run, so that a view emptied or removed since is caught
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) FORCE
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	    if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; status=1; fi; \
	done; \
	exit $$status
	@{ echo "design    cottonwood"; \
	   echo "database  $(HANDOFF_LAYOUT).odb"; \
	   echo "source    $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	   echo "target    make handoff FLOW=$(FLOW)"; \
	   echo; \
	   printf '%-36s %14s\n' view bytes; \
	   for view in $(HANDOFF_VIEWS); do \
	       printf '%-36s %14d\n' $$(basename $$view) $$(stat -c %s $$view); \
	   done; } > $@
	@cat $@
