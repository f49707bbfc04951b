// Stand-in for ord_engine's outstanding-read side: ORT writes, lookups, dones
module ord_standin
  import sundress_pkg::*;
#(
  parameter int LOOKUP_LATENCY = 3
) (
  input  logic       clk,
  input  logic       rst,

  output logic       ort_wr_valid,
  output logic [7:0] ort_wr_index,
  output ort_entry_t ort_wr_entry,

  input  logic       lookup_valid,
  output logic       lookup_ready,
  input  logic [9:0] lookup_qp,
  input  logic       lookup_read_last,
  output logic       lookup_resp_valid,
  output logic       lookup_resp_hit,
  output logic [7:0] lookup_resp_index,

  input  logic       done_valid,
  output logic       done_ready,
  input  logic [9:0] done_qp,
  input  logic       done_read_last,
  input  logic       done_good,

  output logic       flush_start_valid,
  output logic [9:0] flush_start_qp
);

  // Entries 240 to 255 are never allocated and take background writes
  localparam int NOISE_INDEX = 240;

  int lookup_ready_percent = 80;
  int done_ready_percent = 70;
  int noise_percent = 20;
  int errors = 0;
  int dones = 0;

  int unsigned reads [1024][$];
  int          match [1024];
  bit          failed [1024];
  int unsigned free_list [$];

  typedef struct packed {
    logic [7:0] index;
    ort_entry_t entry;
  } write_t;

  write_t write_queue [$];

  typedef struct packed {
    logic       valid;
    logic       hit;
    logic [7:0] index;
  } response_t;

  response_t delay [LOOKUP_LATENCY];

  function automatic void clear();
    free_list.delete();
    for (int index = 0; index < NOISE_INDEX; index++) begin
      free_list.push_back(index);
    end
    for (int qp = 0; qp < 1024; qp++) begin
      reads[qp].delete();
      match[qp] = 0;
      failed[qp] = 1'b0;
    end
    write_queue.delete();
  endfunction

  function automatic int free_entries();
    return free_list.size();
  endfunction

  // A post from the send queue engine: take an entry, write it, link it
  function automatic void post(int qp, logic [31:0] stag, logic [63:0] to, logic [31:0] length);
    write_t write;
    write.index = 8'(free_list.pop_front());
    write.entry.sink_stag = stag;
    write.entry.next_to = to;
    write.entry.remaining = length;
    reads[qp].push_back(write.index);
    write_queue.push_back(write);
  endfunction

  function automatic bit writes_pending();
    return write_queue.size() != 0;
  endfunction

  initial begin
    clear();
  end

  always @(posedge clk) begin
    if (rst) begin
      ort_wr_valid <= 1'b0;
      lookup_ready <= 1'b0;
      done_ready <= 1'b0;
      lookup_resp_valid <= 1'b0;
      flush_start_valid <= 1'b0;
      for (int stage = 0; stage < LOOKUP_LATENCY; stage++) begin
        delay[stage] = '0;
      end
    end else begin
      // ORT writes, with background writes to unused entries
      if (write_queue.size() != 0) begin
        write_t write;
        write = write_queue.pop_front();
        ort_wr_valid <= 1'b1;
        ort_wr_index <= write.index;
        ort_wr_entry <= write.entry;
      end else if ($urandom_range(99) < noise_percent) begin
        ort_wr_valid <= 1'b1;
        ort_wr_index <= 8'(NOISE_INDEX + $urandom_range(15));
        ort_wr_entry <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end else begin
        ort_wr_valid <= 1'b0;
      end

      // lookups answered after a fixed latency
      for (int stage = LOOKUP_LATENCY - 1; stage > 0; stage--) begin
        delay[stage] = delay[stage - 1];
      end
      delay[0] = '0;
      if (lookup_valid && lookup_ready) begin
        delay[0].valid = 1'b1;
        if (!failed[lookup_qp] && match[lookup_qp] < reads[lookup_qp].size()) begin
          delay[0].hit = 1'b1;
          delay[0].index = 8'(reads[lookup_qp][match[lookup_qp]]);
          if (lookup_read_last) begin
            match[lookup_qp]++;
          end
        end
      end
      lookup_resp_valid <= delay[LOOKUP_LATENCY - 1].valid;
      lookup_resp_hit <= delay[LOOKUP_LATENCY - 1].hit;
      lookup_resp_index <= delay[LOOKUP_LATENCY - 1].index;
      lookup_ready <= $urandom_range(99) < lookup_ready_percent;

      // dones pop the oldest read, or fail and flush the QP
      flush_start_valid <= 1'b0;
      if (done_valid && done_ready) begin
        dones++;
        if (!done_good) begin
          flush_start_valid <= !failed[done_qp];
          flush_start_qp <= done_qp;
          failed[done_qp] = 1'b1;
          while (reads[done_qp].size() != 0) begin
            free_list.push_back(reads[done_qp].pop_front());
          end
          match[done_qp] = 0;
        end else if (done_read_last && reads[done_qp].size() != 0) begin
          free_list.push_back(reads[done_qp].pop_front());
          match[done_qp]--;
        end else begin
          $display("FAIL stand-in: good done without a read to pop, qp %0d", done_qp);
          errors++;
        end
      end
      done_ready <= $urandom_range(99) < done_ready_percent;
    end
  end

endmodule
