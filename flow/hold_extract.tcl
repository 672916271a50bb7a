source [file dirname [info script]]/load.tcl
lappend built_stages eco fix slew_eco slew
read_layout slew

# EXTRACTION FOR THE HOLD STAGE
#
# The hold stage times on the extraction rules that the sign-off reads,
# the kit's own rcx_patterns.rules, not the platform's copy with the
# tables of M8 and above taken out that the other stages use. On run
# route-16's final database the two disagree: the platform's rules give
# the net from g_bank[6].u_bank.g_slice[11].select_lr to the scan input of
# u_xbar.g_slice[15].select[22] 10.07 fF and the kit's 8.27 fF, and that
# endpoint read +10.6 ps of hold at FF on the platform's rules and +4.7 ps
# at sign-off. The database is only read here, and the rules file is read
# where the kit keeps it.
if {![info exists ::env(KIT_DIR)]} {
    error "hold: KIT_DIR, the kit's platform folder, is not set"
}
set rules $::env(KIT_DIR)/rcx_patterns.rules
if {![file exists $rules]} {
    error "hold: no extraction rules at $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/slew_kit.spef.tmp
file rename -force $flow_dir/slew_kit.spef.tmp $flow_dir/slew_kit.spef
puts "hold: slew database extracted with $rules"
