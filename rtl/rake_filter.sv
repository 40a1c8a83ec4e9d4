// ============================================================================
// rake_filter.sv  Pilot filter and channel estimate store
// ============================================================================

module rake_filter #(
  parameter int FINGERS = 8,
  localparam int FW     = (FINGERS <= 8) ? 3 : 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               chip_strobe_early,
  input  logic               chip_strobe,
  input  logic [7:0]         filter_alpha,

  input  logic               filter_wake,
  input  logic               estimate_read,
  input  logic [FW-1:0]      estimate_finger,
  output logic [47:0]        estimate_pair,
  input  logic               pilot_valid,
  input  logic [FW-1:0]      pilot_finger,
  input  logic [47:0]        pilot_pair,
  input  logic [FINGERS-1:0] estimate_clear,

  input  logic [11:2]        rb_addr,
  input  logic               rb_read_pre,
  input  logic               rb_read,
  output logic [31:0]        rb_rdata
);

  localparam logic [11:2] EST_BASE = 10'h180;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic unit_enable;
  logic unit_wake;
  logic unit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= unit_wake;
    end
  end

  rake_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Estimate store
  // ==========================================================================

  // Each finger's pair {h2, h1} sits behind its own bank gate
  logic [47:0]        store [FINGERS];
  logic [FINGERS-1:0] bank_enable;
  logic [FINGERS-1:0] bank_clk;
  logic [FINGERS-1:0] clear_now;
  logic               write_valid;
  logic [FW-1:0]      write_finger;
  logic [1:0]         write_part;
  logic [11:0]        write_value;

  for (genvar f = 0; f < FINGERS; f++) begin : g_bank
    rake_clock_gate u_bank_gate (
      .clk         (unit_clk),
      .enable      (bank_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[f])
    );

    logic [47:0] entry;

    // A clear wins over an update in the same cycle
    always_ff @(posedge bank_clk[f] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (clear_now[f]) begin
        entry <= '0;
      end else if (write_valid && write_finger == FW'(f)) begin
        // Fixed slices, because one synthesis front end lost all but the
        // first component of a variable part-select on this flop.
        case (write_part)
          2'd0:    entry[11:0]  <= write_value;
          2'd1:    entry[23:12] <= write_value;
          2'd2:    entry[35:24] <= write_value;
          default: entry[47:36] <= write_value;
        endcase
      end
    end

    assign store[f] = entry;
  end

  // ==========================================================================
  // Estimate read port
  // ==========================================================================

  // Loaded only for a data job
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_pair <= '0;
    end else if (estimate_read) begin
      estimate_pair <= store[estimate_finger];
    end
  end

  // ==========================================================================
  // Update pipeline
  // ==========================================================================

  // One component per cycle, in store order (p0.re, p0.im, p1.re, p1.im). The
  // combiner holds pilot_pair through the four difference cycles.
  logic [2:0]         step;
  logic [3:0]         issue;
  logic [1:0]         issue_part;
  logic               job_cancel;
  logic               issue_clear;
  logic [7:0]         alpha;

  logic               difference_valid;
  logic [FW-1:0]      difference_finger;
  logic [1:0]         difference_part;
  logic [11:0]        difference_estimate;
  logic signed [12:0] difference;
  logic [11:0]        issue_estimate;

  logic               product_valid;
  logic [FW-1:0]      product_finger;
  logic [1:0]         product_part;
  logic [11:0]        product_estimate;
  logic signed [20:0] product;

  assign issue          = {step, pilot_valid};
  assign issue_estimate = store[pilot_finger][12*issue_part +: 12];
  assign issue_clear    = estimate_clear[pilot_finger] | (job_cancel & ~pilot_valid);

  always_comb begin
    issue_part = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (issue[i]) begin
        issue_part = 2'(i);
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= '0;
      job_cancel <= 1'b0;
      alpha      <= '0;
    end else begin
      step <= issue[2:0];
      if (pilot_valid) begin
        alpha <= filter_alpha;
      end
      if (|issue) begin
        job_cancel <= issue_clear;
      end
    end
  end

  // A finger cleared while its update is in flight drops the rest of it
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid    <= 1'b0;
      difference_finger   <= '0;
      difference_part     <= '0;
      difference_estimate <= '0;
      difference          <= '0;
    end else begin
      difference_valid <= (|issue) & ~issue_clear;
      if (|issue) begin
        difference_finger   <= pilot_finger;
        difference_part     <= issue_part;
        difference_estimate <= issue_estimate;
        difference          <= 13'(signed'(pilot_pair[12*issue_part +: 12])) - 13'(signed'(issue_estimate));
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_finger   <= '0;
      product_part     <= '0;
      product_estimate <= '0;
      product          <= '0;
    end else begin
      product_valid <= difference_valid & ~estimate_clear[difference_finger];
      if (difference_valid) begin
        product_finger   <= difference_finger;
        product_part     <= difference_part;
        product_estimate <= difference_estimate;
        product          <= signed'({1'b0, alpha}) * difference;
      end
    end
  end

  // h <= sat_12(h + rnd_8(alpha * (p - h)))
  logic signed [12:0] step_size;
  logic signed [13:0] updated;

  assign step_size    = 13'((product + 21'sd128) >>> 8);
  assign updated      = 14'(signed'(product_estimate)) + 14'(step_size);
  assign write_valid  = product_valid;
  assign write_finger = product_finger;
  assign write_part   = product_part;

  always_comb begin
    if (updated > 14'sd2047) begin
      write_value = 12'h7FF;
    end else if (updated < -14'sd2048) begin
      write_value = 12'h800;
    end else begin
      write_value = updated[11:0];
    end
  end

  // ==========================================================================
  // Bank enables and clears
  // ==========================================================================

  // The fingers pulse estimate_clear in t4, so each strobe opens the unit at
  // the ends of t2, t3 and t4 without any other warning.
  logic [1:0] strobe_count;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
      clear_now    <= '0;
      bank_enable  <= '0;
    end else begin
      if (chip_strobe) begin
        strobe_count <= 2'd1;
      end else if (strobe_count != 2'd0) begin
        strobe_count <= strobe_count - 2'd1;
      end
      clear_now <= estimate_clear;
      for (int f = 0; f < FINGERS; f++) begin
        bank_enable[f] <= estimate_clear[f]
                        | (difference_valid & (difference_finger == FW'(f)));
      end
    end
  end

  // ==========================================================================
  // Register bank
  // ==========================================================================

  logic [9:0]    word_offset;
  logic          address_hit;
  logic [FW-1:0] read_finger;
  logic [23:0]   read_estimate;
  logic [23:0]   register_read;

  assign word_offset   = rb_addr - EST_BASE;
  assign address_hit   = (rb_addr >= EST_BASE) && (word_offset < 10'(2 * FINGERS));
  assign read_finger   = FW'(word_offset[9:1]);
  assign read_estimate = store[read_finger][24*word_offset[0] +: 24];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_read <= '0;
    end else begin
      register_read <= (rb_read & address_hit) ? read_estimate : 24'd0;
    end
  end

  assign rb_rdata = {{4{register_read[23]}}, register_read[23:12],
                     {4{register_read[11]}}, register_read[11:0]};

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  logic busy;

  assign busy = pilot_valid
              | (|estimate_clear)
              | (|step)
              | difference_valid
              | product_valid
              | (|clear_now)
              | (|bank_enable)
              | (|register_read);

  assign unit_wake = filter_wake
                   | chip_strobe_early
                   | chip_strobe
                   | (strobe_count != 2'd0)
                   | busy
                   | ((rb_read_pre | rb_read) & address_hit);

endmodule
