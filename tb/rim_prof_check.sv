// ============================================================================
// rim_prof_check.sv
// Profile stream and ring protocol checks
// ============================================================================

module rim_prof_check (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] prof_tdata,
  input logic        prof_tvalid,
  input logic        prof_tlast,
  input logic [7:0]  prof_tuser,
  input logic        prof_tready,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_out_valid
);

  // Checks start with the first reset, so the state before it may be anything.
  bit          core_armed = 1'b0;
  bit          ring_armed = 1'b0;
  bit          in_reset   = 1'b0;

  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic [7:0]  held_user;
  int          beat;
  logic [7:0]  packet_gate;
  bit          gate_seen;
  logic [7:0]  last_gate;
  bit          moved_at_once;
  bit          previous_at_once;
  int          idle_due;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%t)", message, $realtime);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Profile port
  // ---------------------------------------------------------------------------
  // rst_n is judged from the second edge on, so an assertion that lands on a
  // clock edge counts from the next one.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (core_armed && in_reset && prof_tvalid !== 1'b0)
        fail("prof_tvalid is not low during core reset");
      core_armed = 1'b1;
      in_reset   = 1'b1;
      held_valid = 1'b0;
      beat       = 0;
      gate_seen  = 1'b0;
      idle_due   = 0;
    end else if (core_armed) begin
      in_reset = 1'b0;
      if ($isunknown(prof_tvalid))
        fail("prof_tvalid is unknown");
      if ($isunknown(prof_tlast))
        fail("prof_tlast is unknown");

      // stall rules
      if (held_valid) begin
        if (!prof_tvalid)
          fail("prof_tvalid dropped before the handshake");
        else if (prof_tdata !== held_data || prof_tuser !== held_user || prof_tlast !== held_last)
          fail($sformatf("payload changed while stalled (gate %0d beat %0d)", held_user, beat));
      end

      // a packet moves as 12 consecutive beats while prof_tready is high
      if (beat != 0 && prof_tready && !prof_tvalid)
        fail($sformatf("idle cycle at beat %0d of gate %0d with prof_tready high", beat, packet_gate));

      // two idle cycles after a packet whose last two beats were not held
      if (idle_due != 0) begin
        if (prof_tvalid)
          fail($sformatf("gate %0d follows gate %0d too early (idle cycles: %0d of 2)",
                         prof_tuser, last_gate, 2 - idle_due));
        idle_due = idle_due - 1;
      end

      // packet framing and gate order
      if (prof_tvalid && prof_tready) begin
        moved_at_once = !held_valid;
        if ($isunknown(prof_tdata) || $isunknown(prof_tuser))
          fail("unknown bits in a beat");
        if (beat == 0) begin
          if (gate_seen && prof_tuser != 8'd0 && prof_tuser != last_gate + 8'd1)
            fail($sformatf("gate %0d follows gate %0d", prof_tuser, last_gate));
          packet_gate = prof_tuser;
        end else if (prof_tuser != packet_gate) begin
          fail($sformatf("gate %0d interrupts gate %0d at beat %0d", prof_tuser, packet_gate, beat));
        end
        if (prof_tlast != (beat == 11))
          fail($sformatf("prof_tlast is %0b on beat %0d of gate %0d", prof_tlast, beat, packet_gate));
        if (beat == 11) begin
          beat      = 0;
          gate_seen = 1'b1;
          last_gate = packet_gate;
          if (previous_at_once && moved_at_once)
            idle_due = 2;
        end else begin
          beat = beat + 1;
        end
        previous_at_once = moved_at_once;
      end

      held_valid = prof_tvalid && !prof_tready;
      held_data  = prof_tdata;
      held_last  = prof_tlast;
      held_user  = prof_tuser;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1)
      ring_armed = 1'b1;
    else if (ring_armed && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
  end

endmodule
