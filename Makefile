FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
ATOMIC_LANES ?= 4
# stage of the partition that the top's flow views come from: final (the routed partition, as for sign-off and the
# top's GDS), cts to start the top before the partition is routed, or place for synthesis alone
BANK_VIEWS ?= final

# eight threads for one run, four each when make runs two side by side
jobs := $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS)))
NUM_CORES ?= $(if $(filter -j%,$(MAKEFLAGS)),$(if $(filter 1,$(jobs)),8,4),8)

# Detailed routing is most of a level's run and runs alone beside small jobs, so it takes twelve threads, pinned,
# since its result can depend on the thread count. The top's, three hours at twelve, runs with nothing beside it
# at fourteen.
ROUTE_CORES := 12
TOP_ROUTE_CORES := 14

# The platform sets DONT_USE_CELLS itself, so only the command line can add to it. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

bank := smem_bank
top := knoll_smem

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	ATOMIC_LANES=$(ATOMIC_LANES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
placed = $(call results,$(1))/3_6_place_repair_timing.odb

# An own script in a session with the level's flow settings. The settings name the scripts folder relative to the
# flow's home.
openroad = $(call orfs,$(1),vars) >/dev/null && \
	. $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh && \
	cd $(FLOW_HOME) && \
	$(2) openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(3)

# stage inputs
bank_rtl := $(wildcard rtl/smem_bank*.sv rtl/smem_ecc_*.sv rtl/smem_alu.sv rtl/smem_sram_*.sv rtl/smem_clk_gate.sv)
top_rtl := $(wildcard rtl/*.sv)
synth_inputs = constraints/$(1).func.sdc constraints/$(1).flow.sdc flow/$(1)/config.mk flow/common/synth_keep.tcl
floorplan_inputs = flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $(wildcard flow/common/*.tcl)
place_inputs = flow/$(1)/config.mk $(wildcard flow/common/*.tcl)
settings = ATOMIC_LANES=$(ATOMIC_LANES) DONT_USE_CELLS=$(DONT_USE_CELLS)

# A stage is redone when the sha256 of its inputs, its settings and the stage before it differs from the one
# recorded when it last ran. File dates play no part. RESTAMP=1 records the present inputs of built stages without
# running them, for an edit that cannot change their result (a comment, or a line that the level never reaches).
# $(1) target, $(2) block, $(3) stage, $(4) stage before, $(5) inputs, $(6) command, $(7) result
define stage
.PHONY: $(1)
$(1):
	@mkdir -p $(BUILD)/$(2)
	@{ $(if $(4),cat $(BUILD)/$(2)/$(4).sha256;) sha256sum $(5); echo '$(settings)'; } \
		| sha256sum > $(BUILD)/$(2)/$(3).want
	@if cmp -s $(BUILD)/$(2)/$(3).want $(BUILD)/$(2)/$(3).sha256 && test -f $(7); then \
		echo "$(2) $(3): inputs unchanged"; \
	elif test -n "$(RESTAMP)" && test -f $(7); then \
		echo "$(2) $(3): inputs recorded, not run"; \
		mv $(BUILD)/$(2)/$(3).want $(BUILD)/$(2)/$(3).sha256; \
	else \
		rm -f $(BUILD)/$(2)/$(3).sha256 && \
		$(6) && \
		mv $(BUILD)/$(2)/$(3).want $(BUILD)/$(2)/$(3).sha256; \
	fi
endef

synth_targets = do-yosys-canonicalize do-yosys do-1_synth
place_targets = do-place do-3_6_place_repair_timing
route_targets = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed level (flow/eco), from the route stage's result with fill cells (5_3_fillcell.odb) to the
# 5_route.odb that the final stage reads. Its scripts lie outside the floorplan and placement inputs.
eco_inputs := $(sort $(wildcard flow/eco/*.tcl))
eco = ($(call openroad,$(1),ECO_IN=$(2) ECO_SDC=$(call results,$(1))/5_route.sdc \
	ECO_SPEF=$(BUILD)/$(1)/eco.spef ECO_SWAPS=$(BUILD)/$(1)/eco_swaps.tsv,$(CURDIR)/flow/eco/slew_vt.tcl) \
	> $(BUILD)/$(1)/eco.log) && ($(call openroad,$(1),ECO_IN=$(2) \
	ECO_SWAPS_IN=$(BUILD)/$(1)/eco_swaps.tsv ECO_OUT=$(call results,$(1))/5_route.odb,$(CURDIR)/flow/eco/slew_vt.tcl) \
	>> $(BUILD)/$(1)/eco.log)

# The top's ECO swaps cells for twins of another threshold voltage (scripts/eco_top.tcl), so that the routing
# stands: the layout flattened and extracted as sign-off reads it, the swaps for slew, setup and hold chosen on that
# reading with the flow's constraints, and applied to the routed database. Cells that need new wires are
# added before detailed routing, in the hold stage.
top_eco_inputs := scripts/eco_top.tcl scripts/flat_spef.tcl constraints/knoll_smem.flow.sdc constraints/knoll_smem.func.sdc
top_eco_step = ($(call openroad,$(top),ECO_STEP=$(1) ECO_IN=$(call results,$(top))/$(2) \
	ECO_OUT=$(call results,$(top))/$(3) ECO_SDC=$(CURDIR)/constraints/$(top).flow.sdc \
	ECO_SPEF=$(BUILD)/$(top)/eco_top.spef ECO_SWAPS=$(BUILD)/$(top)/eco_swaps.tsv,$(CURDIR)/scripts/eco_top.tcl) \
	> $(BUILD)/$(top)/eco_top_$(1).log 2>&1 || { tail -5 $(BUILD)/$(top)/eco_top_$(1).log; false; })
top_eco = $(call top_eco_step,flatten,5_3_fillcell.odb,5_4_eco_flat.def) && \
	$(call top_eco_step,extract,5_4_eco_flat.def,5_4_eco_flat.odb) && \
	$(call top_eco_step,swaps,5_4_eco_flat.odb,) && \
	$(call top_eco_step,apply,5_3_fillcell.odb,5_route.odb)

# Clock fixes, slew and hold repair of the globally routed top (scripts/hold_repair.tcl): the clock fixes at the slow
# corner, slew and hold repair with both corners and the flow's constraints, then the fast and the slow corner alone
# for the control clock's paths, the shift mode's output ports, and setup repair of what the buffers slowed, from
# the flow's result kept as 5_1_grt_flow.odb to the 5_1_grt.odb that detailed routing reads; the slow corner is
# reported after. Margins: hold 10 ps in the
# functional sessions, as on the build of run top_route_3, where detailed routing then took up to 25 ps of it: on a
# trial build 35 ps left 16,557 endpoints to repair and 15 ps 6,837, at about 25 endpoints a minute, so the ECO's
# swaps take what routing takes; 25 ps more (35 ps) at the registers of hold_extra_regs, whose paths lost about
# 30 ps from global route to the routed layout on the build of run top_route_4 (scripts/hold_repair.tcl); 20 ps
# for the control clock's paths at FF, where flat timing read 0.5 ps short into the partitions on that build;
# 25 ps at the ports in the shift mode; slew 40%, capacitance 30%.
hold_extra_regs := u_port_out_rmt/* u_err_collect.* u_clk_rst.*
hold_inputs := scripts/hold_repair.tcl scripts/clock_fixes.tcl flow/knoll_smem/parasitics.tcl \
	constraints/knoll_smem.flow.sdc constraints/knoll_smem.func.sdc constraints/knoll_smem.shift.sdc
hold_step = ($(call openroad,$(1),HOLD_STEP=$(2) $(3) HOLD_REPORTS=$(BUILD)/$(1),\
	$(CURDIR)/scripts/hold_repair.tcl) > $(BUILD)/$(1)/hold_$(2).log 2>&1 || { tail -5 $(BUILD)/$(1)/hold_$(2).log; false; })
hold_results = $(call results,$(1))/5_1_grt_$(2).odb
hold = $(call hold_step,$(1),clock,CORNERS=slow HOLD_IN=$(call results,$(1))/5_1_grt_flow.odb \
	HOLD_SDC=$(call results,$(1))/5_1_grt.sdc HOLD_OUT=$(call hold_results,$(1),clock)) && \
	$(call hold_step,$(1),both,HOLD_IN=$(call hold_results,$(1),clock) HOLD_SDC=$(call results,$(1))/5_1_grt.sdc \
	HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=10 HOLD_SLEW_MARGIN=40 HOLD_CAP_MARGIN=30 \
	HOLD_EXTRA_REGS='$(hold_extra_regs)' HOLD_EXTRA_MARGIN=25 \
	HOLD_OUT=$(call hold_results,$(1),both)) && \
	$(call hold_step,$(1),fast,CORNERS=fast HOLD_IN=$(call hold_results,$(1),both) \
	HOLD_SDC=$(CURDIR)/constraints/$(1).flow.sdc HOLD_MARGIN=20 HOLD_BUFFER_PERCENT=8 \
	HOLD_OUT=$(call hold_results,$(1),fast)) && \
	$(call hold_step,$(1),slow,CORNERS=slow HOLD_IN=$(call hold_results,$(1),fast) \
	HOLD_SDC=$(CURDIR)/constraints/$(1).flow.sdc HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=8 \
	HOLD_OUT=$(call hold_results,$(1),slow)) && \
	$(call hold_step,$(1),shift,HOLD_IN=$(call hold_results,$(1),slow) \
	HOLD_SDC=$(CURDIR)/constraints/$(1).shift.sdc HOLD_MARGIN=25 HOLD_BUFFER_PERCENT=8 \
	HOLD_OUT=$(call hold_results,$(1),shift)) && \
	$(call hold_step,$(1),setup,HOLD_IN=$(call hold_results,$(1),shift) HOLD_SDC=$(call results,$(1))/5_1_grt.sdc \
	HOLD_OUT=$(call results,$(1))/5_1_grt.odb) && \
	$(call hold_step,$(1),report,CORNERS=slow HOLD_IN=$(call results,$(1))/5_1_grt.odb \
	HOLD_SDC=$(CURDIR)/constraints/$(1).flow.sdc)

# The flow's clock tree starts from 3_place.odb, which it copies from before the timing repair after placement.
take_repair = cp $(call placed,$(1)) $(call results,$(1))/3_place.odb

bank-synth:
bank-floorplan: bank-synth
bank-place: bank-floorplan
bank-cts: bank-place
bank-grt: bank-cts
bank-route: bank-grt
bank-eco: bank-route
bank-final: bank-eco
bank-abstract: bank-$(BANK_VIEWS)
$(eval $(call stage,bank-synth,$(bank),synth,,$(bank_rtl) $(call synth_inputs,$(bank)),\
	$(call orfs,$(bank),$(synth_targets)),$(call results,$(bank))/1_synth.odb))
$(eval $(call stage,bank-floorplan,$(bank),floorplan,synth,$(call floorplan_inputs,$(bank)),\
	$(call orfs,$(bank),do-floorplan),$(call results,$(bank))/2_floorplan.odb))
$(eval $(call stage,bank-place,$(bank),place,floorplan,$(call place_inputs,$(bank)),\
	$(call orfs,$(bank),$(place_targets)) && $(call take_repair,$(bank)),$(call placed,$(bank))))
$(eval $(call stage,bank-cts,$(bank),cts,place,$(call place_inputs,$(bank)),\
	$(call orfs,$(bank),do-cts),$(call results,$(bank))/4_cts.odb))
$(eval $(call stage,bank-grt,$(bank),grt,cts,$(call place_inputs,$(bank)),\
	$(call orfs,$(bank),do-grt),$(call results,$(bank))/5_1_grt.odb))
$(eval $(call stage,bank-route,$(bank),route,grt,$(call place_inputs,$(bank)),\
	$(call orfs,$(bank),$(route_targets) NUM_CORES=$(ROUTE_CORES)),$(call results,$(bank))/5_route.odb))
$(eval $(call stage,bank-eco,$(bank),eco,route,$(eco_inputs),$(call eco,$(bank),$(call results,$(bank))/5_3_fillcell.odb),$(call results,$(bank))/5_route.odb))
$(eval $(call stage,bank-final,$(bank),final,eco,$(call place_inputs,$(bank)),\
	$(call orfs,$(bank),do-finish) && $(call orfs,$(bank),do-gds),$(call results,$(bank))/6_final.gds))

# Timing views and abstract of the partition, one corner per session. The views are written without the port
# driver, which the timing model would count into every arc. The top's flow is laid out against the routed
# partition's views (BANK_VIEWS = final): the top's clock trunk balanced against the clock-tree stage's views put
# the partitions 17 ps early at the slow corner against the routed ones, and their abstract left free a strip that
# the routed one obstructs. BANK_VIEWS = cts starts the top before the partition is routed; CI synthesizes the top
# against views of the placed partition (BANK_VIEWS = place), whose clock tree is not built, so their timing
# serves synthesis only. Sign-off, flat timing and the top's GDS take the routed partition's views (bank-views, in
# final/).
bank_view_odb = $(call results,$(bank))/$(if $(filter place,$(1)),3_6_place_repair_timing,$(if \
	$(filter cts,$(1)),4_cts,6_final)).odb
bank_view_spef = $(if $(filter final,$(1)),ABSTRACT_SPEF=$(call results,$(bank))/6_final.spef)
bank_views = $(foreach corner,slow typical fast,$(call results,$(bank))/$(bank)_$(corner).lib)
bank_view_sdc = $(BUILD)/$(bank)/views.sdc
bank_final_views = $(call results,$(bank))/final
# $(1) corner, $(2) stage, $(3) folder
abstract = $(call openroad,$(bank),CORNERS=$(1) ABSTRACT_ODB=$(call bank_view_odb,$(2)) $(call bank_view_spef,$(2)) \
	FUNCTIONAL_SDC=$(bank_view_sdc) ABSTRACT_DIR=$(3),$(CURDIR)/flow/common/abstract.tcl) \
	> $(BUILD)/$(bank)/abstract_$(2)_$(1).log
abstracts = sed '/set_driving_cell/d' constraints/$(bank).func.sdc > $(bank_view_sdc) && mkdir -p $(2) && \
	($(call abstract,slow,$(1),$(2))) && ($(call abstract,typical,$(1),$(2))) && ($(call abstract,fast,$(1),$(2)))
$(eval $(call stage,bank-abstract,$(bank),abstract,$(BANK_VIEWS),flow/common/abstract.tcl constraints/$(bank).func.sdc,\
	$(call abstracts,$(BANK_VIEWS),$(call results,$(bank))),$(call results,$(bank))/$(bank).lef))
bank-views: bank-final
$(eval $(call stage,bank-views,$(bank),views,final,flow/common/abstract.tcl constraints/$(bank).func.sdc,\
	$(call abstracts,final,$(bank_final_views)),$(bank_final_views)/$(bank).lef))

# The routed partition's abstract against the one that the top was laid out against: equal pins and size, and no
# shape of the top's own where the routed abstract obstructs more (scripts/abstract_match.py).
abstract_match = python3 scripts/abstract_match.py $(1) $(bank_final_views)/$(bank).lef \
	$(call results,$(top))/6_final.def $(lefs) $(bank_final_views)/$(bank).lef
.PHONY: abstract-match abstract-match-bad
abstract-match: bank-views
	$(call abstract_match,$(call results,$(bank))/$(bank).lef)

# The same check against a flow abstract spoiled to leave the band of the M3 pins free, which the top's wires to those
# pins enter: it must be rejected for top shapes on M3.
abstract-match-bad: bank-views
	@mkdir -p $(BUILD)/bad
	sed -f tests/cases/abstract_spoil.sed $(call results,$(bank))/$(bank).lef > $(BUILD)/bad/$(bank).lef
	@if $(call abstract_match,$(BUILD)/bad/$(bank).lef) > $(BUILD)/bad/abstract_match.log 2>&1; then \
		cat $(BUILD)/bad/abstract_match.log; echo "the abstract check accepted a spoiled abstract"; false; \
	fi
	@grep -q "^FAIL: top shapes in the routed abstract's added obstructions: .*M3" $(BUILD)/bad/abstract_match.log \
		|| { cat $(BUILD)/bad/abstract_match.log; echo "the spoiled abstract was rejected for another reason"; false; }
	@grep "^FAIL" $(BUILD)/bad/abstract_match.log

top-synth: bank-abstract
top-floorplan: top-synth
top-place: top-floorplan
top-cts: top-place
top-grt: top-cts
top-hold: top-grt
top-route: top-hold
top-eco: top-route
top-final: top-eco
$(eval $(call stage,top-synth,$(top),synth,,$(top_rtl) $(call synth_inputs,$(top)) $(call results,$(bank))/$(bank).lef,\
	$(call orfs,$(top),$(synth_targets)),$(call results,$(top))/1_synth.odb))
$(eval $(call stage,top-floorplan,$(top),floorplan,synth,$(call floorplan_inputs,$(top)),\
	$(call orfs,$(top),do-floorplan),$(call results,$(top))/2_floorplan.odb))
$(eval $(call stage,top-place,$(top),place,floorplan,$(call place_inputs,$(top)),\
	$(call orfs,$(top),$(place_targets)) && $(call take_repair,$(top)),$(call placed,$(top))))
$(eval $(call stage,top-cts,$(top),cts,place,$(call place_inputs,$(top)) $(bank_views),\
	$(call orfs,$(top),do-cts),$(call results,$(top))/4_cts.odb))
$(eval $(call stage,top-grt,$(top),grt,cts,$(call place_inputs,$(top)),\
	$(call orfs,$(top),do-grt) && cp $(call results,$(top))/5_1_grt.odb $(call results,$(top))/5_1_grt_flow.odb,\
	$(call results,$(top))/5_1_grt_flow.odb))
$(eval $(call stage,top-hold,$(top),hold,grt,$(hold_inputs),$(call hold,$(top)),$(call results,$(top))/5_1_grt.odb))
$(eval $(call stage,top-route,$(top),route,hold,$(call place_inputs,$(top)),\
	$(call orfs,$(top),$(route_targets) NUM_CORES=$(TOP_ROUTE_CORES)),$(call results,$(top))/5_route.odb))
top-final: bank-final
$(eval $(call stage,top-eco,$(top),eco,route,$(top_eco_inputs),$(top_eco),$(call results,$(top))/5_route.odb))
$(eval $(call stage,top-final,$(top),final,eco,$(call place_inputs,$(top)) $(call results,$(bank))/6_final.gds,\
	$(call orfs,$(top),do-finish) && $(call orfs,$(top),do-gds),$(call results,$(top))/6_final.gds))

# placed partition against its constraints, macros and supplies
check_placed = $(call openroad,$(bank),CHECK_ODB=$(call placed,$(bank)) \
	CHECK_SDC=$(CURDIR)/constraints/$(bank).$(1).sdc CHECK_MODE=$(1),$(CURDIR)/scripts/check_placed.tcl) \
	> $(BUILD)/$(bank)/check_$(1).log 2>&1 || { grep "FAIL\|Error" $(BUILD)/$(bank)/check_$(1).log; false; }

.PHONY: bank-check
bank-check: bank-place
	$(call check_placed,func)
	$(call check_placed,shift)
	@tail -q -n 1 $(BUILD)/$(bank)/check_func.log $(BUILD)/$(bank)/check_shift.log

# placed partition against the floorplan and scan targets
bank_targets = CHECK_ODB=$(call placed,$(bank)) CHECK_FLOORPLAN_ODB=$(call results,$(bank))/2_floorplan.odb

.PHONY: bank-targets bank-targets-bad
bank-targets: bank-place
	$(call openroad,$(bank),$(bank_targets),$(CURDIR)/scripts/check_targets.tcl)

# the same check on a spoiled copy, which it must reject
bank-targets-bad: bank-place
	@if ($(call openroad,$(bank),$(bank_targets) CHECK_CASE=$(CURDIR)/tests/cases/bank_floorplan_bad.tcl,\
		$(CURDIR)/scripts/check_targets.tcl)) > $(BUILD)/$(bank)/targets_bad.log 2>&1; then \
		cat $(BUILD)/$(bank)/targets_bad.log; echo "the target check accepted a spoiled floorplan"; false; \
	fi
	@grep "FAIL\|targets:" $(BUILD)/$(bank)/targets_bad.log

# worst paths of the placed partition
.PHONY: bank-timing
bank-timing: bank-place
	$(call openroad,$(bank),CHECK_ODB=$(call placed,$(bank)) CHECK_SDC=$(CURDIR)/constraints/$(bank).func.sdc,\
		$(CURDIR)/scripts/report_timing.tcl) > $(BUILD)/$(bank)/timing.rpt
	@grep -m 4 "^wns\|^tns\|worst slack" $(BUILD)/$(bank)/timing.rpt
	@echo "report: $(BUILD)/$(bank)/timing.rpt"

# picture of the placed partition
lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

.PHONY: bank-picture
bank-picture: bank-place
	echo 'read_db $(call placed,$(bank)); write_def $(BUILD)/$(bank)/placed.def' > $(BUILD)/$(bank)/write_def.tcl
	openroad -exit -no_init -no_splash $(BUILD)/$(bank)/write_def.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(bank)/placed.def $(BUILD)/$(bank)/placed.png $(lefs)
	@echo "picture: $(BUILD)/$(bank)/placed.png"

# sign-off's early checks on the placed partition
.PHONY: bank-early
bank-early: bank-place
	signoff run signoff/$(bank).toml --early $(call placed,$(bank))

.PHONY: flow-ci check
flow-ci: bank-check bank-targets bank-targets-bad

check:
	bash scripts/ci_checks.sh

.PHONY: model cases
model:
	$(MAKE) -C model

cases:
	python3 model/smem_ref.py --write-cases tests/cases

# top-level global route, timing and pictures
include flow/knoll_smem/top.mk

# scan shift simulation, flat timing, size figures and early IR
include $(wildcard flow/common/*.mk)

# four-state power-on simulation of the RTL
.PHONY: xcheck
xcheck:
	@FLOW_HOME=$(FLOW_HOME) XCHECK_DIR=$(CURDIR)/build/xcheck bash tests/xcheck/run.sh

# Whole sign-off: both levels to GDS, the command on each level, and the project's own scripts. A failure is
# reported and the rest still runs. Power and the drop at 1.25 times full load read the parasitics that the
# command extracts, so they come after it.
own_checks := abstract-match abstract-match-bad clocks scan-sim-bank scan-sim-top scan-sim-bad flat-timing flat-timing-bad size-figures \
	views views-bad power power-bad ir-125 ir-125-bad xcheck
.PHONY: signoff
signoff: top-final bank-views
	@status=0; \
	signoff run signoff/$(bank).toml || status=1; \
	signoff run signoff/$(top).toml || status=1; \
	for target in $(own_checks); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status
