// ============================================================================
// prof_beats.sv
// Profile beats of the top bench with their clk cycle
// ============================================================================

// Bound into rim_tb. Every beat that the profile port hands over is written
// to the file of +beats= as the cycle, tdata, tlast and tuser, so that two
// runs on the same stimulus can be compared beat by beat and cycle by cycle.
module prof_beats (
  input  logic        clk,
  input  logic        prof_tvalid,
  input  logic        prof_tready,
  input  logic [63:0] prof_tdata,
  input  logic        prof_tlast,
  input  logic [7:0]  prof_tuser
);

  longint cycle = 0;
  int     handle;
  string  path;

  initial begin
    if (!$value$plusargs("beats=%s", path)) begin
      $fatal(1, "prof_beats: no +beats= file");
    end
    handle = $fopen(path, "w");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (prof_tvalid && prof_tready) begin
      $fwrite(handle, "%0d %h %b %h\n", cycle, prof_tdata, prof_tlast, prof_tuser);
    end
  end

endmodule

bind rim_tb prof_beats u_beats (
  .clk         (clk),
  .prof_tvalid (prof_tvalid),
  .prof_tready (prof_tready),
  .prof_tdata  (prof_tdata),
  .prof_tlast  (prof_tlast),
  .prof_tuser  (prof_tuser)
);
