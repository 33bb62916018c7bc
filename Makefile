# Implementation flow from RTL to routed GDS, for the bank partition and then the top

include tools/flow.mk
-include tools/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW := build/flow
BANK := $(FLOW)/pre_bank
TOP := $(FLOW)/lancetfish_pre
FIGURES := doc/figures

# GDS of a level: its final DEF with the platform's cell layouts, and at the top also
# the partition's LEF and GDS
MERGE_GDS = klayout -zz -r flow/gds.py -rd def=$(1)/final.def -rd out=$(1)/final.gds \
	-rd platform=$(PLATFORM_DIR) -rd extra_lefs="$(2)" -rd extra_gds="$(3)"

RTL := $(sort $(wildcard rtl/*.sv))
BANK_RTL := rtl/pre_pkg.sv $(filter-out rtl/pre_pkg.sv rtl/lancetfish_pre.sv,$(RTL))
TOP_RTL := rtl/pre_pkg.sv $(filter-out rtl/pre_pkg.sv,$(RTL))
COMMON := tools/flow.mk flow/setup.tcl
BANK_COMMON := $(COMMON) flow/pre_bank.tcl constraints/pre_bank_func.sdc
TOP_COMMON := $(COMMON) flow/lancetfish_pre.tcl constraints/lancetfish_pre_func.sdc
TOP_LAYOUT := $(TOP_COMMON) $(BANK)/pre_bank.lef $(BANK)/pre_bank_ss.lib

.PHONY: slots-sweep unit-counts
.PHONY: all synth-bank floorplan-bank place-bank route-bank bank synth-top floorplan-top place-top route-top top top-views power-sources pictures clean-flow FORCE
all: top

# stage LEVEL_DIR NAME PREVIOUS INPUTS RECIPE
# A stage's .sum holds the hash of its inputs and its command line, and is
# rewritten only when that hash changes, so make's date test follows content.
define stage
$(1)/$(2).sum: FORCE $(3) | $(1)/synth
	@{ $$(HASH) $(4); echo '$(5)'; } | $$(HASH) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1)/$(2).done: $(1)/$(2).sum
	$(5)
	@touch $$@
endef

$(BANK)/synth $(TOP)/synth $(FIGURES):
	mkdir -p $@

# Bank partition
$(eval $(call stage,$(BANK),synth,,$(BANK_RTL) tools/synth.tcl $(BANK_COMMON),\
	$$(call SYNTHESIZE,pre_bank,$(BANK)/synth,constraints/pre_bank_func.sdc,$(BANK_RTL))))
$(eval $(call stage,$(BANK),1_floorplan,$(BANK)/synth.done,$(BANK)/synth/pre_bank.v \
	flow/floorplan.tcl flow/outline_bank.tcl flow/macros.tcl flow/pins.tcl flow/channel_taps.tcl $(BANK_COMMON),\
	$$(call LAYOUT,pre_bank,$(BANK),flow/floorplan.tcl,1_floorplan)))
$(eval $(call stage,$(BANK),2_pdn,$(BANK)/1_floorplan.done,$(BANK)/1_floorplan.odb flow/pdn.tcl $(BANK_COMMON),\
	$$(call LAYOUT,pre_bank,$(BANK),flow/pdn.tcl,2_pdn)))
$(eval $(call stage,$(BANK),3_scan_swap,$(BANK)/2_pdn.done,$(BANK)/2_pdn.odb flow/scan_swap.tcl $(BANK_COMMON),\
	$$(call LAYOUT,pre_bank,$(BANK),flow/scan_swap.tcl,3_scan_swap)))
$(eval $(call stage,$(BANK),4_global_place,$(BANK)/3_scan_swap.done,$(BANK)/3_scan_swap.odb flow/place.tcl $(BANK_COMMON),\
	STEP=global $$(call LAYOUT,pre_bank,$(BANK),flow/place.tcl,4_global_place)))
$(eval $(call stage,$(BANK),5_scan_stitch,$(BANK)/4_global_place.done,$(BANK)/4_global_place.odb flow/scan_stitch.tcl $(BANK_COMMON),\
	$$(call LAYOUT,pre_bank,$(BANK),flow/scan_stitch.tcl,5_scan_stitch)))
$(eval $(call stage,$(BANK),6_detail_place,$(BANK)/5_scan_stitch.done,$(BANK)/5_scan_stitch.odb flow/place.tcl $(BANK_COMMON),\
	STEP=detail $$(call LAYOUT,pre_bank,$(BANK),flow/place.tcl,6_detail_place)))
$(eval $(call stage,$(BANK),7_cts,$(BANK)/6_detail_place.done,$(BANK)/6_detail_place.odb flow/cts.tcl tools/clock_tree.tcl $(BANK_COMMON),\
	CORNERS="SS FF" $$(call LAYOUT,pre_bank,$(BANK),flow/cts.tcl,7_cts)))
$(eval $(call stage,$(BANK),8_global_route,$(BANK)/7_cts.done,$(BANK)/7_cts.odb flow/route.tcl $(BANK_COMMON),\
	STEP=global CORNERS="SS FF" $$(call LAYOUT,pre_bank,$(BANK),flow/route.tcl,8_global_route)))
$(eval $(call stage,$(BANK),9_detail_route,$(BANK)/8_global_route.done,$(BANK)/8_global_route.odb flow/route.tcl tools/routed_repair.tcl $(BANK_COMMON),\
	STEP=detail CORNERS="SS FF" $$(call LAYOUT,pre_bank,$(BANK),flow/route.tcl,9_detail_route)))
$(eval $(call stage,$(BANK),9_clock_eco,$(BANK)/9_detail_route.done,$(BANK)/9_detail_route.odb flow/clock_eco.tcl tools/routed_repair.tcl $(BANK_COMMON),\
	CORNERS="SS FF" $$(call LAYOUT,pre_bank,$(BANK),flow/clock_eco.tcl,9_clock_eco)))
$(eval $(call stage,$(BANK),10_final,$(BANK)/9_clock_eco.done,$(BANK)/9_clock_eco.odb flow/finish.tcl $(BANK_COMMON),\
	FINISH_FROM=9_clock_eco CORNERS="SS FF" $$(call LAYOUT,pre_bank,$(BANK),flow/finish.tcl,10_final)))
$(eval $(call stage,$(BANK),11_gds,$(BANK)/10_final.done,$(BANK)/final.def flow/gds.py,\
	$$(call MERGE_GDS,$(BANK),) > $(BANK)/11_gds.log 2>&1))
$(eval $(call stage,$(BANK),12_views,$(BANK)/10_final.done,$(BANK)/final.odb flow/views.tcl $(BANK_COMMON),\
	CORNER=SS $$(call LAYOUT,pre_bank,$(BANK),flow/views.tcl,12_views_ss) && \
	CORNER=TT $$(call LAYOUT,pre_bank,$(BANK),flow/views.tcl,12_views_tt) && \
	CORNER=FF $$(call LAYOUT,pre_bank,$(BANK),flow/views.tcl,12_views_ff)))

synth-bank: $(BANK)/synth.done
floorplan-bank: $(BANK)/1_floorplan.done
place-bank: $(BANK)/6_detail_place.done
route-bank: $(BANK)/9_detail_route.done
bank: $(BANK)/11_gds.done $(BANK)/12_views.done

# Top, with the routed partition as a macro
$(eval $(call stage,$(TOP),synth,,$(TOP_RTL) tools/synth.tcl $(TOP_COMMON),\
	SYNTH_BLACKBOX=pre_bank $$(call SYNTHESIZE,lancetfish_pre,$(TOP)/synth,constraints/lancetfish_pre_func.sdc,$(TOP_RTL))))
$(eval $(call stage,$(TOP),1_floorplan,$(TOP)/synth.done $(BANK)/12_views.done,$(TOP)/synth/lancetfish_pre.v flow/floorplan.tcl flow/outline_strip.tcl \
	flow/macros.tcl flow/pins.tcl flow/channel_taps.tcl flow/repeaters.tcl $(TOP_LAYOUT),\
	$$(call LAYOUT,lancetfish_pre,$(TOP),flow/floorplan.tcl,1_floorplan)))
$(eval $(call stage,$(TOP),2_pdn,$(TOP)/1_floorplan.done,$(TOP)/1_floorplan.odb flow/pdn.tcl $(TOP_LAYOUT),\
	$$(call LAYOUT,lancetfish_pre,$(TOP),flow/pdn.tcl,2_pdn)))
$(eval $(call stage,$(TOP),3_scan_swap,$(TOP)/2_pdn.done,$(TOP)/2_pdn.odb flow/scan_swap.tcl $(TOP_LAYOUT),\
	$$(call LAYOUT,lancetfish_pre,$(TOP),flow/scan_swap.tcl,3_scan_swap)))
$(eval $(call stage,$(TOP),4_global_place,$(TOP)/3_scan_swap.done,$(TOP)/3_scan_swap.odb flow/place.tcl $(TOP_LAYOUT),\
	STEP=global $$(call LAYOUT,lancetfish_pre,$(TOP),flow/place.tcl,4_global_place)))
$(eval $(call stage,$(TOP),5_scan_stitch,$(TOP)/4_global_place.done,$(TOP)/4_global_place.odb flow/scan_stitch.tcl $(TOP_LAYOUT),\
	$$(call LAYOUT,lancetfish_pre,$(TOP),flow/scan_stitch.tcl,5_scan_stitch)))
$(eval $(call stage,$(TOP),6_detail_place,$(TOP)/5_scan_stitch.done,$(TOP)/5_scan_stitch.odb flow/place.tcl $(TOP_LAYOUT),\
	STEP=detail $$(call LAYOUT,lancetfish_pre,$(TOP),flow/place.tcl,6_detail_place)))

$(eval $(call stage,$(TOP),6_spares,$(TOP)/6_detail_place.done,$(TOP)/6_detail_place.odb flow/spares.tcl $(TOP_LAYOUT),\
	$$(call LAYOUT,lancetfish_pre,$(TOP),flow/spares.tcl,6_spares)))
$(eval $(call stage,$(TOP),7_cts,$(TOP)/6_spares.done,$(TOP)/6_spares.odb flow/cts.tcl tools/clock_tree.tcl $(BANK)/pre_bank_clock.txt $(TOP_LAYOUT),\
	CTS_FROM=6_spares CORNERS="SS FF" $$(call LAYOUT,lancetfish_pre,$(TOP),flow/cts.tcl,7_cts)))
$(eval $(call stage,$(TOP),8_global_route,$(TOP)/7_cts.done,$(TOP)/7_cts.odb flow/route.tcl $(TOP_LAYOUT),\
	STEP=global CORNERS="SS FF" $$(call LAYOUT,lancetfish_pre,$(TOP),flow/route.tcl,8_global_route)))
$(eval $(call stage,$(TOP),9_detail_route,$(TOP)/8_global_route.done,$(TOP)/8_global_route.odb flow/route.tcl tools/routed_repair.tcl $(TOP_LAYOUT),\
	STEP=detail CORNERS="SS FF" $$(call LAYOUT,lancetfish_pre,$(TOP),flow/route.tcl,9_detail_route)))
$(eval $(call stage,$(TOP),9_eco,$(TOP)/9_detail_route.done,$(TOP)/9_detail_route.odb flow/eco.tcl $(TOP_LAYOUT),\
	CORNERS="SS FF" $$(call LAYOUT,lancetfish_pre,$(TOP),flow/eco.tcl,9_eco)))
$(eval $(call stage,$(TOP),9_stock_extract,$(TOP)/9_eco.done,$(TOP)/9_eco.def flow/stock_extract.tcl tools/flow.mk,\
	STAGE=9_eco $$(call STOCK_EXTRACT,lancetfish_pre,$(TOP),flow/stock_extract.tcl,9_stock_extract)))
$(eval $(call stage,$(TOP),9_stock_repair,$(TOP)/9_stock_extract.done,$(TOP)/9_eco.odb $(TOP)/9_eco_stock.spef flow/stock_repair.tcl $(TOP_LAYOUT),\
	CORNERS="SS FF" $$(call LAYOUT,lancetfish_pre,$(TOP),flow/stock_repair.tcl,9_stock_repair)))
$(eval $(call stage,$(TOP),10_final,$(TOP)/9_stock_repair.done,$(TOP)/9_stock_repair.odb flow/finish.tcl $(TOP_LAYOUT),\
	FINISH_FROM=9_stock_repair CORNERS="SS FF" $$(call LAYOUT,lancetfish_pre,$(TOP),flow/finish.tcl,10_final)))
$(eval $(call stage,$(TOP),11_gds,$(TOP)/10_final.done $(BANK)/11_gds.done,$(TOP)/final.def $(BANK)/final.gds flow/gds.py,\
	$$(call MERGE_GDS,$(TOP),$(BANK)/pre_bank.lef,$(BANK)/final.gds) > $(TOP)/11_gds.log 2>&1))

$(eval $(call stage,$(TOP),12_views,$(TOP)/10_final.done,$(TOP)/final.odb flow/views.tcl $(TOP_LAYOUT),\
	CORNER=SS $$(call LAYOUT,lancetfish_pre,$(TOP),flow/views.tcl,12_views_ss) && \
	CORNER=TT $$(call LAYOUT,lancetfish_pre,$(TOP),flow/views.tcl,12_views_tt) && \
	CORNER=FF $$(call LAYOUT,lancetfish_pre,$(TOP),flow/views.tcl,12_views_ff)))

synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/1_floorplan.done
place-top: $(TOP)/6_detail_place.done
route-top: $(TOP)/9_detail_route.done
top: $(TOP)/11_gds.done
top-views: $(TOP)/12_views.done

# Feed points of the top's drop analysis, for [power] sources in its sign-off configuration
power-sources: $(TOP)/2_pdn.done
	$(call LAYOUT,lancetfish_pre,$(TOP),flow/power_sources.tcl,power_sources)

# Layout pictures of the routed levels
pictures: $(BANK)/10_final.done $(TOP)/10_final.done | $(FIGURES)
	LEVEL=pre_bank FLOW_OUT=$(BANK) FIGURE=$(CURDIR)/$(FIGURES)/pre_bank_routed.png $(call PICTURE,flow/picture.tcl,$(BANK)/picture.log)
	LEVEL=lancetfish_pre FLOW_OUT=$(TOP) FIGURE=$(CURDIR)/$(FIGURES)/lancetfish_pre_routed.png $(call PICTURE,flow/picture.tcl,$(TOP)/picture.log)

# Slot count by measurement: both levels synthesized from the same RTL and settings at
# 4, 5 and 6 slots, with only SLOTS in the package changed, and counted as the sign-off
# size check counts (scripts/count_cells.py), into build/slots/table.rst.
SWEEP := build/slots
SWEEP_SLOTS := 4 5 6

$(SWEEP)/%/rtl.done: $(RTL)
	rm -rf $(SWEEP)/$*/rtl && mkdir -p $(SWEEP)/$*/rtl
	cp $(RTL) $(SWEEP)/$*/rtl/
	sed -i 's/localparam int SLOTS = [0-9]*;/localparam int SLOTS = $*;/' $(SWEEP)/$*/rtl/pre_pkg.sv
	grep -q 'localparam int SLOTS = $*;' $(SWEEP)/$*/rtl/pre_pkg.sv
	touch $@

$(SWEEP)/%/bank.done: $(SWEEP)/%/rtl.done tools/synth.tcl constraints/pre_bank_func.sdc
	mkdir -p $(SWEEP)/$*/pre_bank
	$(call SYNTHESIZE,pre_bank,$(SWEEP)/$*/pre_bank,constraints/pre_bank_func.sdc,$(addprefix $(SWEEP)/$*/,$(BANK_RTL)))
	touch $@

$(SWEEP)/%/top.done: $(SWEEP)/%/rtl.done tools/synth.tcl constraints/lancetfish_pre_func.sdc
	mkdir -p $(SWEEP)/$*/lancetfish_pre
	SYNTH_BLACKBOX=pre_bank $(call SYNTHESIZE,lancetfish_pre,$(SWEEP)/$*/lancetfish_pre,constraints/lancetfish_pre_func.sdc,$(addprefix $(SWEEP)/$*/,$(TOP_RTL)))
	touch $@

slots-sweep: $(foreach n,$(SWEEP_SLOTS),$(SWEEP)/$(n)/bank.done $(SWEEP)/$(n)/top.done)
	scripts/count_cells.py $(SWEEP)/table.rst \
	    $(foreach n,$(SWEEP_SLOTS),$(n):$(SWEEP)/$(n)/pre_bank/pre_bank.v:$(SWEEP)/$(n)/lancetfish_pre/lancetfish_pre.v)

# Cells by unit: each unit of either level synthesized alone with the same settings, for the
# specification's planned size (flat synthesis merges across units, so the sum differs)
UNITS := pre_bank_compare pre_bank_decay pre_bank_lowest pre_bank_row pre_level_ctrl pre_hash \
	pre_ingress pre_cfg_clk pre_ahb_slave pre_engine_ctrl pre_merge

$(SWEEP)/units/%.done: $(RTL) tools/synth.tcl
	mkdir -p $(SWEEP)/units/$*
	$(call SYNTHESIZE,$*,$(SWEEP)/units/$*,constraints/pre_bank_func.sdc,$(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL)))
	touch $@

unit-counts: $(foreach unit,$(UNITS),$(SWEEP)/units/$(unit).done)
	@for unit in $(UNITS); do \
	    scripts/count_cells.py --unit $(SWEEP)/units/$$unit/$$unit.v; \
	done

clean-flow:
	rm -rf $(FLOW)

# Project checks, continuous integration and sign-off
-include mk/checks.mk
-include mk/eco.mk
-include mk/handoff.mk
