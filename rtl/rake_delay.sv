// ============================================================================
// rake_delay.sv  Delay line of the kit's delay cells
// ============================================================================

// A fixed delay on one signal, for an ordering between two ways of one net that timing
// holds. The cells are instantiated, since synthesis would drop a behavioral delay,
// and the layout keeps them as they are.
module rake_delay #(
  parameter int STAGES = 3
) (
  input  logic in,
  output logic out
);

  logic [STAGES:0] chain;

  assign chain[0] = in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A (chain[stage]),
      .X (chain[stage + 1])
    );
  end

  assign out = chain[STAGES];

endmodule
