// ============================================================================
// rim_packet_buffer.sv
// One-packet buffer of twelve profile beats
// ============================================================================

// Powers are packed four to a beat and pushed into a twelve-stage shift
// register; the oldest beat sits in the last stage. Filling and sending never
// overlap, so both use the same shift.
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
  logic [47:0] partial;
  logic [3:0]  count;
  logic        full;
  logic        push;
  logic        take;
  logic [63:0] beat [BEATS];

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
    // Lanes are written by a case, not a variable part-select, because one
    // synthesis reader dropped the upper lanes of the part-select form.
    if (power_valid) begin
      case (lane)
        2'd0:    partial[15:0]  <= power;
        2'd1:    partial[31:16] <= power;
        2'd2:    partial[47:32] <= power;
        default: ;
      endcase
    end
    if (push || take) begin
      beat[0] <= {power, partial};
      for (int index = 1; index < BEATS; index++) begin
        beat[index] <= beat[index - 1];
      end
    end
  end

  assign empty     = !full && (count == 4'd0);
  assign pkt_ready = full;
  assign pkt_valid = full;
  assign pkt_data  = beat[BEATS - 1];
  assign pkt_last  = full && (count == 4'd1);

endmodule
