# Words: TOP SDC OUT_DIR THREADS LIB_DIR MACRO_LIB RTL_FILES..
set rtl_files [lassign $argv top sdc out_dir threads lib_dir macro_lib]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# SS at 0.63 V and 100 C. LVT comes first, so flops and clock buffers take it.
set libs {}
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$libs $macro_lib

# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the layout scripts.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Every register of the source stays under its own name and polarity, for the equivalence check
# and the reset checks of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_reset_inputs {rst_n ctrl_rst_n l2_rst_n}

read_rtl -top $top -ignore_assertions {*}$rtl_files
link_design $top

# Clock gates written in the source stay, also those whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# The constraints may source the sign-off helpers.
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
