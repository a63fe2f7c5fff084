tb/tb_pkg.sv
tb/tb_ring_master.sv
tb/tb_span_driver.sv
tb/tb_pixel_checker.sv
tb/tb_axi_memory.sv
tb/tb_axi_monitor.sv
tb/shingle_pg_tb.sv
