`timescale 1ns/1ps

// Scan shift of a sundress_rre netlist, checked at every scan output
module tb_scan_shift;

  // CHAINS, LENGTH, INVERT, LONGEST and PATTERN_BITS come from the netlist trace
  `include "scan_chains.svh"

  localparam int CYCLES = PATTERN_BITS + LONGEST;

  // shift mode, both clocks at 100 MHz
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = !clk;
  always #5 reg_clk = !reg_clk;

  sundress_rre dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_tvalid     (1'b0),
    .rx_tready     (),
    .rx_tdata      (512'd0),
    .rx_tkeep      (64'd0),
    .rx_tlast      (1'b0),
    .rx_tuser      (10'd0),
    .tx_tvalid     (),
    .tx_tready     (1'b0),
    .tx_tdata      (),
    .tx_tkeep      (),
    .tx_tlast      (),
    .tx_tuser      (),
    .hrd_valid     (),
    .hrd_ready     (1'b0),
    .hrd_data      (),
    .hc_tvalid     (1'b0),
    .hc_tready     (),
    .hc_tdata      (512'd0),
    .hc_tkeep      (64'd0),
    .hc_tlast      (1'b0),
    .hc_tuser      (8'd0),
    .pl_desc_valid (),
    .pl_desc_ready (1'b0),
    .pl_desc_data  (),
    .pl_tvalid     (),
    .pl_tready     (1'b0),
    .pl_tdata      (),
    .pl_tkeep      (),
    .pl_tlast      (),
    .pl_tuser      (),
    .sq_req_valid  (1'b0),
    .sq_req_ready  (),
    .sq_req_op     (1'b0),
    .sq_req_qp     (10'd0),
    .sq_req_stag   (32'd0),
    .sq_req_to     (64'd0),
    .sq_req_len    (32'd0),
    .sq_rel_valid  (),
    .sq_rel_ready  (1'b0),
    .sq_rel_qp     (),
    .sq_rel_kind   (),
    .ev_valid      (),
    .ev_ready      (1'b0),
    .ev_data       (),
    .pwb_in_valid  (1'b0),
    .pwb_in_data   (576'd0),
    .pwb_out_valid (),
    .pwb_out_data  (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .reg_err       ()
  );

  // One PRBS31 generator per chain, each from its own seed, so that two
  // crossed chains do not carry the same bits.
  logic [30:0] generator [CHAINS];
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 31'h1a5a_1234 + 31'(chain) * 31'h0013_5799;
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Each negedge first samples what the last posedge shifted out, then
    // drives the next bit. A bit driven at negedge n leaves a chain of
    // LENGTH flops at negedge n + LENGTH.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] != (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = generator[chain][30] ^ generator[chain][27];
        generator[chain] = {generator[chain][29:0], sent[chain][cycle]};
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d compared %0d wrong %0d first %0d", chain, compared[chain], wrong[chain],
               first_wrong[chain]);
    end
    $display("SHIFT cycles %0d", CYCLES);
    $finish;
  end

endmodule
