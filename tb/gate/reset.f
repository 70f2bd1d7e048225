-f tb/gate/kit.f
tb/gate/gate_reset_tb.sv
