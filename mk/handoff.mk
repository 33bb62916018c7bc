# Hand-off views for chip integration, one folder for each revision of the top

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_CORNER := SS
HANDOFF_CHECK_CORNERS := SS FF

# Commit of the constraints and the script that resolves them, as the SDC headers give it
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(if \
	$(shell git status --porcelain -- constraints scripts/handoff_sdc.tcl 2>/dev/null), with local changes)

.PHONY: handoff handoff-base handoff-eco handoff-sdc-fault $(addprefix handoff-inputs-,base eco)

handoff: handoff-base handoff-eco

# The hand-off only reads what the flow built. It never runs a stage, since the base's
# stages and the ECO's are run on their own, so a missing or stale marker fails it.
# handoff_inputs REVISION BUILT_BY STAGE_DONE:OUTPUT_DONE..
define handoff_inputs
handoff-inputs-$(1):
	@failed=0; for pair in $(3); do \
	    stage=$$$${pair%%:*}; output=$$$${pair#*:}; \
	    if [ ! -f $$$$stage ] || [ ! -f $$$$output ]; then echo "FAIL $(1) hand-off: $$$$output is missing ($(2))"; failed=1; \
	    elif [ $$$$stage -nt $$$$output ]; then echo "FAIL $(1) hand-off: $$$$output is older than $$$$stage ($(2))"; failed=1; fi; \
	done; exit $$$$failed
endef

$(eval $(call handoff_inputs,base,make bank top top-views,\
	$(BANK)/10_final.done:$(BANK)/11_gds.done $(BANK)/10_final.done:$(BANK)/12_views.done \
	$(TOP)/10_final.done:$(TOP)/11_gds.done $(TOP)/10_final.done:$(TOP)/12_views.done))
$(eval $(call handoff_inputs,eco,make bank for the partition and make eco eco-views for the ECO top,\
	$(BANK)/10_final.done:$(BANK)/11_gds.done $(BANK)/10_final.done:$(BANK)/12_views.done \
	$(ECO)/flow/1_eco.done:$(ECO)/flow/11_gds.done $(ECO)/flow/1_eco.done:$(ECO)/flow/12_views.done))

# handoff_pairs TOP_DIR: FILE=SOURCE, the top's and then the partition's
handoff_pairs = lancetfish_pre.gds=$(1)/final.gds lancetfish_pre.lef=$(1)/lancetfish_pre.lef \
	$(foreach corner,ss tt ff,lancetfish_pre_$(corner).lib=$(1)/lancetfish_pre_$(corner).lib) \
	lancetfish_pre.v=$(1)/final.v lancetfish_pre.spef=$(1)/final.spef \
	pre_bank.gds=$(BANK)/final.gds pre_bank.lef=$(BANK)/pre_bank.lef \
	$(foreach corner,ss tt ff,pre_bank_$(corner).lib=$(BANK)/pre_bank_$(corner).lib) \
	pre_bank.v=$(BANK)/final.v pre_bank.spef=$(BANK)/final.spef

# Where a file came from, for the manifest: FILE SOURCE
handoff_origin = case $(1) in \
	lancetfish_pre.gds) echo "$(2), merged with $(BANK)/final.gds and the cell layouts";; \
	*.spef) echo "$(2), for SS, TT and FF alike: the flow extracts once, with the kit's one set of RC rules";; \
	*.sdc) echo "$(2), resolved on the routed top at $(HANDOFF_CORNER) and checked at $(HANDOFF_CHECK_CORNERS) (its first line names the inputs)";; \
	*) echo "$(2)";; esac

# handoff_revision REVISION TOP_DIR SIGNOFF_NAMES EXTRA_PAIRS
define handoff_revision
$(1)_folder := $(HANDOFF)/$(1)
$(1)_work := $(HANDOFF_WORK)/$(1)
$(1)_pairs := $(call handoff_pairs,$(2)) $(4)
$(1)_sources := $$(foreach pair,$$($(1)_pairs),$$(lastword $$(subst =, ,$$(pair))))

# Plain copies, made again when a source's content changes
$$($(1)_work)/copies.sum: FORCE handoff-inputs-$(1)
	@mkdir -p $$(@D)
	@{ $$(HASH) $$($(1)_sources); echo '$$($(1)_pairs)'; } | $$(HASH) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$$($(1)_work)/copies.done: $$($(1)_work)/copies.sum
	@for pair in $$($(1)_pairs); do \
	    mkdir -p $$($(1)_folder)/$$$$(dirname $$$${pair%%=*}); cp $$$${pair#*=} $$($(1)_folder)/$$$${pair%%=*}; done
	@touch $$@

# Stand-alone SDC of each mode, resolved on the routed top with its parasitics at SS. A fresh
# session reads it back alone and must give the original's worst slack at SS, and at FF too,
# where hold is thinnest, although a session there would pick its own reference registers.
$(1)_sdc_inputs := $(2)/final.odb $(2)/final.spef scripts/handoff_sdc.tcl $(COMMON) flow/lancetfish_pre.tcl \
	$(BANK)/pre_bank.lef $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(BANK)/pre_bank_$(call lower,$(corner)).lib)
