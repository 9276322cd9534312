../../tb/models/fakeram_256x64.sv
../../tb/models/ICGx2_ASAP7_75t_L.sv
../../rtl/clock_gate.sv
../../rtl/sync_2ff.sv
../../rtl/reset_sync.sv
../../rtl/sram_256x64.sv
../../rtl/bias_builder.sv
../../rtl/pair_builder.sv
../../rtl/difference_builder.sv
../../rtl/l1_lane.sv
../../rtl/l2_lane.sv
../../rtl/l3_lane.sv
../../rtl/prior_queue.sv
../../rtl/bias_unit.sv
../../rtl/delay_stage.sv
../../rtl/pipe_ctrl.sv
../../rtl/cdc_handshake.sv
../../rtl/reg_ring.sv
../../rtl/mld_slice.sv
../../tests/reset_x/reset_x_tb.sv
