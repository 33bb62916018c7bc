# Implementation flow up to placement, for the bank partition and the top

include tools/flow.mk
-include tools/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW := build/flow
BANK := $(FLOW)/pre_bank
TOP := $(FLOW)/lancetfish_pre
FIGURES := doc/figures

RTL := $(sort $(wildcard rtl/*.sv))
BANK_RTL := rtl/pre_pkg.sv $(filter-out rtl/pre_pkg.sv rtl/lancetfish_pre.sv,$(RTL))
TOP_RTL := rtl/pre_pkg.sv $(filter-out rtl/pre_pkg.sv,$(RTL))
COMMON := tools/flow.mk flow/setup.tcl
BANK_COMMON := $(COMMON) flow/pre_bank.tcl constraints/pre_bank_func.sdc
TOP_COMMON := $(COMMON) flow/lancetfish_pre.tcl constraints/lancetfish_pre_func.sdc
TOP_LAYOUT := $(TOP_COMMON) $(BANK)/pre_bank.lef $(BANK)/pre_bank_ss.lib

.PHONY: all synth-bank floorplan-bank place-bank synth-top floorplan-top place-top pictures clean-flow FORCE
all: place-top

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
$(eval $(call stage,$(BANK),7_views,$(BANK)/6_detail_place.done,$(BANK)/6_detail_place.odb flow/views.tcl $(BANK_COMMON),\
	CORNER=SS $$(call LAYOUT,pre_bank,$(BANK),flow/views.tcl,7_views_ss) && \
	CORNER=TT $$(call LAYOUT,pre_bank,$(BANK),flow/views.tcl,7_views_tt) && \
	CORNER=FF $$(call LAYOUT,pre_bank,$(BANK),flow/views.tcl,7_views_ff)))

synth-bank: $(BANK)/synth.done
floorplan-bank: $(BANK)/1_floorplan.done
place-bank: $(BANK)/7_views.done

# Top, with the placed partition as a macro
$(eval $(call stage,$(TOP),synth,,$(TOP_RTL) tools/synth.tcl $(TOP_COMMON),\
	SYNTH_BLACKBOX=pre_bank $$(call SYNTHESIZE,lancetfish_pre,$(TOP)/synth,constraints/lancetfish_pre_func.sdc,$(TOP_RTL))))
$(eval $(call stage,$(TOP),1_floorplan,$(TOP)/synth.done $(BANK)/7_views.done,$(TOP)/synth/lancetfish_pre.v flow/floorplan.tcl flow/outline_strip.tcl \
	flow/macros.tcl flow/pins.tcl flow/channel_taps.tcl $(TOP_LAYOUT),\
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

synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/1_floorplan.done
place-top: $(TOP)/6_detail_place.done

# Layout pictures of the placed levels
pictures: $(BANK)/6_detail_place.done $(TOP)/6_detail_place.done | $(FIGURES)
	LEVEL=pre_bank FLOW_OUT=$(BANK) FIGURE=$(CURDIR)/$(FIGURES)/pre_bank_placed.png $(call PICTURE,flow/picture.tcl,$(BANK)/picture.log)
	LEVEL=lancetfish_pre FLOW_OUT=$(TOP) FIGURE=$(CURDIR)/$(FIGURES)/lancetfish_pre_placed.png $(call PICTURE,flow/picture.tcl,$(TOP)/picture.log)

clean-flow:
	rm -rf $(FLOW)

# Project checks, continuous integration and sign-off
-include mk/checks.mk
