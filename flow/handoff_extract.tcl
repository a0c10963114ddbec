set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl

# TECHNOLOGY, CELLS AND LAYOUT
# The hand-off DEF is the layout that sign-off reads, and the partitions come
# in through the abstracts that sign-off reads with it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, and the extraction would
# leave every via out. Each cut takes the kit's value in ohms, that of the
# platform's via estimates. The kit names none for V9, which carries only the
# supply, so it takes V8's.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
# The kit's rules hold one RC model, so one file serves every corner.
# Couplings under 0.1 fF are grounded.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/$extraction_rules -coupling_threshold 0.1
write_spef $::env(SPEF)
