// ============================================================================
// rake_outq.sv  Soft-symbol queues and output port
// ============================================================================

module rake_outq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  push,
  input  logic [3:0]  push_next,
  input  logic [63:0] push_word,
  output logic [11:0] fifo_free,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [1:0]  sym_channel,
  output logic [15:0] sym_data
);

  localparam int DEPTH = 4;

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
  // Channel selection
  // ==========================================================================

  // A push into an empty queue may go straight to the port register
  logic [2:0]  used [4];
  logic [15:0] head [4];
  logic [3:0]  has_data;
  logic [15:0] offer [4];
  logic        port_free;
  logic [1:0]  last_served;
  logic [1:0]  chosen;
  logic        take;
  logic [3:0]  taken;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      has_data[c] = (used[c] != 3'd0) | push[c];
      offer[c]    = (used[c] != 3'd0) ? head[c] : push_word[16*c +: 16];
    end
  end

  assign port_free = ~sym_valid | sym_ready;
  assign take      = port_free & (|has_data);

  // Round robin, starting after the channel served last
  always_comb begin
    chosen = last_served;
    for (int step = 4; step >= 1; step--) begin
      if (has_data[2'(32'(last_served) + step)]) begin
        chosen = 2'(32'(last_served) + step);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      taken[c] = take & (chosen == 2'(c));
    end
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  // Each entry has its own gate, opened from push_next in the cycle before
  // the push, so the entries take the push word with no load enable. A push
  // that goes straight to the port still writes its entry, which stays free.
  for (genvar c = 0; c < 4; c++) begin : g_queue
    logic [1:0]       read_pointer;
    logic [1:0]       write_pointer;
    logic [2:0]       count;
    logic [1:0]       write_slot;
    logic             bypass;
    logic             write;
    logic             read;
    logic [DEPTH-1:0] entry_enable;
    logic [15:0]      entry [DEPTH];

    assign bypass     = taken[c] & (count == 3'd0);
    assign write      = push[c] & ~bypass;
    assign read       = taken[c] & ~bypass;
    assign write_slot = write_pointer + 2'(write);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer  <= '0;
        write_pointer <= '0;
        count         <= '0;
        entry_enable  <= '0;
      end else begin
        write_pointer <= write_slot;
        read_pointer  <= read_pointer + 2'(read);
        count         <= count + 3'(write) - 3'(read);
        for (int e = 0; e < DEPTH; e++) begin
          entry_enable[e] <= push_next[c] & (write_slot == 2'(e));
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [15:0] value;

      rake_clock_gate u_entry_gate (
        .clk         (unit_clk),
        .enable      (entry_enable[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= push_word[16*c +: 16];
        end
      end

      assign entry[e] = value;
    end

    assign used[c]             = count;
    assign head[c]             = entry[read_pointer];
    assign fifo_free[3*c +: 3] = 3'(DEPTH) - count;
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid   <= 1'b0;
      sym_channel <= '0;
      sym_data    <= '0;
      last_served <= 2'd3;
    end else if (port_free) begin
      sym_valid <= take;
      if (take) begin
        sym_channel <= chosen;
        sym_data    <= offer[chosen];
        last_served <= chosen;
      end
    end
  end

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  logic queued;

  always_comb begin
    queued = 1'b0;
    for (int c = 0; c < 4; c++) begin
      queued = queued | (used[c] != 3'd0);
    end
  end

  assign unit_wake = (|push_next) | (|push) | queued | sym_valid;

endmodule
