model/ric_model_pkg.sv
tests/model/ric_model_test.sv
