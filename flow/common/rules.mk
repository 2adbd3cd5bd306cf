# ============================================================================
# rules.mk : stamps, kit setup and tool calls for every level
# ============================================================================

BUILD      := build
KIT        := $(BUILD)/kit/asap7
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 4
# Layout sessions of each level run at a thread count of their own, since
# placement and routing repeat exactly only at a fixed count: the signed-off
# tile was built at 6 threads and the top at 8.
TILE_CORES ?= 6
TOP_CORES  ?= 8
PYTHON_EXE ?= python3
export FLOW_HOME NUM_CORES PYTHON_EXE

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's files and settings, and is rewritten
# only when that hash changes, so an edit that leaves a file's content as it
# was reruns nothing.

define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$new; \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Run-time kit
# ----------------------------------------------------------------------------
# Unpacked Liberty of every corner and Vt that the levels use. Sessions read
# one corner folder each.

KIT_VTS    := RVT LVT SLVT
KIT_LIBDIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(KIT)/lib.sha: FORCE
	$(call stamp,$@,$(KIT_LIBDIR)/asap7sc7p5t_*_[RLS]*VT_[SFT][SFT]_nldm_2*,$(KIT_VTS))

$(KIT)/.done: $(KIT)/lib.sha
	rm -rf $(KIT)/lib
	for corner in SS TT FF; do \
	  mkdir -p $(KIT)/lib/$$corner; \
	  for vt in $(KIT_VTS); do \
	    for family in AO INVBUF OA SIMPLE SEQ; do \
	      src=$$(ls $(KIT_LIBDIR)/asap7sc7p5t_$${family}_$${vt}_$${corner}_nldm_2*.lib* | sort | head -1); \
	      zcat -f $$src > $(KIT)/lib/$$corner/$${family}_$${vt}.lib; \
	    done; \
	  done; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Tool calls
# ----------------------------------------------------------------------------

# openroad session: script, log file, environment settings
define openroad
	@mkdir -p $(dir $(2))
	@echo "openroad $(1) > $(2)"
	@env $(3) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# ORFS synthesis: level, output folder, extra make arguments
# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin and is kept out of the netlist.
# ORFS makes its netlist and constraints in one rule with two targets, not
# grouped, so a parallel make starts two Yosys runs on the same files, as
# the interleaved log of a make check under -j 4 showed. Its make runs
# serially, -j 1.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

define orfs_synth
	@mkdir -p $(2)/logs $(2)/reports
	rm -rf $(2)/orfs
	@echo "ORFS synthesis of $(1) > $(2)/logs/1_synth.log"
	@$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2)/orfs \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(3) \
	  synth > $(2)/logs/1_synth.log 2>&1 || { tail -30 $(2)/logs/1_synth.log; exit 1; }
	cp $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(2)/1_synth.v
	cp $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/reports/1_synth_stat.txt
endef
