# ============================================================================
# flat.mk : flat timing across the hierarchy, and its bad inputs
# ============================================================================
# The check judges the final databases of both levels and builds neither.
# The FLAT_ settings point it at other databases, such as a trial top.

FLAT_TILE_ODB  ?= $(BUILD)/dbe_tile/final.odb
FLAT_TILE_SPEF ?= $(BUILD)/dbe_tile/final.spef
FLAT_TOP_ODB   ?= $(BUILD)/dbe_top/final.odb
FLAT_TOP_SPEF  ?= $(BUILD)/dbe_top/final.spef
FLAT_WORK      ?= $(BUILD)/checks_flat
FLAT_FAULTS     = $(FLAT_WORK)/faults

FLAT_TIMING = python3 flow/checks/flat_timing.py --tile-odb $(FLAT_TILE_ODB) --tile-spef $(FLAT_TILE_SPEF) \
  --top-odb $(FLAT_TOP_ODB)

.PHONY: check-flat check-flat-faults flat-netlists

check-flat:
	$(FLAT_TIMING) --top-spef $(FLAT_TOP_SPEF) --work $(FLAT_WORK)

flat-netlists:
	$(FLAT_TIMING) --top-spef $(FLAT_TOP_SPEF) --work $(FLAT_WORK) --netlists

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each sed script edits a copy of the top's netlist and SPEF, whose names it
# keeps in step, or of its constraints. The check at SS must fail with the
# line that the script names after '# expect:' (expect_failure of sim.mk).
# No open item excuses a fault.

FLAT_TOP_FAULTS := $(basename $(notdir $(wildcard tests/faults/flat_top_*.sed)))
FLAT_SDC_FAULTS := $(basename $(notdir $(wildcard tests/faults/flat_sdc_*.sed)))

check-flat-faults: $(addprefix flat-fault-,$(FLAT_TOP_FAULTS) $(FLAT_SDC_FAULTS))

# Fault, input file, edited copy
define flat_edit
	sed -f tests/faults/$(1).sed $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "tests/faults/$(1).sed changed nothing in $(2)"; exit 1; fi
endef

$(addprefix flat-fault-,$(FLAT_TOP_FAULTS)): flat-fault-%: flat-netlists
	rm -rf $(FLAT_FAULTS)/$* && mkdir -p $(FLAT_FAULTS)/$*
	$(call flat_edit,$*,$(FLAT_WORK)/dbe_top.v,$(FLAT_FAULTS)/$*/dbe_top.v)
	$(call flat_edit,$*,$(FLAT_TOP_SPEF),$(FLAT_FAULTS)/$*/dbe_top.spef)
	$(call expect_failure,tests/faults/$*.sed,$(FLAT_FAULTS)/$*/check.log,\
	  $(FLAT_TIMING) --corner SS --pending /dev/null --work $(FLAT_FAULTS)/$* \
	    --top-netlist $(FLAT_FAULTS)/$*/dbe_top.v --top-spef $(FLAT_FAULTS)/$*/dbe_top.spef)

$(addprefix flat-fault-,$(FLAT_SDC_FAULTS)): flat-fault-%: flat-netlists
	rm -rf $(FLAT_FAULTS)/$* && mkdir -p $(FLAT_FAULTS)/$*
	$(call flat_edit,$*,constraints/dbe_top_func.sdc,$(FLAT_FAULTS)/$*/dbe_top_func.sdc)
	$(call expect_failure,tests/faults/$*.sed,$(FLAT_FAULTS)/$*/check.log,\
	  $(FLAT_TIMING) --corner SS --pending /dev/null --work $(FLAT_FAULTS)/$* \
	    --top-netlist $(FLAT_WORK)/dbe_top.v --top-spef $(FLAT_TOP_SPEF) --sdc $(FLAT_FAULTS)/$*/dbe_top_func.sdc)
