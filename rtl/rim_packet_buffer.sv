// ============================================================================
// rim_packet_buffer.sv
// One-packet buffer of twelve profile beats
// ============================================================================

// Each power is written at the place of its height, so a scan may start at
// any height. Beat b holds heights 4b to 4b+3. Filling and sending never
// overlap.
module rim_packet_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        power_valid,
  input  logic [5:0]  power_height,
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

  localparam int HEIGHTS = 48;
  localparam int BEATS   = 12;

  logic [5:0] count;
  logic [3:0] beat;
  logic       full;
  logic       take;

  assign take = full && pkt_take;

  // ---------------------------------------------------------------------------
  // Fill and send control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 6'd0;
      beat     <= 4'd0;
      full     <= 1'b0;
      pkt_gate <= 8'd0;
    end else begin
      if (power_valid) begin
        if (count == 6'(HEIGHTS - 1)) begin
          count    <= 6'd0;
          full     <= 1'b1;
          pkt_gate <= gate_in;
        end else begin
          count <= count + 6'd1;
        end
      end
      if (take) begin
        if (beat == 4'(BEATS - 1)) begin
          beat <= 4'd0;
          full <= 1'b0;
        end else begin
          beat <= beat + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word storage
  // ---------------------------------------------------------------------------
  // Every word has its own clock gate, opened only for its write, so the data
  // flops need no hold multiplexer. They carry no reset; pkt_data is
  // qualified by pkt_valid.
  logic [15:0] word [HEIGHTS];

  for (genvar height = 0; height < HEIGHTS; height++) begin : g_word
    logic        word_clk;
    logic [15:0] value;

    rim_clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (power_valid && power_height == 6'(height)),
      .test_enable (test_enable),
      .clk_out     (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= power;
    end

    assign word[height] = value;
  end

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------
  always_comb begin
    pkt_data = '0;
    for (int index = 0; index < BEATS; index++) begin
      if (beat == 4'(index)) begin
        pkt_data = {word[4 * index + 3], word[4 * index + 2], word[4 * index + 1], word[4 * index]};
      end
    end
  end

  assign empty     = !full && (count == 6'd0);
  assign pkt_ready = full;
  assign pkt_valid = full;
  assign pkt_last  = full && (beat == 4'(BEATS - 1));

endmodule
