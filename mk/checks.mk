# Project checks: continuous integration, fault cases and the own sign-off checks

CHECKS ?= build/checks
SIGNOFF_OUT ?= build/signoff
CHECK_JOBS ?= 4

# The partition starts at 53% (specification, Partition floorplan), and the top at its own setting
BANK_UTILIZATION := 53

BANK_PLACED := $(BANK)/6_detail_place
TOP_SYNTH := $(TOP)/synth/lancetfish_pre.v

.PHONY: ci flow-for-checks check-faults own-checks own-checks-inputs own-check-faults

# Counted runs
# A step is a make target run with -k, so that all of its checks report. Each
# step leaves a result file with its verdict and the PASS and FAIL lines of its
# log, and the run closes with the count of passed and failed steps.
$(CHECKS)/%.result:
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k $(subst /,-,$*) > $(CHECKS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	{ echo "$$verdict $(notdir $*) ($$(( $$(date +%s) - start )) s)"; \
	  grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|LOCK) ' $(CHECKS)/$*.log | sed 's/^/    /'; } > $@.new; \
	mv $@.new $@

# counted RUN STEPS
define counted
	@rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1)
	@$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) $(foreach step,$(2),$(CHECKS)/$(1)/$(step).result) || true
	@for step in $(2); do \
	    if [ -f $(CHECKS)/$(1)/$$step.result ]; then cat $(CHECKS)/$(1)/$$step.result; else echo "FAIL $$step (no result)"; fi; \
	done | tee $(CHECKS)/$(1)/summary.txt
	@for step in $(2); do \
	    if ! grep -q '^PASS' $(CHECKS)/$(1)/$$step.result 2>/dev/null; then \
	        echo "--- $$step, end of $(CHECKS)/$(1)/$$step.log"; tail -15 $(CHECKS)/$(1)/$$step.log; fi; \
	done
	@passed=$$(grep -c '^PASS' $(CHECKS)/$(1)/summary.txt || true); \
	failed=$$(( $(words $(2)) - passed )); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# layout_check LEVEL FLOW_DIR SCRIPT DATABASE LOG [SETTINGS]
# Runs a check script on a stage database, shows its verdict lines and keeps its exit status.
layout_check = mkdir -p $(dir $(5)); status=0; \
	$(6) STAGE_DB=$(4) CHECK_DIR=$(dir $(5)) $(call CHECK_LAYOUT,$(1),$(2),scripts/$(3).tcl,$(5)) || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(5) || [ $$status -eq 0 ] || tail -5 $(5); exit $$status

# Continuous integration
# The layout step builds the partition through placement and the top's netlist,
# which the later steps read, so that no two steps run the same flow stage at once.
CI_STEPS := lock function-top function-bank function-eco layout equivalence early floorplan

ci:
	$(call counted,ci,$(CI_STEPS))

$(foreach step,equivalence early floorplan,$(CHECKS)/ci/$(step).result): | $(CHECKS)/ci/layout.result

ci-lock:
	signoff lock

# Mutants repeat the top's bench many times. CI_TOP_ONLY=lock,design,bench,coverage leaves them out.
CI_TOP_ONLY ?= lock,design,bench,coverage,mutants

ci-function-top:
	signoff run signoff/lancetfish_pre.toml --only $(CI_TOP_ONLY) --out $(SIGNOFF_OUT)/ci_top

ci-function-bank:
	signoff run signoff/pre_bank.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_bank

ci-layout: check-sdc-bank-func check-sdc-bank-shift check-placed-bank
ci-equivalence: equivalence-bank
ci-early: early-bank early-top
ci-floorplan: check-utilization-bank check-partition-bank

flow-for-checks:
	$(MAKE) --no-print-directory $(BANK_PLACED).done $(TOP)/synth.done

check-sdc-bank-%: flow-for-checks
	@$(call layout_check,pre_bank,$(BANK),check_constraints,$(BANK_PLACED).odb,$(CHECKS)/pre_bank/sdc_$*.log,SDC=constraints/pre_bank_$*.sdc)

check-placed-bank: flow-for-checks
	@$(call layout_check,pre_bank,$(BANK),check_placed,$(BANK_PLACED).odb,$(CHECKS)/pre_bank/placed.log)

check-partition-bank:
	@$(call layout_check,pre_bank,$(BANK),check_partition,$(BANK_PLACED).odb,$(CHECKS)/pre_bank/partition.log)

