// Stand-in for the QP table side of ord_engine, for the register unit test only
module qp_stub
  import sundress_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  answer_delay,
  output logic        init_busy,

  input  logic        qp_valid,
  output logic        qp_ready,
  input  logic        qp_write,
  input  logic [9:0]  qp_num,
  input  logic [31:0] qp_wdata,
  output logic        qp_rdata_valid,
  output logic [63:0] qp_rdata
);

  qp_word_t   words [1024];
  logic [8:0] sweep;
  logic [3:0] lfsr;
  logic       busy;
  logic [7:0] wait_count;
  qp_word_t   answer;

  // ready on a pseudo-random pattern, never during reset or the sweep
  assign qp_ready = !rst && !init_busy && !busy && lfsr[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 4'b1001;
    end else begin
      lfsr <= {lfsr[2:0], lfsr[3] ^ lfsr[2]};
    end
  end

  // reset sweep, then requests with a delayed answer
  // An opened QP gets a pattern in its list and MSN fields, so reads of the upper word show it
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      sweep <= '0;
      busy <= 1'b0;
      qp_rdata_valid <= 1'b0;
    end else if (init_busy) begin
      for (int bank = 0; bank < 4; bank++) begin
        words[{sweep[7:0], 2'(bank)}] <= '0;
      end
      sweep <= sweep + 9'd1;
      if (sweep == 9'd255) begin
        init_busy <= 1'b0;
      end
    end else begin
      qp_rdata_valid <= 1'b0;
      if (qp_valid && qp_ready) begin
        busy <= 1'b1;
        wait_count <= answer_delay;
        answer <= words[qp_num];
        if (qp_write) begin
          if (qp_wdata[31] && !words[qp_num].valid) begin
            words[qp_num] <= '0;
            words[qp_num].ort_head <= qp_num[7:0];
            words[qp_num].ort_tail <= ~qp_num[7:0];
            words[qp_num].msn <= 8'ha5;
            words[qp_num][6:0] <= {5'd0, qp_num[9:8]};
          end
          words[qp_num].valid <= qp_wdata[31];
          words[qp_num].ird_limit <= qp_wdata[9:5];
          words[qp_num].ord_limit <= qp_wdata[4:0];
        end
      end else if (busy) begin
        if (wait_count == 8'd0) begin
          busy <= 1'b0;
          qp_rdata_valid <= 1'b1;
          qp_rdata <= answer;
        end else begin
          wait_count <= wait_count - 8'd1;
        end
      end
    end
  end

endmodule
