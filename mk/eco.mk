# ECO revision (insert hold): the patched sources, built in a copy so that the
# frozen base rebuilds unchanged

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_BASE_SOURCES := $(RTL) $(wildcard model/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)

.PHONY: eco-sources

# Sources: the base files with the patches applied in name order
$(ECO_SRC)/done: $(ECO_PATCHES) $(ECO_BASE_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

eco-sources: $(ECO_SRC)/done

# The patched RTL synthesized again, as the reference of the ECO netlist's equivalence
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO)/synth/done: $(ECO_SRC)/done tools/synth.tcl $(TOP_COMMON)
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	SYNTH_BLACKBOX=pre_bank $(call SYNTHESIZE,lancetfish_pre,$(ECO)/synth,constraints/lancetfish_pre_func.sdc,$(ECO_RTL))
	touch $@

eco-synth: $(ECO)/synth/done
.PHONY: eco-synth

# The ECO on the base top's routed database, then its GDS and timing views as the base's
$(ECO)/flow/synth:
	mkdir -p $@

# The ECO keeps the base's floorplan, which the own utilization check reads
$(eval $(call stage,$(ECO)/flow,1_eco,$(TOP)/10_final.done,$(TOP)/final.odb eco/insert_hold.tcl $(TOP_LAYOUT),\
	CORNERS="SS FF" $$(call LAYOUT,lancetfish_pre,$(ECO)/flow,eco/insert_hold.tcl,1_eco) && \
	cp $(TOP)/1_floorplan.odb $(ECO)/flow/1_floorplan.odb))
$(eval $(call stage,$(ECO)/flow,11_gds,$(ECO)/flow/1_eco.done $(BANK)/11_gds.done,$(ECO)/flow/final.def $(BANK)/final.gds flow/gds.py,\
	$$(call MERGE_GDS,$(ECO)/flow,$(BANK)/pre_bank.lef,$(BANK)/final.gds) > $(ECO)/flow/11_gds.log 2>&1))
$(eval $(call stage,$(ECO)/flow,12_views,$(ECO)/flow/1_eco.done,$(ECO)/flow/final.odb flow/views.tcl $(TOP_LAYOUT),\
	CORNER=SS $$(call LAYOUT,lancetfish_pre,$(ECO)/flow,flow/views.tcl,12_views_ss) && \
	CORNER=TT $$(call LAYOUT,lancetfish_pre,$(ECO)/flow,flow/views.tcl,12_views_tt) && \
	CORNER=FF $$(call LAYOUT,lancetfish_pre,$(ECO)/flow,flow/views.tcl,12_views_ff)))

.PHONY: eco eco-views
eco: $(ECO)/flow/11_gds.done $(ECO)/synth/done
eco-views: $(ECO)/flow/12_views.done

# Own checks on the ECO revision, in a folder of their own
.PHONY: own-checks-eco ci-function-eco
own-checks-eco:
	$(MAKE) own-checks OWN_TOP=$(ECO)/flow CHECKS=build/checks/eco

# CI: the ECO configuration's bench on the patched copy
ci-function-eco: eco-sources
	signoff run signoff/lancetfish_pre_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_eco

# Layout picture of the ECO revision
.PHONY: pictures-eco
pictures-eco: $(ECO)/flow/1_eco.done | $(FIGURES)
	LEVEL=lancetfish_pre FLOW_OUT=$(ECO)/flow FIGURE=$(CURDIR)/$(FIGURES)/lancetfish_pre_eco_routed.png $(call PICTURE,flow/picture.tcl,$(ECO)/flow/picture.log)

# The pool rule of the ECO stage seen to fail: the base with half of level 0's AOI21x1
# spares removed (tests/cases/spare_pool_cut.tcl), then the ECO script on it, which must
# stop with a FAIL line of its pool table before routing
POOL_CUT := $(ECO)/pool_cut
.PHONY: eco-pool-fault
eco-pool-fault: $(TOP)/10_final.done
	@mkdir -p $(POOL_CUT)/base $(POOL_CUT)/flow
	@STAGE_DB=$(TOP)/final.odb FAULT=tests/cases/spare_pool_cut.tcl FAULT_DB=$(POOL_CUT)/base/final.odb \
	    $(call CHECK_LAYOUT,lancetfish_pre,$(TOP),scripts/apply_fault.tcl,$(POOL_CUT)/apply.log)
	@$(call expect_failure,ECO_BASE=$(POOL_CUT)/base CORNERS="SS FF" $(call LAYOUT,lancetfish_pre,$(POOL_CUT)/flow,eco/insert_hold.tcl,1_eco),$(POOL_CUT)/flow/1_eco.log,pool gates)

# Distance and setup slack at SS of each spare the ECO took (specification, Spare cells)
.PHONY: eco-spare-distance
eco-spare-distance: $(ECO)/flow/1_eco.done
	@STAGE_DB=$(ECO)/flow/final.odb SPEF=$(ECO)/flow/final.spef SPARES_USED=$(ECO)/flow/reports/spares_used.txt \
	    TABLE=$(ECO)/flow/reports/spare_distance.txt $(call CHECK_LAYOUT,lancetfish_pre,$(ECO)/flow,scripts/spare_distance.tcl,$(ECO)/flow/spare_distance.log)
	@grep -E '^(spare_distance|FAIL)' $(ECO)/flow/spare_distance.log

# Layers and via cells that differ between the two revisions' GDS (integration notes,
# Spare pool and metal masks)
.PHONY: layer-diff
layer-diff: $(TOP)/11_gds.done $(ECO)/flow/11_gds.done
	klayout -b -r scripts/gds_layer_diff.py -rd a=$(TOP)/final.gds -rd b=$(ECO)/flow/final.gds -rd out=$(ECO)/layer_diff.txt
