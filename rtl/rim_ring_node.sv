// ============================================================================
// rim_ring_node.sv
// Register ring node: frames, registers, status view
// ============================================================================

module rim_ring_node #(
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [8:0]  reg_gate_count,
  output logic [6:0]  reg_coh_len,
  output logic [79:0] reg_phase,
  output logic [15:0] reg_scan_start,
  output logic [15:0] reg_scan_step,
  output logic [15:0] reg_loading,
  output logic        commit_request,
  input  logic        commit_busy,
  input  logic [5:0]  status_word
);

  // ---------------------------------------------------------------------------
  // Frame format
  // ---------------------------------------------------------------------------

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [7:0] ADDR_CONTROL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_GATE_COUNT = 8'h02;
  localparam logic [7:0] ADDR_COH_LEN    = 8'h03;
  localparam logic [7:0] ADDR_PHASE0     = 8'h08;
  localparam logic [7:0] ADDR_PHASE1     = 8'h09;
  localparam logic [7:0] ADDR_PHASE2     = 8'h0A;
  localparam logic [7:0] ADDR_PHASE3     = 8'h0B;
  localparam logic [7:0] ADDR_PHASE4     = 8'h0C;
  localparam logic [7:0] ADDR_SCAN_START = 8'h10;
  localparam logic [7:0] ADDR_SCAN_STEP  = 8'h11;
  localparam logic [7:0] ADDR_LOADING    = 8'h12;
  localparam logic [7:0] ADDR_ID         = 8'h1F;

  localparam logic [15:0] BLOCK_ID = 16'h5249;

  // ---------------------------------------------------------------------------
  // Input register and word phase
  // ---------------------------------------------------------------------------

  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        second_word_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q  <= '0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q  <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      second_word_q <= 1'b0;
    end else if (in_valid_q) begin
      second_word_q <= !second_word_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  logic       first_word;
  logic       second_word;
  logic [1:0] word_op;
  logic [5:0] word_node;
  logic       frame_hit;

  assign first_word  = in_valid_q && !second_word_q;
  assign second_word = in_valid_q && second_word_q;
  assign word_op     = in_data_q[15:14];
  assign word_node   = in_data_q[13:8];
  assign frame_hit   = first_word && (word_node == NODE_ID) && (word_op == OP_WRITE || word_op == OP_READ);

  logic       frame_hit_q;
  logic       frame_read_q;
  logic [7:0] frame_addr_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_hit_q  <= 1'b0;
      frame_read_q <= 1'b0;
      frame_addr_q <= '0;
    end else if (first_word) begin
      frame_hit_q  <= frame_hit;
      frame_read_q <= (word_op == OP_READ);
      frame_addr_q <= in_data_q[7:0];
    end
  end

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = second_word && frame_hit_q && !frame_read_q;
  assign read_strobe  = second_word && frame_hit_q && frame_read_q;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic [15:0] phase_q [5];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_gate_count <= 9'd256;
      reg_coh_len    <= 7'd1;
      reg_scan_start <= 16'h0000;
      reg_scan_step  <= 16'h0400;
      reg_loading    <= 16'h1000;
      for (int c = 0; c < 5; c++) begin
        phase_q[c] <= 16'h0000;
      end
    end else if (write_strobe) begin
      case (frame_addr_q)
        ADDR_GATE_COUNT : reg_gate_count <= in_data_q[8:0];
        ADDR_COH_LEN    : reg_coh_len    <= in_data_q[6:0];
        ADDR_PHASE0     : phase_q[0]     <= in_data_q;
        ADDR_PHASE1     : phase_q[1]     <= in_data_q;
        ADDR_PHASE2     : phase_q[2]     <= in_data_q;
        ADDR_PHASE3     : phase_q[3]     <= in_data_q;
        ADDR_PHASE4     : phase_q[4]     <= in_data_q;
        ADDR_SCAN_START : reg_scan_start <= in_data_q;
        ADDR_SCAN_STEP  : reg_scan_step  <= in_data_q;
        ADDR_LOADING    : reg_loading    <= in_data_q;
        default         : ;
      endcase
    end
  end

  assign reg_phase = {phase_q[4], phase_q[3], phase_q[2], phase_q[1], phase_q[0]};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_request <= 1'b0;
    end else begin
      commit_request <= write_strobe && (frame_addr_q == ADDR_CONTROL) && in_data_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [15:0] read_data;

  always_comb begin
    case (frame_addr_q)
      ADDR_STATUS     : read_data = {9'd0, status_word, commit_busy};
      ADDR_GATE_COUNT : read_data = {7'd0, reg_gate_count};
      ADDR_COH_LEN    : read_data = {9'd0, reg_coh_len};
      ADDR_PHASE0     : read_data = phase_q[0];
      ADDR_PHASE1     : read_data = phase_q[1];
      ADDR_PHASE2     : read_data = phase_q[2];
      ADDR_PHASE3     : read_data = phase_q[3];
      ADDR_PHASE4     : read_data = phase_q[4];
      ADDR_SCAN_START : read_data = reg_scan_start;
      ADDR_SCAN_STEP  : read_data = reg_scan_step;
      ADDR_LOADING    : read_data = reg_loading;
      ADDR_ID         : read_data = BLOCK_ID;
      default         : read_data = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid_q;
      if (frame_hit) begin
        ring_out_data <= {OP_RESPONSE, in_data_q[13:0]};
      end else if (read_strobe) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= in_data_q;
      end
    end
  end

endmodule