check-utilization-bank:
	@$(call layout_check,pre_bank,$(BANK),check_utilization,$(BANK)/1_floorplan.odb,$(CHECKS)/pre_bank/utilization.log,UTILIZATION=$(BANK_UTILIZATION))

early-bank:
	signoff run signoff/pre_bank.toml --early $(BANK_PLACED).def --out $(SIGNOFF_OUT)/early_bank

early-top:
	signoff run signoff/lancetfish_pre.toml --early $(TOP_SYNTH) --out $(SIGNOFF_OUT)/early_top

# Equivalence of the placed partition with its RTL, guided by the hints of its synthesis
# equivalence LEVEL DATABASE FOLDER RTL
define equivalence
	@rm -rf $(3) && mkdir -p $(3)/inputs
	@$(call layout_check,$(1),$(FLOW)/$(1),write_netlist,$(2),$(3)/netlist.log,NETLIST=$(3)/inputs/netlist.v DROP_PORTS='scan_out*')
	@cp -r $(FLOW)/$(1)/synth/hints $(3)/inputs/hints
	$(call EQUIV_REFERENCE,$(1),$(3),$(4))
	$(call EQUIV_JOB,$(1),$(3))
	@status=0; $(call EQUIV,$(3)) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "PASS $(1) equivalent: $$($(call EQUIV_VERDICT,$(3)))"; \
	else echo "FAIL $(1) exit $$status: $$($(call EQUIV_VERDICT,$(3)))"; exit 1; fi
endef

equivalence-bank:
	$(call equivalence,pre_bank,$(BANK_PLACED).odb,$(CHECKS)/equivalence/pre_bank,$(BANK_RTL))

# Fault cases
# Each bad input must make its check exit non-zero with a FAIL line of the expected kind.
# expect_failure CHECK_COMMAND LOG PATTERN
expect_failure = status=0; ($(1)) > /dev/null || status=$$?; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL .*$(3)' $(2); then \
	    echo "PASS rejected with exit $$status: $$(grep -m1 -E '^FAIL .*$(3)' $(2) | cut -c1-200)"; \
	else echo "FAIL accepted with exit $$status"; exit 1; fi

FAULTS := $(CHECKS)/faults

# fault_database CASE DATABASE
fault_database = mkdir -p $(FAULTS); STAGE_DB=$(2) FAULT=tests/cases/$(1).tcl FAULT_DB=$(FAULTS)/$(1).odb \
	$(call CHECK_LAYOUT,pre_bank,$(BANK),scripts/apply_fault.tcl,$(FAULTS)/$(1)_apply.log)

FAULT_CASES := sdc-misnamed-port sdc-no-output-delay macro-overlap supply-open pin-north sram-turned \
	cell-in-halo channel-dense pin-on-m6 chain-skips-flop floorplan-sparse gate-swapped gate-swapped-sram

check-faults: flow-for-checks
	$(call counted,faults,$(FAULT_CASES))

faults-sdc-misnamed-port:
	@$(call expect_failure,$(call layout_check,pre_bank,$(BANK),check_constraints,$(BANK_PLACED).odb,$(FAULTS)/$@.log,SDC=tests/cases/pre_bank_misnamed_port.sdc),$(FAULTS)/$@.log,match nothing)

faults-sdc-no-output-delay:
	@$(call expect_failure,$(call layout_check,pre_bank,$(BANK),check_constraints,$(BANK_PLACED).odb,$(FAULTS)/$@.log,SDC=tests/cases/pre_bank_no_output_delay.sdc),$(FAULTS)/$@.log,unconstrained endpoints)

# fault_on_layout CASE SCRIPT STAGE PATTERN
fault_on_layout = $(call fault_database,$(1),$(BANK)/$(3).odb) && \
	$(call expect_failure,$(call layout_check,pre_bank,$(BANK),$(2),$(FAULTS)/$(1).odb,$(FAULTS)/$(1).log),$(FAULTS)/$(1).log,$(4))

faults-macro-overlap:
	@$(call fault_on_layout,macro_overlap,check_placed,6_detail_place,illegal macros)

faults-supply-open:
	@$(call fault_on_layout,supply_open,check_placed,6_detail_place,off their rail)

faults-pin-north:
	@$(call fault_on_layout,pin_north,check_partition,6_detail_place,off the hub edge)

faults-sram-turned:
	@$(call fault_on_layout,sram_turned,check_partition,6_detail_place,not on a channel)

faults-cell-in-halo:
	@$(call fault_on_layout,cell_in_halo,check_partition,6_detail_place,SRAM halos)

