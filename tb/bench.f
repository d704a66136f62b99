+incdir+tb
model/mac_model.sv
tb/cheddar_tb_pkg.sv
tb/cheddar_mac_tb.sv
