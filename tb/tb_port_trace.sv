// ============================================================================
// tb_port_trace.sv  Output ports and MRC counters, cycle by cycle
// ============================================================================
`timescale 1ns/1ps

// A line is written only for a cycle that differs from the one before, with
// the cycle count at the end. axi_clk edges fall on core_clk edges, so the
// AXI outputs are read once in every cycle of theirs too.
module tb_port_trace (
  input logic        core_clk,
  input logic        sym_valid,
  input logic [1:0]  sym_channel,
  input logic [15:0] sym_data,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic [7:0]  scan_out,
  input logic [63:0] pair_drops
);

  int     file;
  longint cycle;
  string  path;
  string  line;
  string  last;

  initial begin
    file  = 0;
    cycle = 0;
    last  = "";
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "tb_port_trace: cannot open %s", path);
    end
  end

  // Read in the low phase, where every output has settled
  always @(negedge core_clk) begin
    if (file != 0) begin
      line = $sformatf("%b %h %h %b %b %h %b %b %h %h %b %h %h",
                       sym_valid, sym_channel, sym_data,
                       s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                       s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid,
                       scan_out, pair_drops);
      if (line != last)
        $fwrite(file, "%0d %s\n", cycle, line);
      last = line;
      cycle++;
    end
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "cycles %0d\n", cycle);
      $fclose(file);
    end
  end

endmodule

bind td_rake tb_port_trace u_port_trace (
  .core_clk      (core_clk),
  .sym_valid     (sym_valid),
  .sym_channel   (sym_channel),
  .sym_data      (sym_data),
  .s_axi_awready (s_axi_awready),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .s_axi_rvalid  (s_axi_rvalid),
  .scan_out      (scan_out),
  .pair_drops    ({u_mrc[3].u_mrc.pair_drops, u_mrc[2].u_mrc.pair_drops,
                   u_mrc[1].u_mrc.pair_drops, u_mrc[0].u_mrc.pair_drops})
);
