# Netlists of prd, with and without supply connections

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)

# Fill cells have no logic, so both netlists leave them out.
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULT_DIR)/prd.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(RESULT_DIR)/prd.pg.v
puts "handoff: netlists written, [llength [get_cells *]] instances"
