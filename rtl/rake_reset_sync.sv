// ============================================================================
// rake_reset_sync.sv  Two-flop reset synchronizer
// ============================================================================

module rake_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  generate
    if (ASYNC_ASSERT) begin : g_async_assert
      always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          stages <= 2'b00;
        end else begin
          stages <= {stages[0], 1'b1};
        end
      end
    end else begin : g_sync_assert
      // No clear on these flops: assertion must also pass both stages, so the
      // handshake logic behind them sees reset begin and end on its own clock.
      always_ff @(posedge clk) begin
        stages <= {stages[0], rst_n_in};
      end
    end
  endgenerate

  // Scan controls the reset directly
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
