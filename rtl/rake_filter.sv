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

  input  logic               register_request,
  input  logic [11:2]        rb_addr,
  input  logic               rb_write_pre,
  input  logic               rb_write,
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
  // Read port
  // ==========================================================================

  // One FINGERS-to-1 port serves the combiner's data jobs, the first cycle
  // of a pilot update and the EST registers, in that order. Jobs are four
  // cycles apart, so the first two never meet and an EST read finds the
  // port free in one of its two cycles. The unit is kept open while a
  // register request is raised, so it runs in the first of them.
  logic [47:0]   store [FINGERS];
  logic [FW-1:0] register_finger;
  logic [FW-1:0] port_finger;
  logic [47:0]   port_data;
  logic          port_free;

  assign port_free   = ~estimate_read & ~pilot_valid;
  assign port_finger = estimate_read ? estimate_finger : (pilot_valid ? pilot_finger : register_finger);
  assign port_data   = store[port_finger];

  // Loaded only for a data job
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_pair <= '0;
    end else if (estimate_read) begin
      estimate_pair <= port_data;
    end
  end

  // ==========================================================================
  // Update pipeline
  // ==========================================================================

  // One component per cycle in store order (p0.re, p0.im, p1.re, p1.im). The
  // combiner holds pilot_pair through the four issue cycles. The first
  // component comes from the port, the other three from a copy taken with it.
  logic [1:0]         step;
  logic               issue;
  logic [1:0]         issue_part;
  logic [FW-1:0]      issue_finger;
  logic [11:0]        issue_estimate;
  logic [11:0]        issue_pilot;
  logic               issue_cancel;
  logic               job_cancel;
  logic [FINGERS-1:0] clear_now;
  logic [35:0]        later_parts;
  logic [7:0]         alpha;
  logic               alpha_enable;
  logic [7:0]         job_alpha;

  logic               update_valid;
  logic [FW-1:0]      update_finger;
  logic [1:0]         update_part;
  logic [11:0]        update_estimate;
  logic signed [12:0] difference;

  assign issue        = pilot_valid | (step != 2'd0);
  assign issue_part   = pilot_valid ? 2'd0 : step;
  assign issue_finger = pilot_valid ? pilot_finger : update_finger;
  assign issue_pilot  = pilot_pair[12*issue_part +: 12];
  assign issue_cancel = estimate_clear[issue_finger] | clear_now[issue_finger] | (job_cancel & ~pilot_valid);

  always_comb begin
    case (step)
      2'd1:    issue_estimate = later_parts[11:0];
      2'd2:    issue_estimate = later_parts[23:12];
      2'd3:    issue_estimate = later_parts[35:24];
      default: issue_estimate = port_data[11:0];
    endcase
  end

  // A finger cleared while its update is in flight drops the rest of it.
  // A job that first issues in the cycle after estimate_clear has read the
  // store before the clear lands at the end of that cycle, so clear_now
  // drops it too. Only the difference feeds the multiplier, so only it
  // holds between jobs.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= '0;
      job_cancel      <= 1'b0;
      update_valid    <= 1'b0;
      update_finger   <= '0;
      update_part     <= '0;
      update_estimate <= '0;
      difference      <= '0;
    end else begin
      step            <= issue ? issue_part + 2'd1 : 2'd0;
      job_cancel      <= issue_cancel;
      update_valid    <= issue & ~issue_cancel;
      update_finger   <= issue_finger;
      update_part     <= issue_part;
      update_estimate <= issue_estimate;
      if (issue) begin
        difference <= 13'(signed'(issue_pilot)) - 13'(signed'(issue_estimate));
      end
    end
  end

  // The copy of the later components holds through issue steps 1 and 2
  logic copy_enable;
  logic copy_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_enable <= 1'b0;
    end else begin
      copy_enable <= ~(issue & ~issue_part[1]);
    end
  end

  rake_clock_gate u_copy_gate (
    .clk         (unit_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      later_parts <= '0;
    end else begin
      later_parts <= port_data[47:12];
    end
  end

  // One ALPHA for the four products of a job. The copy taken at the first
  // issue is the value that alpha holds from the next edge, where the first
  // product is formed, so a job that first issues in t3 takes the new value.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_alpha <= '0;
    end else if (pilot_valid) begin
      job_alpha <= alpha_enable ? filter_alpha : alpha;
    end
  end

  // Product stage
  logic [11:0]        product_estimate;
  logic signed [20:0] product;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_estimate <= '0;
      product          <= '0;
    end else begin
      product_estimate <= update_estimate;
      product          <= signed'({1'b0, job_alpha}) * difference + 21'sd128;
    end
  end

  // h <= sat_12(h + rnd_8(alpha * (p - h))), the rounding half added with the
  // product
  logic signed [13:0] updated;
  logic [11:0]        write_value;

  assign updated = 14'(signed'(product_estimate)) + 14'(product >>> 8);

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
  // Estimate store
  // ==========================================================================

  // Every component has its own gate, so a write needs no load enable. A
  // clear takes the next cycle after the fingers' pulse in t4.
  logic [4*FINGERS-1:0] slice_enable;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_now    <= '0;
      slice_enable <= '0;
    end else begin
      clear_now <= estimate_clear;
      for (int f = 0; f < FINGERS; f++) begin
        for (int p = 0; p < 4; p++) begin
          slice_enable[4*f + p] <= estimate_clear[f]
                                 | (update_valid & ~estimate_clear[f] & (update_finger == FW'(f))
                                    & (update_part == 2'(p)));
        end
      end
    end
  end

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    logic [11:0] value;
    logic [47:0] entry;

    assign value = write_value & {12{~clear_now[f]}};

    for (genvar p = 0; p < 4; p++) begin : g_part
      logic        slice_clk;
      logic [11:0] component;

      rake_clock_gate u_slice_gate (
        .clk         (unit_clk),
        .enable      (slice_enable[4*f + p]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
          component <= '0;
        end else begin
          component <= value;
        end
      end

      assign entry[12*p +: 12] = component;
    end

    assign store[f] = entry;
  end

  // ==========================================================================
  // Register bank
  // ==========================================================================

  // The value is taken in the first cycle of the read, or in the second when
  // a job held the port in the first, behind a gate that is also open while
  // the request for any register is raised.
  logic [9:0]  word_offset;
  logic        address_hit;
  logic        register_out;
  logic        value_enable;
  logic        value_clk;
  logic [23:0] register_value;

  assign word_offset     = rb_addr - EST_BASE;
  assign address_hit     = (rb_addr >= EST_BASE) && (word_offset < 10'(2 * FINGERS));
  assign register_finger = FW'(word_offset[9:1]);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_out <= 1'b0;
      value_enable <= 1'b0;
    end else begin
      register_out <= rb_read & address_hit;
      value_enable <= (register_request & ~rb_read_pre & ~rb_read) | (rb_read_pre & ~port_free);
    end
  end

  rake_clock_gate u_value_gate (
    .clk         (unit_clk),
    .enable      (value_enable),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_value <= '0;
    end else begin
      register_value <= word_offset[0] ? port_data[47:24] : port_data[23:0];
    end
  end

  assign rb_rdata = {32{register_out}} & {{4{register_value[23]}}, register_value[23:12],
                                          {4{register_value[11]}}, register_value[11:0]};

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  // The fingers pulse estimate_clear in t4, and FILTER_ALPHA changes at a
  // strobe, only after a register write, so the unit opens at a strobe only
  // when one was seen since the last. A write in t1 or t2 counts for the
  // next strobe as well. The flag is set at reset so that the first strobe
  // takes the reset value of alpha.
  logic       write_seen;
  logic       write_last;
  logic [1:0] window;
  logic       alpha_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen   <= 1'b1;
      write_last   <= 1'b0;
      window       <= '0;
      alpha_enable <= 1'b0;
    end else begin
      write_last   <= rb_write;
      alpha_enable <= chip_strobe & (write_seen | rb_write);
      if (chip_strobe) begin
        write_seen <= rb_write | write_last;
        window     <= (write_seen | rb_write) ? 2'd2 : 2'd0;
      end else begin
        write_seen <= write_seen | rb_write;
        if (window != 2'd0) begin
          window <= window - 2'd1;
        end
      end
    end
  end

  rake_clock_gate u_alpha_gate (
    .clk         (unit_clk),
    .enable      (alpha_enable),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= '0;
    end else begin
      alpha <= filter_alpha;
    end
  end

  logic busy;

  assign busy = pilot_valid
              | estimate_read
              | (|estimate_clear)
              | (step != 2'd0)
              | update_valid
              | (|clear_now)
              | (|slice_enable)
              | register_out;

  assign unit_wake = filter_wake
                   | busy
                   | (chip_strobe_early & (write_seen | rb_write))
                   | (chip_strobe & (write_seen | rb_write))
                   | (window == 2'd2)
                   | register_request
                   | rb_write_pre
                   | rb_write
                   | ((rb_read_pre | rb_read) & address_hit);

endmodule
