# A damaged copy of a final database for the reset window report's bad-input run: the D pin of
# memory 0's write-enable register is cut from its net, so no path reaches it.
# Environment: RW_DB, RW_DAMAGED_DB
read_db $::env(RW_DB)
set inst [lindex [get_cells -quiet {u_seq.coef_wen[0]*}] 0]
if {$inst eq ""} { puts "FAIL damage: no write-enable register"; exit 1 }
set iterm [[ord::get_db_block] findITerm "[get_full_name $inst]/D"]
if {$iterm eq "NULL"} { puts "FAIL damage: no D pin on [get_full_name $inst]"; exit 1 }
$iterm disconnect
write_db $::env(RW_DAMAGED_DB)
puts "damaged: [get_full_name $inst]/D cut"
