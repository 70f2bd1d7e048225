-f tb/gate/kit.f
tb/gate/gate_scan_tb.sv