.PRECIOUS: $$($(1)_work)/sdc_%.sum
$$($(1)_work)/sdc_%.sum: FORCE handoff-inputs-$(1)
	@mkdir -p $$(@D)
	@{ $$(HASH) $$($(1)_sdc_inputs) constraints/lancetfish_pre_$$*.sdc; echo $(HANDOFF_CORNER) $(HANDOFF_CHECK_CORNERS); } | $$(HASH) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$$($(1)_folder)/lancetfish_pre_%.sdc: $$($(1)_work)/sdc_%.sum
	@mkdir -p $$(@D)
	@$$(call handoff_sdc,$(2),$$($(1)_work),$$*,$(HANDOFF_CORNER),constraints/lancetfish_pre_$$*.sdc,\
	    OUT_SDC=$$($(1)_work)/lancetfish_pre_$$*.sdc COMMIT='$(HANDOFF_COMMIT)')
	@sed -n 's/^note: /$(1) /p' $$($(1)_work)/sdc_$$*_$(HANDOFF_CORNER)_write.log
	@$$(call handoff_sdc,$(2),$$($(1)_work),$$*,$(HANDOFF_CORNER),$$($(1)_work)/lancetfish_pre_$$*.sdc)
	@$$(foreach corner,$$(filter-out $(HANDOFF_CORNER),$(HANDOFF_CHECK_CORNERS)),\
	    $$(call handoff_sdc,$(2),$$($(1)_work),$$*,$$(corner),constraints/lancetfish_pre_$$*.sdc,\
	        OUT_SDC=$$($(1)_work)/sdc_$$*_$$(corner)_resolved.sdc COMMIT='$(HANDOFF_COMMIT)') && \
	    $$(call handoff_sdc,$(2),$$($(1)_work),$$*,$$(corner),$$($(1)_work)/lancetfish_pre_$$*.sdc) &&) true
	@cp $$($(1)_work)/lancetfish_pre_$$*.sdc $$@

# Sign-off verdicts, read again on every run, since a report may come or go
$$($(1)_folder)/signoff.txt: FORCE
	@mkdir -p $$(@D)
	@for name in $(3); do $$(call signoff_excerpt,$$$$name); done > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_folder)/MANIFEST.txt: $$($(1)_work)/copies.done $$(foreach mode,$(HANDOFF_MODES),$$($(1)_folder)/lancetfish_pre_$$(mode).sdc) \
	$$($(1)_folder)/signoff.txt
	@{ echo "# lancetfish_pre hand-off, $(1) revision: file, sha256, bytes, source"; \
	  for pair in $$($(1)_pairs) $$(foreach mode,$(HANDOFF_MODES),lancetfish_pre_$$(mode).sdc=constraints/lancetfish_pre_$$(mode).sdc) \
	      signoff.txt=$$(subst $$(space),$$(comma),$$(foreach name,$(3),$(SIGNOFF_OUT)/$$(name)/report.json)); do \
	    file=$$$${pair%%=*}; \
	    printf '%s  %s  %s  %s\n' $$$$file $$$$(sha256sum < $$($(1)_folder)/$$$$file | cut -d' ' -f1) \
	        $$$$(stat -c %s $$($(1)_folder)/$$$$file) "$$$$($$(call handoff_origin,$$$$file,$$$${pair#*=}))"; \
	  done; } > $$@.new
	@mv $$@.new $$@

handoff-$(1): $$($(1)_folder)/MANIFEST.txt
	@cat $$($(1)_folder)/signoff.txt
	@echo "PASS $(1) hand-off: $$$$(grep -vc '^#' $$<) files in $$($(1)_folder)"
endef

lower = $(shell echo $(1) | tr A-Z a-z)

# handoff_sdc TOP_DIR WORK MODE CORNER SDC [SETTINGS]: with OUT_SDC among the settings, the
# SDC is resolved and its slack kept, and without, a resolved copy is checked against that slack
handoff_sdc = ( $(call layout_check,lancetfish_pre,$(1),handoff_sdc,$(1)/final.odb,$(2)/sdc_$(3)_$(4)_$(if $(findstring OUT_SDC,$(6)),write,check).log,\
	SPEF=$(1)/final.spef SDC=$(5) MODE=$(3) CORNER=$(4) FIGURES=$(2)/sdc_$(3)_$(4)_original.txt $(6)) )
space := $(subst ,, )
comma := ,

# signoff_excerpt NAME: the verdict and the status of each check, with up to three items of any check
# that did not pass, or a line saying that there is no report
signoff_excerpt = report=$(SIGNOFF_OUT)/$(1)/report.json; \
	if [ -f $$report ]; then jq -r --arg name $(1) --arg report $$report \
	    '"\($$name): SIGNOFF \(.verdict) (\($$report))", (.checks | to_entries[] | "    \(.value.status) \(.key)", \
	    ([.value.items // [] | .[] | select(.status != "pass")] | .[:3][] | "        \(.status) \(.name): \(.text // "" | .[:160])"))' $$report; \
	else echo "$(1): no verdict, $$report is missing"; fi

$(eval $(call handoff_revision,base,$(TOP),pre_bank lancetfish_pre))
$(eval $(call handoff_revision,eco,$(ECO)/flow,pre_bank lancetfish_pre_eco,$(foreach file,$(ECO_PATCHES) eco/insert_hold.tcl,$(file)=$(file))))

# A copy whose port delays count from the clock edge, as at_mean_arrival answers before the
# clock tree, must fail the slack comparison against the base's original constraints
handoff-sdc-fault: $(HANDOFF)/base/lancetfish_pre_func.sdc
	@$(call expect_failure,$(call layout_check,lancetfish_pre,$(TOP),handoff_sdc,$(TOP)/final.odb,$(HANDOFF_WORK)/fault_edge_delays.log,\
	    SPEF=$(TOP)/final.spef SDC=tests/cases/lancetfish_pre_func_edge_delays.sdc MODE=func CORNER=$(HANDOFF_CORNER) \
	    FIGURES=$(HANDOFF_WORK)/base/sdc_func_$(HANDOFF_CORNER)_original.txt),$(HANDOFF_WORK)/fault_edge_delays.log,more than 0.5 ps)