faults-channel-dense:
	@$(call fault_on_layout,channel_dense,check_partition,6_detail_place,channel blockages)

faults-pin-on-m6:
	@$(call fault_on_layout,pin_on_m6,check_partition,6_detail_place,layers above)

faults-chain-skips-flop:
	@$(call fault_on_layout,chain_skips_flop,check_partition,6_detail_place,scan chains)

faults-floorplan-sparse:
	@$(call fault_on_layout,floorplan_sparse,check_utilization,1_floorplan,start utilization)

# The first AND2 turned OR: since the proof takes the hints of synthesis, it ends
# undecided (exit 2) after about ten minutes on this case, which the check fails, rather than
# with a difference (exit 1) as before (Verification plan, Weaknesses).
faults-gate-swapped:
	@$(call fault_database,gate_swapped,$(BANK_PLACED).odb)
	@$(call expect_failure,$(MAKE) --no-print-directory equivalence-fault FAULT_CASE=gate_swapped > $(FAULTS)/gate_swapped.log 2>&1,$(FAULTS)/gate_swapped.log,exit [12]:)

# An OR2 before an SRAM pin turned AND: the proof must show the difference (exit 1)
faults-gate-swapped-sram:
	@$(call fault_database,gate_swapped_sram,$(BANK_PLACED).odb)
	@$(call expect_failure,$(MAKE) --no-print-directory equivalence-fault FAULT_CASE=gate_swapped_sram > $(FAULTS)/gate_swapped_sram.log 2>&1,$(FAULTS)/gate_swapped_sram.log,exit 1:)

equivalence-fault:
	$(call equivalence,pre_bank,$(FAULTS)/$(FAULT_CASE).odb,$(FAULTS)/equivalence_$(FAULT_CASE),$(BANK_RTL))

# Own sign-off checks, after the whole flow
# OWN_STAGE names the databases to judge. Parasitics are read only from the
# final stage, and earlier stages are timed with ideal clocks.
OWN_STAGE ?= final
OWN_TOP ?= $(TOP)
OWN := $(CHECKS)/levels
SLVT_LIMIT := 28
BANK_OWN := $(BANK)/$(OWN_STAGE)
TOP_OWN := $(OWN_TOP)/$(OWN_STAGE)
spef_of = $(if $(filter final,$(OWN_STAGE)),$(1)/final.spef,none)

OWN_STEPS := scan-bank scan-top reset-x slvt utilization-bank utilization-top clocks-bank clocks-top \
	timing-func-SS timing-func-FF timing-shift-SS timing-shift-FF

# Netlists, tables and file lists are made first, since several checks read them
own-checks: own-checks-inputs
	$(call counted,own,$(OWN_STEPS))

own-checks-inputs: $(OWN)/scan-bank.f $(OWN)/scan-top.f $(OWN)/reset-x.f

$(CHECKS)/own/clocks-top.result: | $(CHECKS)/own/clocks-bank.result

# Netlists and scan tables of both levels
$(OWN)/pre_bank/netlist.v: $(BANK_OWN).odb
	@$(call layout_check,pre_bank,$(BANK),write_netlist,$<,$(OWN)/pre_bank/netlist.log,NETLIST=$@)

$(OWN)/lancetfish_pre/netlist.v: $(TOP_OWN).odb
	@$(call layout_check,lancetfish_pre,$(OWN_TOP),write_netlist,$<,$(OWN)/lancetfish_pre/netlist.log,NETLIST=$@)

$(OWN)/pre_bank/chains.txt: $(BANK_OWN).odb
	@$(call layout_check,pre_bank,$(BANK),scan_table,$<,$(OWN)/pre_bank/chains.log,TABLE=$@)

$(OWN)/lancetfish_pre/chains.txt: $(TOP_OWN).odb $(OWN)/pre_bank/chains.txt
	@$(call layout_check,lancetfish_pre,$(OWN_TOP),scan_table,$<,$(OWN)/lancetfish_pre/chains.log,TABLE=$@ PARTITION_TABLE=$(OWN)/pre_bank/chains.txt)

# Cell models of the kit, which has them for RVT only. The LVT and SLVT cells
# behave alike, so their models are copies under the other names.
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
$(OWN)/models/done: $(KIT_MODELS)
	@mkdir -p $(dir $@)
	@for model in $(KIT_MODELS); do for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(dir $@)/$$(basename $$model .v)_$$vt.v; \
	done; done
	@touch $@

