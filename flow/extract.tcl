# Parasitics of a routed database as sign-off reads them: the technology LEF's via resistances,
# the nominal extraction, and its capacitance scaled by 1.12 at slow and 0.88 at fast

read_db $::env(EXTRACT_DB)
set dir $::env(EXTRACT_DIR)

# Via resistances
# The database keeps the tenfold lower via resistances that the flow sets for its estimates.
set tech [ord::get_db_tech]
set layer ""
set type ""
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/nominal.spef

# Corner copies
foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $dir/nominal.spef > $dir/$corner.spef
}
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to $dir"
