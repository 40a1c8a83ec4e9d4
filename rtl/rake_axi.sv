// ============================================================================
// rake_axi.sv  AXI4-Lite slave and request side of the crossing
// ============================================================================

module rake_axi #(
  parameter int FINGERS = 8
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_reset_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_alive;
  logic axi_clear_n;

  // Core reset as seen on axi_clk. Its assertion also passes both stages, and
  // the readies are cut at once by the raw input further down.
  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_alive)
  );

  // The handshake flops are cleared on an axi_clk edge. Until then the cut by
  // axi_reset_n below keeps them from taking a transfer.
  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_axi_reset_full (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_clear_n)
  );

  // ==========================================================================
  // Transaction control
  // ==========================================================================

  logic write_ready;
  logic read_ready;
  logic write_open;
  logic read_open;
  logic write_ready_port;
  logic read_ready_port;
  logic busy;
  logic bvalid;
  logic rvalid;
  logic write_offer;
  logic idle;
  logic write_next;
  logic read_next;
  logic write_taken;
  logic read_taken;
  logic strobe_full;
  logic request_start;
  logic response_due;

  // The raw core_rst_n also cuts the readies, so that no handshake completes at an edge
  // at which the core is in reset. The modem asserts it within a set delay after an
  // axi_clk edge, so a ready falls early in its cycle and both sides sample it low.
  assign write_open = write_ready & core_rst_n;
  assign read_open  = read_ready & core_rst_n;

  // axi_reset_n falls at once with axi_rst_n. The flops that take a transfer (busy,
  // bvalid and the request) sample the readies cut by it, and the ready outputs
  // show the same cut through a delay line, so that the request has seen the fall at
  // every edge at which the port no longer shows a ready, and a transfer is taken only
  // where the port shows its ready. The constraints hold the two ways in that order and
  // make reset-fall-axi times the fall itself. Between the fall and the clear on an edge
  // these three flops are the only ones that sample a net that changes between edges;
  // the request is the only one of them that the core reads.
  logic ready_cut_n;

  rake_delay #(
    .STAGES (3)
  ) u_ready_cut (
    .in  (axi_reset_n),
    .out (ready_cut_n)
  );

  assign write_ready_port = write_open & axi_reset_n;
  assign read_ready_port  = read_open & axi_reset_n;

  assign write_offer      = s_axi_awvalid & s_axi_wvalid;
  assign idle             = ~busy & ~request & ~acknowledge & ~bvalid & ~rvalid & ~write_open & ~read_open;
  assign write_next       = core_alive & idle & write_offer;
  assign read_next        = core_alive & idle & ~write_offer & s_axi_arvalid;
  assign write_taken      = write_ready_port & write_offer;
  assign read_taken       = read_ready_port & s_axi_arvalid;
  assign request_start    = (write_taken & strobe_full) | read_taken;
  assign response_due     = busy & ~request;

  // In test mode, where both synchronizers are bypassed, these flops also take the AXI
  // reset at once, as every other flop does there. In functional mode that clear is held
  // off, and they clear only on an edge.
  logic test_clear_n;

  assign test_clear_n = axi_reset_n | ~test_mode;

  // Readies, one cycle each, write first
  always_ff @(posedge axi_clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else if (!axi_clear_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= write_next;
      read_ready  <= read_next;
    end
  end

  // Outstanding flag and responses
  always_ff @(posedge axi_clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      busy   <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else if (!axi_clear_n) begin
      busy   <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      busy   <= (busy & request) | request_start;
      bvalid <= (bvalid & ~s_axi_bready) | (write_taken & ~strobe_full) | (response_due & request_write);
      rvalid <= (rvalid & ~s_axi_rready) | (response_due & ~request_write);
    end
  end

  // Request level. It drops on the acknowledge, or without one when the core
  // is seen in reset, and the response follows from busy in the next cycle.
  always_ff @(posedge axi_clk) begin
    request <= axi_clear_n & core_alive & (request_start | (request & ~acknowledge));
  end

  // ==========================================================================
  // Request payload
  // ==========================================================================

  logic payload_enable;
  logic payload_clk;

  // Loaded at the edge at which a ready rises, from the offer that the master holds
  // unchanged until its transfer (AMBA AXI4, a source keeps its information stable from
  // VALID to the handshake). The request takes it at the next edge at the earliest, so
  // the fall of axi_rst_n reaches the payload only through a master that changes its
  // outputs before that edge, and the request, a full period later, sees such a fall.
  // The enable follows from registers and the master's valids, never from the fall.
  assign payload_enable = write_next | read_next;

  rake_clock_gate u_gate_payload (
    .clk         (axi_clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // No reset here: an AXI reset must not move the payload while the core may
  // still be capturing it. While a request is up no ready rises, so the payload holds.
  always_ff @(posedge payload_clk) begin
    if (write_next) begin
      request_write   <= 1'b1;
      request_address <= s_axi_awaddr;
      request_wdata   <= s_axi_wdata;
      strobe_full     <= &s_axi_wstrb;
    end else begin
      request_write   <= 1'b0;
      request_address <= s_axi_araddr;
    end
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:2] WORD_PHASE_ERR     = 10'h006;
  localparam logic [11:2] WORD_CH_CFG        = 10'h008;
  localparam logic [11:2] WORD_MRC_STATUS    = 10'h010;
  localparam logic [11:2] WORD_FINGER        = 10'h040;
  localparam logic [11:2] WORD_FINGER_END    = 10'(10'h040 + 8 * FINGERS);
  localparam logic [11:2] WORD_ESTIMATE      = 10'h180;
  localparam logic [11:2] WORD_ESTIMATE_END  = 10'(10'h180 + 2 * FINGERS);

  logic mapped_global;
  logic mapped_channel;
  logic mapped_status;
  logic mapped_finger;
  logic mapped_estimate;
  logic address_mapped;

  // Decoded from the held request address, which stays unchanged while the
  // request is up, so the last load of the response takes it.
  assign mapped_global   = (request_address <= WORD_PHASE_ERR);
  assign mapped_channel  = (request_address[11:4] == WORD_CH_CFG[11:4]);
  assign mapped_status   = (request_address[11:4] == WORD_MRC_STATUS[11:4]);
  assign mapped_finger   = (request_address >= WORD_FINGER) & (request_address < WORD_FINGER_END)
                         & (request_address[4:2] <= 3'd4);
  assign mapped_estimate = (request_address >= WORD_ESTIMATE) & (request_address < WORD_ESTIMATE_END);
  assign address_mapped  = mapped_global | mapped_channel | mapped_status | mapped_finger | mapped_estimate;

  // ==========================================================================
  // Response data
  // ==========================================================================

  logic response_enable;
  logic response_clk;
  logic error;
  logic [31:0] rdata;

  assign response_enable = write_open | read_open | request;

  rake_clock_gate u_gate_response (
    .clk         (axi_clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Loaded at the accept and in every cycle of the request, so the last load
  // is the one on which the request drops: the acknowledged data, or SLVERR
  // with zero data. A transfer accepted on the edge at which the core reset is
  // seen raises no request and keeps the SLVERR of its accept. An unmapped
  // address answers SLVERR with zero data, because no register drives the
  // register bus for it. These flops drive only ports, so they may clear
  // between edges.
  always_ff @(posedge response_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      error <= 1'b0;
      rdata <= '0;
    end else if (write_open) begin
      error <= ~strobe_full | ~core_alive;
      rdata <= '0;
    end else begin
      error <= ~acknowledge | ~address_mapped;
      rdata <= acknowledge ? acknowledge_rdata : 32'd0;
    end
  end

  // ==========================================================================
  // Port outputs
  // ==========================================================================

  // The handshake flops clear at the third or fourth axi_clk edge after
  // axi_rst_n falls, so the valids and readies are cut by axi_reset_n, which
  // falls at once, also with the clocks stopped, and rises only after those
  // flops have cleared. The readies take the cut through the delay line above.
  assign s_axi_awready = write_open & ready_cut_n;
  assign s_axi_wready  = write_open & ready_cut_n;
  assign s_axi_arready = read_open & ready_cut_n;
  assign s_axi_bvalid  = bvalid & axi_reset_n;
  assign s_axi_bresp   = {error, 1'b0};
  assign s_axi_rvalid  = rvalid & axi_reset_n;
  assign s_axi_rresp   = {error, 1'b0};
  assign s_axi_rdata   = rdata;

endmodule
