# Pompano-RSZ Liberty model in the chip's timing
# The model's setup and hold arcs already hold the block's 5% derates, so no
# check derate may act on them. Its clock-to-output and clock tree arcs are
# nominal and take the block's cell delay derates here.
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */pompano_rsz]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */pompano_rsz]
set_timing_derate -early -cell_check 1.0 [get_lib_cells */pompano_rsz]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */pompano_rsz]
