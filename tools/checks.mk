# Tool command lines of the project checks, included by the project's Makefile

# Check script on a stage database: LEVEL FLOW_DIR SCRIPT LOG
CHECK_LAYOUT = LEVEL=$(1) FLOW_OUT=$(2) laypnr -threads $(THREADS) -no_init -no_splash -exit $(3) > $(4) 2>&1

# Equivalence of a layout netlist with the RTL: TOP FOLDER RTL..
# Both designs and the synthesis hints lie in FOLDER/inputs. The check runs in FOLDER by its real path,
# because it refuses inputs in its working folder or behind the build link.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_2*.lib)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

EQUIV_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--findings $(2)/inputs/reference.findings -o $(2)/inputs/reference.v $(3) > $(2)/reference.log 2>&1

# Job file of an equivalence run: TOP FOLDER
# The reference has x where the RTL reads past the end of an array, which may take any value.
# The hints of synthesis name the clock-gate reading that the proof needs (a library clock
# gate stands for the enable of its flip-flops); without them the search found no relation
# between the registers at five slots.
EQUIV_JOB = printf '%s\n' \
	"input_paths:" \
	"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"constants: {scan_en: 0}" \
	"clock_gates: as_enables" \
	"hints: ['inputs/hints']" \
	"budget_wall_s: 1200" \
	"threads: $(THREADS)" \
	"report_json: 'report.json'" > $(2)/job.yaml

EQUIV = (cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1)

# Four-state simulation of a netlist testbench, cells without timing: FILE_LIST TOP LOG
SIMULATE = poppy sim -nospecify -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# Verdict line of an equivalence run: FOLDER
EQUIV_VERDICT = sed -n 's/.*Verdict: //p' $(1)/eqcheck.log
