model/ric_model_pkg.sv
tb/ric_tb_pkg.sv
tb/ric_tb_if.sv
tb/ric_tb_random.sv
tb/ric_tb_kernel.sv
tb/ric_tb_line_plan.sv
tb/ric_tb_symbol_record.sv
tb/ric_tb_scoreboard.sv
tb/ric_tb_apb_master.sv
tb/ric_tb_tone_source.sv
tb/ric_tb_tone_sink.sv
tb/ric_tb_env.sv
tb/ric_tb_tests.sv
tb/fenite_ric_tb.sv
