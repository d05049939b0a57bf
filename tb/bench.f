tb/zdec_tb_stream_check.sv
tb/zdec_tb.sv
