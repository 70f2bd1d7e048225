-f tb/gate/kit.f
tb/gate/gate_latency_check.sv
tb/gate/gate_latency_tb.sv
