flat_dir := $(CURDIR)/build/flat

# final netlists, and the parasitics that sign-off extracts for each level at each corner
FLAT_TOP_NETLIST ?= $(call results,$(top))/6_final.v
FLAT_BANK_NETLIST ?= $(call results,$(bank))/6_final.v
FLAT_TOP_SPEF_SLOW ?= $(CURDIR)/build/signoff/$(top)/parasitics/SS.spef
FLAT_TOP_SPEF_FAST ?= $(CURDIR)/build/signoff/$(top)/parasitics/FF.spef
FLAT_BANK_SPEF_SLOW ?= $(CURDIR)/build/signoff/$(bank)/parasitics/SS.spef
FLAT_BANK_SPEF_FAST ?= $(CURDIR)/build/signoff/$(bank)/parasitics/FF.spef
# 0 for netlists without a clock tree, which are then timed with ideal clocks
FLAT_TREE_BUILT ?= 1

flat_inputs = FLAT_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLAT_TREE_BUILT=$(FLAT_TREE_BUILT) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
	FLAT_BANK_SPEF_SLOW=$(FLAT_BANK_SPEF_SLOW) FLAT_BANK_SPEF_FAST=$(FLAT_BANK_SPEF_FAST)

# setup and hold across the partition pins, in both modes at the slow and fast corners
.PHONY: flat-timing
flat-timing:
	@$(flat_inputs) FLAT_OUT=$(flat_dir)/timing bash scripts/flat_timing.sh

# One session on a spoiled input, which must be rejected for the reason given.
# $(1) case, $(2) spoiled input, $(3) reason
flat_bad = rm -rf $(flat_dir)/bad/$(1) && \
	if $(flat_inputs) $(2) FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(flat_dir)/bad/$(1) \
		bash scripts/flat_timing.sh > $(flat_dir)/bad/$(1).log 2>&1; then \
		cat $(flat_dir)/bad/$(1).log; echo "flat timing accepted $(1)"; false; \
	elif grep -q "^FAIL: .*$(3)" $(flat_dir)/bad/$(1)/func_slow.log; then \
		echo "$(1): $$(grep -m 1 "^FAIL: .*$(3)" $(flat_dir)/bad/$(1)/func_slow.log)"; \
	else \
		cat $(flat_dir)/bad/$(1).log; echo "flat timing rejected $(1) for another reason"; false; \
	fi

# a missing partition SPEF, a partition netlist with a net cut, and constraints with a hold uncertainty that the
# paths inside the partitions miss
.PHONY: flat-timing-bad
flat-timing-bad:
	@mkdir -p $(flat_dir)/bad
	@rm -f $(flat_dir)/bad/absent.spef
	@$(call flat_bad,missing_spef,FLAT_BANK_SPEF_SLOW=$(flat_dir)/bad/absent.spef,missing file)
	@sed -f tests/cases/flat_bank_cut.sed $(FLAT_BANK_NETLIST) > $(flat_dir)/bad/smem_bank_cut.v
	@if cmp -s $(FLAT_BANK_NETLIST) $(flat_dir)/bad/smem_bank_cut.v; then \
		echo "tests/cases/flat_bank_cut.sed cut nothing in $(FLAT_BANK_NETLIST)"; false; \
	fi
	@$(call flat_bad,net_cut,FLAT_BANK_NETLIST=$(flat_dir)/bad/smem_bank_cut.v,load pins have no driver)
	@sed -f tests/cases/flat_hold_spoil.sed constraints/$(top).func.sdc > $(flat_dir)/bad/$(top).func.sdc
	@$(call flat_bad,hold_spoiled,FLAT_SDC_DIR=$(flat_dir)/bad,hold endpoints have negative slack on paths inside the partitions)

# cell counts, SLVT share, partition utilization and die sizes of both levels
SIZE_TOP_ODB ?= $(call results,$(top))/6_final.odb
SIZE_BANK_ODB ?= $(call results,$(bank))/6_final.odb

.PHONY: size-figures
size-figures:
	@mkdir -p $(flat_dir)
	@SIZE_TOP_ODB=$(SIZE_TOP_ODB) SIZE_BANK_ODB=$(SIZE_BANK_ODB) \
		openroad -exit -no_init -no_splash -threads 1 scripts/size_figures.tcl > $(flat_dir)/size.log 2>&1; \
		status=$$?; grep -v '^\[INFO' $(flat_dir)/size.log; exit $$status
