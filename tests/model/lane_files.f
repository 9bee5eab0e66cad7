model/ric_model_pkg.sv
dual_lane/model/ric_lane_model_pkg.sv
tests/model/ric_lane_model_test.sv
