// ============================================================================
// rim_packet_buffer.sv
// One-packet buffer of twelve profile beats
// ============================================================================

// Heights 4b+i of every beat b sit in lane i, a twelve-stage shift register
// of powers. A power enters its lane when it arrives, so a lane moves one
// place per four powers; the oldest beat sits in the last stage of all four
// lanes. Filling and sending never overlap, so both use the same shift.
module rim_packet_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_valid,
  input  logic [15:0] power,
  input  logic [7:0]  gate_in,
  input  logic        pkt_take,
  output logic        empty,
  output logic        pkt_ready,
  output logic [7:0]  pkt_gate,
  output logic        pkt_valid,
  output logic [63:0] pkt_data,
  output logic        pkt_last
);

  localparam int BEATS = 12;

  logic [1:0]  lane;
  logic [3:0]  count;
  logic        full;
  logic        push;
  logic        take;
  logic [15:0] stage [4][BEATS];

  assign push = power_valid && (lane == 2'd3);
  assign take = full && pkt_take;

  // ---------------------------------------------------------------------------
  // Fill and send control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane     <= 2'd0;
      count    <= 4'd0;
      full     <= 1'b0;
      pkt_gate <= 8'd0;
    end else begin
      if (power_valid) begin
        lane <= lane + 2'd1;
      end
      if (push) begin
        count <= count + 4'd1;
        if (count == 4'(BEATS - 1)) begin
          full     <= 1'b1;
          pkt_gate <= gate_in;
        end
      end else if (take) begin
        count <= count - 4'd1;
        if (count == 4'd1) begin
          full <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat storage
  // ---------------------------------------------------------------------------
  // Data flops carry no reset; pkt_data is qualified by pkt_valid.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if ((power_valid && lane == 2'(position)) || take) begin
        stage[position][0] <= power;
        for (int index = 1; index < BEATS; index++) begin
          stage[position][index] <= stage[position][index - 1];
        end
      end
    end
  end

  assign empty     = !full && (count == 4'd0);
  assign pkt_ready = full;
  assign pkt_valid = full;
  assign pkt_data  = {stage[3][BEATS - 1], stage[2][BEATS - 1], stage[1][BEATS - 1], stage[0][BEATS - 1]};
  assign pkt_last  = full && (count == 4'd1);

endmodule