# Simulation file lists: cell models, SRAM model, netlists, testbench
cell_models = $(KIT_MODELS) $(wildcard $(OWN)/models/*.v) tb/models/fakeram_256x128.sv

$(OWN)/scan-bank.f: $(OWN)/pre_bank/netlist.v $(OWN)/pre_bank/chains.txt $(OWN)/models/done
	@printf '%s\n' $(call cell_models) $(OWN)/pre_bank/netlist.v +incdir+$(OWN)/pre_bank tests/gates/scan_shift_tb.sv > $@

$(OWN)/scan-top.f: $(OWN)/lancetfish_pre/netlist.v $(OWN)/pre_bank/netlist.v $(OWN)/lancetfish_pre/chains.txt $(OWN)/models/done
	@printf '%s\n' $(call cell_models) $(OWN)/pre_bank/netlist.v $(OWN)/lancetfish_pre/netlist.v \
	    +incdir+$(OWN)/lancetfish_pre +define+TOP_LEVEL tests/gates/scan_shift_tb.sv > $@

$(OWN)/reset-x.f: $(OWN)/lancetfish_pre/netlist.v $(OWN)/pre_bank/netlist.v $(OWN)/models/done
	@printf '%s\n' $(call cell_models) $(OWN)/pre_bank/netlist.v $(OWN)/lancetfish_pre/netlist.v tests/gates/reset_x_tb.sv > $@

# simulation FILE_LIST TOP LOG
simulation = status=0; $(call SIMULATE,$(1),$(2),$(3)) || status=$$?; grep -E '^(PASS|FAIL) ' $(3) || [ $$status -eq 0 ] || tail -5 $(3); exit $$status

own-scan-bank:
	@$(call simulation,$(OWN)/scan-bank.f,scan_shift_tb,$(OWN)/pre_bank/scan_shift.log)

own-scan-top:
	@$(call simulation,$(OWN)/scan-top.f,scan_shift_tb,$(OWN)/lancetfish_pre/scan_shift.log)

own-reset-x:
	@$(call simulation,$(OWN)/reset-x.f,reset_x_tb,$(OWN)/lancetfish_pre/reset_x.log)

own-slvt:
	python3 scripts/slvt_share.py $(OWN)/lancetfish_pre/netlist.v $(OWN)/pre_bank/netlist.v --limit $(SLVT_LIMIT)

own-utilization-bank:
	@$(call layout_check,pre_bank,$(BANK),check_utilization,$(BANK)/1_floorplan.odb,$(OWN)/pre_bank/utilization.log,UTILIZATION=$(BANK_UTILIZATION))

own-utilization-top:
	@$(call layout_check,lancetfish_pre,$(OWN_TOP),check_utilization,$(OWN_TOP)/1_floorplan.odb,$(OWN)/lancetfish_pre/utilization.log)

# Skew and insertion delay targets at SS (ps), from the specification's Clock structure
BANK_CLOCK_TARGETS := SKEW_TARGET=56 INSERTION_TARGET=600
TOP_CLOCK_TARGETS := SKEW_TARGET=112 INSERTION_TARGET=1100

own-clocks-bank:
	@$(call layout_check,pre_bank,$(BANK),check_clocks,$(BANK_OWN).odb,$(OWN)/pre_bank/clocks.log,\
	    $(BANK_CLOCK_TARGETS) SPEF=$(call spef_of,$(BANK)) CLOCK_TABLE=$(OWN)/pre_bank/clocks.txt)

own-clocks-top:
	@$(call layout_check,lancetfish_pre,$(OWN_TOP),check_clocks,$(TOP_OWN).odb,$(OWN)/lancetfish_pre/clocks.log,\
	    $(TOP_CLOCK_TARGETS) SPEF=$(call spef_of,$(OWN_TOP)) CLOCK_TABLE=$(OWN)/lancetfish_pre/clocks.txt PARTITION_CLOCKS=$(OWN)/pre_bank/clocks.txt)

# flat_timing MODE CORNER [SDC]
# A first pass writes the constraints with the ports budgeted from the top's own flops,
# and the second times the flat design with them.
flat_timing_inputs = MODE=$(1) CORNER=$(2) TOP_NETLIST=$(OWN)/lancetfish_pre/netlist.v PARTITION_NETLIST=$(OWN)/pre_bank/netlist.v \
	TOP_SPEF=$(call spef_of,$(OWN_TOP)) PARTITION_SPEF=$(call spef_of,$(BANK))
flat_timing = ( $(call layout_check,lancetfish_pre,$(OWN_TOP),flat_timing,none,$(OWN)/timing/$(1)_$(2)_reference.log,\
	$(call flat_timing_inputs,$(1),$(2)) $(if $(3),SDC=$(3)) REFERENCE_SDC=$(OWN)/timing/$(1)_$(2).sdc) ) && \
	$(call layout_check,lancetfish_pre,$(OWN_TOP),flat_timing,none,$(OWN)/timing/$(1)_$(2).log,\
	$(call flat_timing_inputs,$(1),$(2)) SDC=$(OWN)/timing/$(1)_$(2).sdc)

own-timing-%:
	@$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# Placed instances of both levels by kind (Integration notes, Placed cells by kind).
# KINDS_FLOW may name the flow folder of another run, which is only read.
KINDS_FLOW ?= $(FLOW)
KINDS := $(CHECKS)/kinds

# cell_kinds LEVEL DATABASE LOG
cell_kinds = $(call layout_check,$(1),$(KINDS_FLOW)/$(1),cell_kinds,$(2),$(3),SYNTH_NETLIST=$(KINDS_FLOW)/$(1)/synth/$(1).v)

cell-kinds:
	@$(call cell_kinds,pre_bank,$(KINDS_FLOW)/pre_bank/final.odb,$(KINDS)/pre_bank.log)
	@sed -n 's/^  //p' $(KINDS)/pre_bank.log
	@$(call cell_kinds,lancetfish_pre,$(KINDS_FLOW)/lancetfish_pre/final.odb,$(KINDS)/lancetfish_pre.log)
	@sed -n 's/^  //p' $(KINDS)/lancetfish_pre.log

# A partition instance renamed out of every kind must fail the count
cell-kinds-fault:
	@mkdir -p $(KINDS)
	@STAGE_DB=$(KINDS_FLOW)/pre_bank/final.odb FAULT=tests/cases/cell_renamed.tcl FAULT_DB=$(KINDS)/cell_renamed.odb \
	    $(call CHECK_LAYOUT,pre_bank,$(KINDS_FLOW)/pre_bank,scripts/apply_fault.tcl,$(KINDS)/cell_renamed_apply.log)
	@$(call expect_failure,$(call cell_kinds,pre_bank,$(KINDS)/cell_renamed.odb,$(KINDS)/cell_renamed.log),$(KINDS)/cell_renamed.log,in no kind)

.PHONY: cell-kinds cell-kinds-fault

# Fault cases of the own checks, on the same databases
OWN_FAULTS := $(OWN)/faults
OWN_FAULT_CASES := scan-skips-flop control-unreset slvt-heavy clock-bypass fast-clock

own-check-faults: own-checks-inputs
	$(call counted,own-faults,$(OWN_FAULT_CASES))

# own_fault_netlist LEVEL FLOW_DIR DATABASE CASE
own_fault_netlist = mkdir -p $(OWN_FAULTS); \
	STAGE_DB=$(3) FAULT=tests/cases/$(4).tcl FAULT_DB=$(OWN_FAULTS)/$(4).odb \
	    $(call CHECK_LAYOUT,$(1),$(2),scripts/apply_fault.tcl,$(OWN_FAULTS)/$(4)_apply.log) && \
	STAGE_DB=$(OWN_FAULTS)/$(4).odb NETLIST=$(OWN_FAULTS)/$(4).v \
	    $(call CHECK_LAYOUT,$(1),$(2),scripts/write_netlist.tcl,$(OWN_FAULTS)/$(4)_netlist.log)

# A chain one flop short, against the table of the real one
own-faults-scan-skips-flop:
	@$(call own_fault_netlist,pre_bank,$(BANK),$(BANK_OWN).odb,chain_skips_flop)
	@sed 's|^$(OWN)/pre_bank/netlist.v$$|$(OWN_FAULTS)/chain_skips_flop.v|' $(OWN)/scan-bank.f > $(OWN_FAULTS)/scan-bank.f
	@$(call expect_failure,$(call simulation,$(OWN_FAULTS)/scan-bank.f,scan_shift_tb,$(OWN_FAULTS)/scan_shift.log),$(OWN_FAULTS)/scan_shift.log,chain)

own-faults-control-unreset:
	@$(call own_fault_netlist,lancetfish_pre,$(OWN_TOP),$(TOP_OWN).odb,control_unreset)
	@sed 's|^$(OWN)/lancetfish_pre/netlist.v$$|$(OWN_FAULTS)/control_unreset.v|' $(OWN)/reset-x.f > $(OWN_FAULTS)/reset-x.f
	@$(call expect_failure,$(call simulation,$(OWN_FAULTS)/reset-x.f,reset_x_tb,$(OWN_FAULTS)/reset_x.log),$(OWN_FAULTS)/reset_x.log,unknown)

own-faults-slvt-heavy:
	@mkdir -p $(OWN_FAULTS)
	@$(call expect_failure,python3 scripts/slvt_share.py tests/cases/slvt_heavy_top.v tests/cases/slvt_heavy_bank.v \
	    --limit $(SLVT_LIMIT) > $(OWN_FAULTS)/slvt.log,$(OWN_FAULTS)/slvt.log,SLVT)

own-faults-clock-bypass:
	@mkdir -p $(OWN_FAULTS)
	@STAGE_DB=$(BANK_OWN).odb FAULT=tests/cases/clock_bypass.tcl FAULT_DB=$(OWN_FAULTS)/clock_bypass.odb \
	    $(call CHECK_LAYOUT,pre_bank,$(BANK),scripts/apply_fault.tcl,$(OWN_FAULTS)/clock_bypass_apply.log)
	@$(call expect_failure,$(call layout_check,pre_bank,$(BANK),check_clocks,$(OWN_FAULTS)/clock_bypass.odb,$(OWN_FAULTS)/clocks.log,\
	    $(BANK_CLOCK_TARGETS) SPEF=$(call spef_of,$(BANK)) CLOCK_TABLE=$(OWN_FAULTS)/clocks.txt),$(OWN_FAULTS)/clocks.log,skew)

own-faults-fast-clock:
	@mkdir -p $(OWN_FAULTS)
	@$(call expect_failure,( $(call layout_check,lancetfish_pre,$(OWN_TOP),flat_timing,none,$(OWN_FAULTS)/timing_reference.log,\
	    $(call flat_timing_inputs,func,SS) SDC=tests/cases/lancetfish_pre_fast_clock.sdc REFERENCE_SDC=$(OWN_FAULTS)/fast_clock.sdc) ) && \
	    $(call layout_check,lancetfish_pre,$(OWN_TOP),flat_timing,none,$(OWN_FAULTS)/timing.log,\
	    $(call flat_timing_inputs,func,SS) SDC=$(OWN_FAULTS)/fast_clock.sdc),$(OWN_FAULTS)/timing.log,setup)

# Targets made by pattern rules stay off this list, which would hide the rules
.PHONY: $(addprefix ci-,$(CI_STEPS)) $(addprefix faults-,$(FAULT_CASES)) \
	$(addprefix own-,$(filter-out timing-%,$(OWN_STEPS))) $(addprefix own-faults-,$(OWN_FAULT_CASES)) \
	check-placed-bank check-partition-bank check-utilization-bank early-bank early-top equivalence-bank equivalence-fault

# Whole sign-off from a clean checkout: both levels and the ECO revision to GDS,
# the sign-off command on each configuration, then the project's own checks on
# both revisions. Every step runs, and the target fails if any of them did.
.PHONY: signoff
# SIGNOFF_FLAGS=--record writes the runs into runs/signoff.csv
SIGNOFF_FLAGS ?=
# Cores for each sign-off run. With all 15, a top-level run compiles several
# simulators at once and ran out of the machine's 47 GB alone; at 8 it
# peaked near 27 GB (run 20)
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) bank top eco eco-views
	status=0; \
	signoff run signoff/pre_bank.toml -j $(SIGNOFF_JOBS) --out build/signoff/pre_bank $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lancetfish_pre.toml -j $(SIGNOFF_JOBS) --out build/signoff/lancetfish_pre $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lancetfish_pre_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/lancetfish_pre_eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

# Shape of the top's clock trees at the tree stage (buffers by level, sinks by kind, the
# chains to the earliest and latest flop), from its database with placement estimates.
# TREE_FLOW may name the flow folder of another build, which is only read.
TREE_FLOW ?= $(TOP)
.PHONY: tree-shape
tree-shape:
	@mkdir -p $(CHECKS)/tree
	@STAGE_DB=$(TREE_FLOW)/7_cts.odb $(call CHECK_LAYOUT,lancetfish_pre,$(TREE_FLOW),scripts/clock_tree_shape.tcl,$(CHECKS)/tree/shape.log)
	@grep '^tree:' $(CHECKS)/tree/shape.log
