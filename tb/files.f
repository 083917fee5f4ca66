tb/arborg_tb_pkg.sv
tb/arborg_stats_pkg.sv
tb/arborg_ahb_master.sv
tb/arborg_result_checker.sv
tb/arborg_tb.sv
