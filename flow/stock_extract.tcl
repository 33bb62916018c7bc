# Parasitics of a routed top stage from the stock extractor, with the platform's rules,
# read from the stage's DEF. On the layout of run 29 the flow's own extraction read up to
# 12% less capacitance on long hub nets than this one, which gives the sign-off's figures
# net for net, and setup up to 62 ps better on paths through them.

set level $::env(LEVEL)
set out_dir $::env(FLOW_OUT)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)
set project_dir [file dirname [file dirname [file normalize [info script]]]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $project_dir/build/flow/pre_bank/pre_bank.lef
read_def $out_dir/$stage.def
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${stage}_stock.spef
