rtl/rim_recip_table.sv
rtl/rim_recip.sv
tb/unit/engine/tb_rim_recip.sv
