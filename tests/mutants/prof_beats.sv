// ============================================================================
// prof_beats.sv
// Profile beats and packet ready cycles of the top bench
// ============================================================================

// Bound into rim_tb. Every beat that the profile port hands over is written
// to the file of +beats= as the cycle, tdata, tlast and tuser, so that two
// runs on the same stimulus can be compared beat by beat and cycle by cycle.
// The packets wait for the profile port in gate order, which can hide an
// engine's packet that is ready earlier or later, so every change of the
// engines' pkt_ready is written to the file of +ready= as the cycle, the
// ready bits and the gate of each ready engine (0 for the others, whose
// pkt_gate the profile output does not read).
module prof_beats (
  input  logic        clk,
  input  logic        prof_tvalid,
  input  logic        prof_tready,
  input  logic [63:0] prof_tdata,
  input  logic        prof_tlast,
  input  logic [7:0]  prof_tuser,
  input  logic [7:0]  pkt_ready,
  input  logic [63:0] pkt_gate
);

  longint      cycle = 0;
  int          beat_handle;
  int          ready_handle;
  string       path;
  logic [7:0]  ready_before = '0;
  logic [63:0] ready_gate;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      ready_gate[8*n +: 8] = pkt_ready[n] ? pkt_gate[8*n +: 8] : 8'd0;
    end
  end

  initial begin
    if (!$value$plusargs("beats=%s", path)) begin
      $fatal(1, "prof_beats: no +beats= file");
    end
    beat_handle = $fopen(path, "w");
    if (!$value$plusargs("ready=%s", path)) begin
      $fatal(1, "prof_beats: no +ready= file");
    end
    ready_handle = $fopen(path, "w");
  end

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    ready_before <= pkt_ready;
    if (prof_tvalid && prof_tready) begin
      $fwrite(beat_handle, "%0d %h %b %h\n", cycle, prof_tdata, prof_tlast, prof_tuser);
    end
    if (pkt_ready !== ready_before) begin
      $fwrite(ready_handle, "%0d %h %h\n", cycle, pkt_ready, ready_gate);
    end
  end

endmodule

bind rim_tb prof_beats u_beats (
  .clk         (clk),
  .prof_tvalid (prof_tvalid),
  .prof_tready (prof_tready),
  .prof_tdata  (prof_tdata),
  .prof_tlast  (prof_tlast),
  .prof_tuser  (prof_tuser),
  .pkt_ready   (8'(dut.pkt_ready)),
  .pkt_gate    (64'(dut.pkt_gate))
);
