# Extraction of one corner from the DEF, in a session of its own, as the sign-off does it

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# the kit's via resistances, which the platform's technology LEF leaves out
set tech [ord::get_db_tech]
foreach item $::env(VIA_RESISTANCE) {
    lassign [split $item :] layer ohms
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
