# Final views of prd: the routed DEF and the netlist

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)

check_placement
report_design_area

write_def $::env(RESULT_DIR)/prd.def
# Fill cells have no logic, so the netlist leaves them out.
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULT_DIR)/prd.v
