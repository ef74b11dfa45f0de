// lane tile, its unit test and our own model of the kit's clock gate cell
../../tb/models/ICGx1_ASAP7_75t_L.v
../../rtl/clock_gate.v
../../rtl/lane_dct8.v
../../rtl/lane_rowpass.v
../../rtl/lane_transpose.v
../../rtl/lane_colpass.v
../../rtl/lane_coefstore.v
../../rtl/lane_zigzag.v
../../rtl/lane_quant.v
../../rtl/lane_rice.v
../../rtl/lane_length.v
../../rtl/lane_coder.v
../../rtl/lane_packer.v
../../rtl/lane_estimator.v
../../rtl/lane_control.v
../../rtl/rawenc_lane.v
lane_tb.sv
