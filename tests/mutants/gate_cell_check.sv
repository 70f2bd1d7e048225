// ============================================================================
// gate_cell_check.sv
// Formal gate cell model against the kit's cell
// ============================================================================

// The model of tests/mutants/gate_cell_model.sv is read under the name
// gate_cell_model, because it shares its module name with the kit's cell.
// Every sequence of four input vectors is applied from both latch states,
// which covers every transition of the cell's one bit of state.
`timescale 1ns/1ps

module gate_cell_check;

  logic gate;
  logic sce;
  logic clk;
  logic kit_gclk;
  logic model_gclk;
  int   checks;
  int   mismatches;

  sg13g2_slgcp_1 u_kit (
    .GCLK (kit_gclk),
    .GATE (gate),
    .SCE  (sce),
    .CLK  (clk)
  );

  gate_cell_model u_model (
    .GCLK (model_gclk),
    .GATE (gate),
    .SCE  (sce),
    .CLK  (clk)
  );

  task automatic apply(input logic [2:0] inputs);
    {gate, sce, clk} = inputs;
    #1;
    checks++;
    if (kit_gclk !== model_gclk) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch: GATE %b SCE %b CLK %b, kit %b, model %b", gate, sce, clk, kit_gclk,
                 model_gclk);
      end
    end
  endtask

  initial begin
    checks     = 0;
    mismatches = 0;
    for (int state = 0; state < 2; state++) begin
      for (int sequence_index = 0; sequence_index < 4096; sequence_index++) begin
        apply({1'(state), 2'b00});
        for (int place = 0; place < 4; place++) begin
          apply(3'(sequence_index >> (3 * place)));
        end
      end
    end
    $display("gate cell check: %0d checks, %0d mismatches", checks, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "gate cell model differs from the kit's cell");
    end
    $finish;
  end

endmodule
