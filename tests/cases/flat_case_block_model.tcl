# Flat timing case, partition timing model

# Write the model that the top's port budgets are resolved with
set nldm $::env(FLAT_CASE_PLATFORM)/lib/NLDM
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog tests/cases/flat_case_block.v
link_design flat_case_block
read_sdc tests/cases/flat_case_block.sdc
read_spef tests/cases/flat_case_block.spef
write_timing_model -library_name flat_case_block_slow -cell_name flat_case_block $::env(FLAT_CASE_MODEL)
puts "flat_case_block_model: wrote $::env(FLAT_CASE_MODEL)"
