lane_frames.sv
prach_lane.v
lane_ctrl.v
root_gen.v
occasion_buffer.v
conj_mult.v
idft256.v
idft_stage.v
idft_delay.v
idft_rotate.v
twiddle_table.v
power_sum.v
profile_store.v
zc_inverse_table.v
zc_square_table.v
zc_fold_table.v
zc_table.v
clock_gate.v
sram_256x32.v
rf_64x64.v
rf_128x64.v
icg_open.v
macro_stubs.v
