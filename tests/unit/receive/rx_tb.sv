// rx_ingress and ort_match with a stand-in ord_engine: requests, segments, errors, throughput

module rx_tb;
  import sundress_pkg::*;

  typedef byte unsigned bytes_t [$];

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic init_busy = 1'b1;
  logic crc_check_enable = 1'b1;
  int unsigned cycle = 0;
  int errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT

  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [511:0] rx_tdata = '0;
  logic [63:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic [9:0]   rx_tuser = '0;

  logic         req_valid;
  irq_entry_t   req_entry;
  logic [7:0]   req_msn;
  logic         req_flushed;

  logic         seg_valid;
  logic         seg_ready;
  logic         seg_first;
  logic         seg_last;
  logic [511:0] seg_data;
  logic [63:0]  seg_keep;
  logic [9:0]   seg_qp;
  logic [31:0]  seg_stag;
  logic [63:0]  seg_to;
  logic [15:0]  seg_length;
  logic         seg_read_last;
  logic         seg_flushed;
  logic         seg_status_valid;
  logic         seg_status_crc_ok;
  logic         rx_fpdu_pulse;
  logic         crc_error_pulse;
  logic         rx_ev_valid;
  logic [31:0]  rx_ev_data;

  logic         ort_wr_valid;
  logic [7:0]   ort_wr_index;
  ort_entry_t   ort_wr_entry;
  logic         lookup_valid;
  logic         lookup_ready;
  logic [9:0]   lookup_qp;
  logic         lookup_read_last;
  logic         lookup_resp_valid;
  logic         lookup_resp_hit;
  logic [7:0]   lookup_resp_index;
  logic         done_valid;
  logic         done_ready;
  logic [9:0]   done_qp;
  logic         done_read_last;
  logic         done_good;
  logic         done_stale;
  logic         flush_start_valid;
  logic [9:0]   flush_start_qp;

  logic         pl_desc_valid;
  logic         pl_desc_ready = 1'b1;
  logic [127:0] pl_desc_data;
  logic         pl_tvalid;
  logic         pl_tready = 1'b1;
  logic [511:0] pl_tdata;
  logic [63:0]  pl_tkeep;
  logic         pl_tlast;
  logic [0:0]   pl_tuser;
  logic         ort_ev_valid;
  logic [31:0]  ort_ev_data;

  rx_ingress u_rx (
    .clk               (clk),
    .rst               (rst),
    .init_busy         (init_busy),
    .scan_en           (1'b0),
    .crc_check_enable  (crc_check_enable),
    .flush_start_valid (flush_start_valid),
    .flush_start_qp    (flush_start_qp),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .rx_tdata          (rx_tdata),
    .rx_tkeep          (rx_tkeep),
    .rx_tlast          (rx_tlast),
    .rx_tuser          (rx_tuser),
    .req_valid         (req_valid),
    .req_entry         (req_entry),
    .req_msn           (req_msn),
    .req_flushed       (req_flushed),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_first         (seg_first),
    .seg_last          (seg_last),
    .seg_data          (seg_data),
    .seg_keep          (seg_keep),
    .seg_qp            (seg_qp),
    .seg_stag          (seg_stag),
    .seg_to            (seg_to),
    .seg_length        (seg_length),
    .seg_read_last     (seg_read_last),
    .seg_flushed       (seg_flushed),
    .seg_status_valid  (seg_status_valid),
    .seg_status_crc_ok (seg_status_crc_ok),
    .rx_fpdu_pulse     (rx_fpdu_pulse),
    .crc_error_pulse   (crc_error_pulse),
    .ev_valid          (rx_ev_valid),
    .ev_data           (rx_ev_data)
  );

  ort_match u_ort (
    .clk               (clk),
    .rst               (rst),
    .init_busy         (init_busy),
    .scan_en           (1'b0),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_first         (seg_first),
    .seg_last          (seg_last),
    .seg_data          (seg_data),
    .seg_keep          (seg_keep),
    .seg_qp            (seg_qp),
    .seg_stag          (seg_stag),
    .seg_to            (seg_to),
    .seg_length        (seg_length),
    .seg_read_last     (seg_read_last),
    .seg_flushed       (seg_flushed),
    .seg_status_valid  (seg_status_valid),
    .seg_status_crc_ok (seg_status_crc_ok),
    .ort_wr_valid      (ort_wr_valid),
    .ort_wr_index      (ort_wr_index),
    .ort_wr_entry      (ort_wr_entry),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_qp         (lookup_qp),
    .lookup_read_last  (lookup_read_last),
    .lookup_resp_valid (lookup_resp_valid),
    .lookup_resp_hit   (lookup_resp_hit),
    .lookup_resp_index (lookup_resp_index),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_qp           (done_qp),
    .done_read_last    (done_read_last),
    .done_good         (done_good),
    .done_stale        (done_stale),
    .flush_start_valid (flush_start_valid),
    .flush_start_qp    (flush_start_qp),
    .pl_desc_valid     (pl_desc_valid),
    .pl_desc_ready     (pl_desc_ready),
    .pl_desc_data      (pl_desc_data),
    .pl_tvalid         (pl_tvalid),
    .pl_tready         (pl_tready),
    .pl_tdata          (pl_tdata),
    .pl_tkeep          (pl_tkeep),
    .pl_tlast          (pl_tlast),
    .pl_tuser          (pl_tuser),
    .ev_valid          (ort_ev_valid),
    .ev_data           (ort_ev_data)
  );

  ord_standin u_ord (
    .clk               (clk),
    .rst               (rst),
    .ort_wr_valid      (ort_wr_valid),
    .ort_wr_index      (ort_wr_index),
    .ort_wr_entry      (ort_wr_entry),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_qp         (lookup_qp),
    .lookup_read_last  (lookup_read_last),
    .lookup_resp_valid (lookup_resp_valid),
    .lookup_resp_hit   (lookup_resp_hit),
    .lookup_resp_index (lookup_resp_index),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_qp           (done_qp),
    .done_read_last    (done_read_last),
    .done_good         (done_good),
    .flush_start_valid (flush_start_valid),
    .flush_start_qp    (flush_start_qp)
  );

  // FPDU generator

  function automatic logic [31:0] crc32c(bytes_t message);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (message[index]) begin
      crc = crc ^ {24'h0, message[index]};
      for (int count = 0; count < 8; count++) begin
        crc = (crc >> 1) ^ (crc[0] ? 32'h82F63B78 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  function automatic void put32(ref bytes_t message, input logic [31:0] value);
    for (int index = 3; index >= 0; index--) begin
      message.push_back(value[8*index +: 8]);
    end
  endfunction

  function automatic void put64(ref bytes_t message, input logic [63:0] value);
    put32(message, value[63:32]);
    put32(message, value[31:0]);
  endfunction

  // Length, ULPDU, pad and CRC; a corrupt FPDU gets one bit flipped at flip_at
  function automatic bytes_t frame(bytes_t ulpdu, int flip_at);
    bytes_t fpdu;
    logic [31:0] crc;
    fpdu.push_back(8'(ulpdu.size() >> 8));
    fpdu.push_back(8'(ulpdu.size()));
    foreach (ulpdu[index]) begin
      fpdu.push_back(ulpdu[index]);
    end
    while (fpdu.size() % 4 != 0) begin
      fpdu.push_back(8'h0);
    end
    crc = crc32c(fpdu);
    for (int index = 0; index < 4; index++) begin
      fpdu.push_back(crc[8*index +: 8]);
    end
    if (flip_at >= 0) begin
      fpdu[flip_at] = fpdu[flip_at] ^ 8'h10;
    end
    return fpdu;
  endfunction

  function automatic bytes_t request_ulpdu(logic [3:0] opcode, logic [31:0] msn, irq_entry_t entry);
    bytes_t ulpdu;
    ulpdu.push_back(8'b0100_0001);
    ulpdu.push_back({4'b0100, opcode});
    put32(ulpdu, 32'h0);
    put32(ulpdu, 32'd1);
    put32(ulpdu, msn);
    put32(ulpdu, 32'h0);
    put32(ulpdu, entry.sink_stag);
    put64(ulpdu, entry.sink_to);
    put32(ulpdu, entry.size);
    put32(ulpdu, entry.src_stag);
    put64(ulpdu, entry.src_to);
    return ulpdu;
  endfunction

  function automatic bytes_t response_ulpdu(logic [31:0] stag, logic [63:0] to, bit read_last, bytes_t payload);
    bytes_t ulpdu;
    ulpdu.push_back({1'b1, read_last, 6'b000001});
    ulpdu.push_back(8'b0100_0010);
    put32(ulpdu, stag);
    put64(ulpdu, to);
    foreach (payload[index]) begin
      ulpdu.push_back(payload[index]);
    end
    return ulpdu;
  endfunction

  // Beat driver

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [9:0]   qp;
    bit           request;
    irq_entry_t   entry;
    logic [7:0]   msn;
    int           rx_event;
  } beat_t;

  typedef struct {
    irq_entry_t  entry;
    logic [7:0]  msn;
    int unsigned cycle;
    bit          exact;
  } request_expect_t;

  beat_t            beat_queue [$];
  beat_t            current;
  bit               current_valid = 1'b0;
  int               gap_percent = 0;
  bit               exact_timing = 1'b1;
  request_expect_t  request_expected [$];
  int               rx_event_expected [$];
  int unsigned      accepted_beats = 0;
  int unsigned      accepted_fpdus = 0;
  int unsigned      first_accept = 0;
  int unsigned      last_accept = 0;

  // rx_event: 0 none, else code; request: a req_ output is due 4 edges after the last beat
  task automatic send(bytes_t fpdu, logic [9:0] qp, bit request, irq_entry_t entry, logic [7:0] msn, int rx_event);
    beat_t beat;
    for (int start = 0; start < fpdu.size(); start += 64) begin
      beat.data = '0;
      beat.keep = '0;
      for (int lane = 0; lane < 64 && start + lane < fpdu.size(); lane++) begin
        beat.data[8*lane +: 8] = fpdu[start + lane];
        beat.keep[lane] = 1'b1;
      end
      beat.last = start + 64 >= fpdu.size();
      beat.qp = qp;
      beat.request = request;
      beat.entry = entry;
      beat.msn = msn;
      beat.rx_event = rx_event;
      beat_queue.push_back(beat);
    end
  endtask

  always @(posedge clk) begin
    if (rx_tvalid && rx_tready) begin
      if (accepted_beats == 0) begin
        first_accept = cycle;
      end
      accepted_beats++;
      last_accept = cycle;
      if (current.last) begin
        accepted_fpdus++;
        if (current.request) begin
          request_expected.push_back('{current.entry, current.msn, cycle + 4, exact_timing});
        end
        if (current.rx_event != 0) begin
          rx_event_expected.push_back(current.rx_event * 1024 + int'(current.qp));
        end
      end
      current_valid = 1'b0;
    end
    if (!current_valid && beat_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
      current = beat_queue.pop_front();
      current_valid = 1'b1;
    end
    rx_tvalid <= current_valid;
    rx_tdata <= current.data;
    rx_tkeep <= current.keep;
    rx_tlast <= current.last;
    rx_tuser <= current.qp;
  end

  // No transfer while the pipeline is in reset or the QP table is swept
  always @(posedge clk) begin
    if ((rst || init_busy) && rx_tready) begin
      $display("FAIL rx_tready high during reset or init at cycle %0d", cycle);
      errors++;
    end
    if (rst && (pl_tvalid || pl_desc_valid)) begin
      $display("FAIL placement valid during reset at cycle %0d", cycle);
      errors++;
    end
  end

  // Coverage: a CRC verdict that arrives before its segment reaches the matcher
  int statuses = 0;
  int segments_in = 0;
  int verdicts_ahead = 0;

  always @(posedge clk) begin
    if (rst) begin
      statuses = 0;
      segments_in = 0;
    end else begin
      statuses += int'(seg_status_valid);
      if (seg_status_valid && statuses > segments_in) begin
        verdicts_ahead++;
      end
      segments_in += int'(seg_valid && seg_ready && seg_first);
    end
  end

  // Requests: content and edge

  always @(posedge clk) begin
    if (req_valid) begin
      if (request_expected.size() == 0) begin
        $display("FAIL unexpected request at cycle %0d", cycle);
        errors++;
      end else begin
        // Edge 0 takes the last beat, req_valid is registered at edge 3 and seen at the next edge
        // No request here shares its QP with a flush, so none is marked
        if (req_entry !== request_expected[0].entry || req_msn !== request_expected[0].msn || req_flushed !== 1'b0
            || cycle < request_expected[0].cycle || (request_expected[0].exact && cycle != request_expected[0].cycle)) begin
          $display("FAIL request qp %0d msn %0d flushed %0d at cycle %0d, expected qp %0d msn %0d flushed 0 at cycle %0d",
                   req_entry.qp, req_msn, req_flushed, cycle, request_expected[0].entry.qp,
                   request_expected[0].msn, request_expected[0].cycle);
          errors++;
        end
        void'(request_expected.pop_front());
      end
    end
  end

  // Receive events and pulses

  int crc_pulses = 0;
  int fpdu_pulses = 0;

  always @(posedge clk) begin
    crc_pulses += int'(crc_error_pulse);
    fpdu_pulses += int'(rx_fpdu_pulse);
    if (rx_ev_valid) begin
      if (rx_event_expected.size() == 0
          || rx_event_expected[0] != int'(rx_ev_data[31:28]) * 1024 + int'(rx_ev_data[27:18])) begin
        $display("FAIL receive event code %0d qp %0d at cycle %0d", rx_ev_data[31:28], rx_ev_data[27:18], cycle);
        errors++;
      end
      if (rx_event_expected.size() != 0) begin
        void'(rx_event_expected.pop_front());
      end
    end
  end

  // Segments: expected in send order

  typedef struct {
    bytes_t      payload;
    logic [9:0]  qp;
    logic [31:0] stag;
    logic [63:0] to;
    bit          read_last;
    bit          good;
    bit          done;
    bit          done_last;
    bit          stale;
    int          desc_length;
  } segment_t;

  typedef struct {
    logic [9:0] qp;
    bit         read_last;
    bit         good;
    bit         stale;
  } done_t;

  segment_t segment_expected [$];
  segment_t desc_expected [$];
  done_t    done_due [$];
  int       ort_event_expected [$];
  int       segments_checked = 0;
  int       descs_taken = 0;
  int       dones_seen = 0;
  int       pl_beats = 0;

  function automatic bit same(bytes_t left, bytes_t right);
    if (left.size() != right.size()) begin
      return 1'b0;
    end
    foreach (left[index]) begin
      if (left[index] != right[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  bytes_t   received;
  bit       in_segment = 1'b0;
  int       segment_beats = 0;
  int       next_lane = 0;

  always @(posedge clk) begin
    if (pl_tvalid && pl_tready) begin
      segment_t expected;
      pl_beats++;
      if (segment_expected.size() == 0) begin
        $display("FAIL pl_ beat with no segment expected at cycle %0d", cycle);
        errors++;
      end else begin
        expected = segment_expected[0];
        if (!in_segment) begin
          // The descriptor must be taken before this edge or at it
          if (!(descs_taken > segments_checked || (descs_taken == segments_checked && pl_desc_valid && pl_desc_ready))) begin
            $display("FAIL segment %0d data before its descriptor at cycle %0d", segments_checked, cycle);
            errors++;
          end
          in_segment = 1'b1;
          segment_beats = 0;
          received.delete();
          next_lane = int'(expected.to[5:0]);
        end
        segment_beats++;
        for (int lane = 0; lane < 64; lane++) begin
          if (pl_tkeep[lane]) begin
            if (lane != next_lane) begin
              $display("FAIL segment %0d byte at lane %0d, expected lane %0d", segments_checked, lane, next_lane);
              errors++;
            end
            received.push_back(pl_tdata[8*lane +: 8]);
            next_lane = (lane + 1) % 64;
          end
        end
        if (!pl_tlast && (pl_tkeep[63] !== 1'b1 || pl_tuser[0] !== 1'b0)) begin
          $display("FAIL segment %0d short or flagged middle beat", segments_checked);
          errors++;
        end
        if (pl_tlast) begin
          int beats_expected;
          beats_expected = expected.payload.size() == 0 ? 1 : (int'(expected.to[5:0]) + expected.payload.size() + 63) / 64;
          if (!same(received, expected.payload) || segment_beats != beats_expected || pl_tuser[0] !== expected.good) begin
            $display("FAIL segment %0d qp %0d: %0d bytes in %0d beats good %0d, expected %0d bytes in %0d beats good %0d",
                     segments_checked, expected.qp, received.size(), segment_beats, pl_tuser[0],
                     expected.payload.size(), beats_expected, expected.good);
            errors++;
          end
          if (expected.done) begin
            done_due.push_back('{expected.qp, expected.done_last, expected.good, expected.stale});
          end
          void'(segment_expected.pop_front());
          segments_checked++;
          in_segment = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (pl_desc_valid && pl_desc_ready) begin
      pl_desc_t desc;
      desc = pl_desc_data;
      if (desc_expected.size() == 0) begin
        $display("FAIL unexpected descriptor at cycle %0d", cycle);
        errors++;
      end else begin
        if (desc.qp != desc_expected[0].qp || desc.stag != desc_expected[0].stag || desc.to != desc_expected[0].to
            || int'(desc.length) != desc_expected[0].desc_length || desc.last_segment != desc_expected[0].read_last) begin
          $display("FAIL descriptor %0d: qp %0d to %h length %0d", descs_taken, desc.qp, desc.to, desc.length);
          errors++;
        end
        void'(desc_expected.pop_front());
      end
      descs_taken++;
    end
  end

  // A done may only follow the pl_ handshake of its segment's last beat
  always @(posedge clk) begin
    if (done_valid && done_ready) begin
      dones_seen++;
      if (done_due.size() == 0) begin
        $display("FAIL done for qp %0d before its last beat, cycle %0d", done_qp, cycle);
        errors++;
      end else begin
        if (done_qp != done_due[0].qp || done_read_last != done_due[0].read_last || done_good != done_due[0].good
            || done_stale !== done_due[0].stale) begin
          $display("FAIL done qp %0d last %0d good %0d stale %0d, expected qp %0d last %0d good %0d stale %0d", done_qp,
                   done_read_last, done_good, done_stale, done_due[0].qp, done_due[0].read_last, done_due[0].good,
                   done_due[0].stale);
          errors++;
        end
        void'(done_due.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    if (ort_ev_valid) begin
      if (ort_event_expected.size() == 0
          || ort_event_expected[0] != int'(ort_ev_data[31:28]) * 1024 + int'(ort_ev_data[27:18])) begin
        $display("FAIL matcher event code %0d qp %0d at cycle %0d", ort_ev_data[31:28], ort_ev_data[27:18], cycle);
        errors++;
      end
      if (ort_event_expected.size() != 0) begin
        void'(ort_event_expected.pop_front());
      end
    end
  end

  // Test steps

  int requests_sent = 0;
  int fpdus_sent = 0;
  int crc_errors_sent = 0;

  function automatic irq_entry_t random_entry(logic [9:0] qp);
    irq_entry_t entry;
    entry.spare = '0;
    entry.qp = qp;
    entry.sink_stag = $urandom();
    entry.sink_to = {$urandom(), $urandom()};
    entry.size = $urandom_range(1, 100000);
    entry.src_stag = $urandom();
    entry.src_to = {$urandom(), $urandom()};
    return entry;
  endfunction

  // kind: 0 good, 1 bad CRC, 2 bad opcode, 3 wrong length
  task automatic send_request(logic [9:0] qp, int kind);
    irq_entry_t entry;
    logic [7:0] msn;
    bytes_t ulpdu;
    bytes_t fpdu;
    entry = random_entry(qp);
    msn = 8'($urandom());
    ulpdu = request_ulpdu(kind == 2 ? 4'd5 : 4'd1, {$urandom_range(0, 255), msn}, entry);
    if (kind == 3) begin
      put32(ulpdu, 32'h0);
    end
    fpdu = frame(ulpdu, kind == 1 ? 49 : -1);
    fpdus_sent++;
    if (kind == 1 && crc_check_enable) begin
      crc_errors_sent++;
      send(fpdu, qp, 1'b0, entry, msn, 1);
    end else if (kind == 2 || kind == 3) begin
      send(fpdu, qp, 1'b0, entry, msn, 3);
    end else begin
      requests_sent++;
      send(fpdu, qp, 1'b1, entry, msn, 0);
    end
  endtask

  // One Read Response segment and what the matcher must make of it. A found
  // segment whose check is poisoned has hit 0 and found 1. A segment still in
  // the matcher when the flush of its QP starts has a stale done.
  task automatic send_segment(logic [9:0] qp, logic [31:0] stag, logic [63:0] to, bit read_last, int length,
                              bit corrupt, bit hit, bit pass, bit found = 1'b0, bit stale = 1'b0);
    bytes_t payload;
    bytes_t fpdu;
    segment_t expected;
    int flip_at;
    for (int index = 0; index < length; index++) begin
      payload.push_back(8'($urandom()));
    end
    flip_at = -1;
    if (corrupt) begin
      flip_at = length > 0 ? 16 + $urandom_range(length - 1) : 18;
    end
    fpdu = frame(response_ulpdu(stag, to, read_last, payload), flip_at);
    fpdus_sent++;
    if (corrupt && length > 0) begin
      payload[flip_at - 16] = payload[flip_at - 16] ^ 8'h10;
    end
    expected.payload = payload;
    expected.qp = qp;
    expected.stag = stag;
    expected.to = to;
    expected.read_last = read_last;
    expected.good = !corrupt && hit && pass;
    expected.done = hit ? (read_last || !expected.good) : corrupt || (found && read_last);
    expected.done_last = read_last && (hit || found);
    expected.stale = stale;
    expected.desc_length = length;
    segment_expected.push_back(expected);
    desc_expected.push_back(expected);
    if (corrupt) begin
      crc_errors_sent++;
    end
    if (!hit) begin
      ort_event_expected.push_back(4 * 1024 + int'(qp));
    end else if (!pass) begin
      ort_event_expected.push_back(5 * 1024 + int'(qp));
    end
    send(fpdu, qp, 1'b0, random_entry(qp), 8'h0, corrupt ? 1 : 0);
  endtask

  // A segment whose ULPDU_Length claims 1,440 bytes while the FPDU, with a
  // correct CRC, ends early. Whole beats are passed up to its end, marked bad.
  task automatic send_short_segment(logic [9:0] qp, logic [31:0] stag, logic [63:0] to, int length);
    bytes_t payload;
    bytes_t fpdu;
    bytes_t passed;
    segment_t expected;
    logic [31:0] crc;
    for (int index = 0; index < length; index++) begin
      payload.push_back(8'($urandom()));
    end
    fpdu = response_ulpdu(stag, to, 1'b0, payload);
    fpdu.push_front(8'(1440 % 256));
    fpdu.push_front(8'(1440 >> 8));
    while (fpdu.size() % 4 != 0) begin
      fpdu.push_back(8'h0);
    end
    crc = crc32c(fpdu);
    for (int index = 0; index < 4; index++) begin
      fpdu.push_back(crc[8*index +: 8]);
    end
    for (int index = 16; index < (fpdu.size() + 63) / 64 * 64; index++) begin
      passed.push_back(index < fpdu.size() ? fpdu[index] : 8'h0);
    end
    fpdus_sent++;
    expected.payload = passed;
    expected.qp = qp;
    expected.stag = stag;
    expected.to = to;
    expected.read_last = 1'b0;
    expected.good = 1'b0;
    expected.done = 1'b1;
    expected.done_last = 1'b0;
    expected.stale = 1'b0;
    expected.desc_length = 1426;
    segment_expected.push_back(expected);
    desc_expected.push_back(expected);
    send(fpdu, qp, 1'b0, random_entry(qp), 8'h0, 3);
  endtask

  // A Read Response whose ULPDU_Length is below its own 14-byte header. It is
  // dropped whole with event 3, or event 1 when its CRC is also bad, and
  // nothing of it reaches the matcher.
  task automatic send_runt_response(logic [9:0] qp, logic [31:0] stag, int ulpdu_length, int packet_length, bit corrupt);
    bytes_t fpdu;
    logic [31:0] crc;
    fpdu.push_back(8'(ulpdu_length >> 8));
    fpdu.push_back(8'(ulpdu_length));
    fpdu.push_back(8'b1100_0001);
    fpdu.push_back(8'b0100_0010);
    put32(fpdu, stag);
    while (fpdu.size() < packet_length - 4) begin
      fpdu.push_back(8'($urandom()));
    end
    crc = crc32c(fpdu);
    for (int index = 0; index < 4; index++) begin
      fpdu.push_back(crc[8*index +: 8]);
    end
    if (corrupt) begin
      fpdu[3] = fpdu[3] ^ 8'h10;
      crc_errors_sent++;
    end
    fpdus_sent++;
    send(fpdu, qp, 1'b0, random_entry(qp), 8'h0, corrupt ? 1 : 3);
  endtask

  typedef struct {
    logic [9:0]  qp;
    logic [31:0] stag;
    logic [63:0] to;
    int          left;
  } read_t;

  int queue_limit = 64;

  // Post reads, then send their segments interleaved across reads
  task automatic run_reads(int count, int min_length, int max_length, int mulpdu, int align);
    read_t reads [$];
    while (u_ord.writes_pending()) begin
      @(posedge clk);
    end
    for (int index = 0; index < count; index++) begin
      read_t read;
      read.qp = 10'(16 + index * 7 % 1000);
      read.stag = $urandom();
      read.to = {$urandom(), $urandom()};
      if (align >= 0) begin
        read.to[5:0] = 6'(align);
      end
      read.left = $urandom_range(min_length, max_length);
      u_ord.post(int'(read.qp), read.stag, read.to, 32'(read.left));
      reads.push_back(read);
    end
    while (u_ord.writes_pending()) begin
      @(posedge clk);
    end
    while (reads.size() != 0) begin
      int pick;
      int length;
      pick = $urandom_range(reads.size() - 1);
      length = reads[pick].left < mulpdu - 14 ? reads[pick].left : mulpdu - 14;
      send_segment(reads[pick].qp, reads[pick].stag, reads[pick].to, length == reads[pick].left, length, 1'b0, 1'b1, 1'b1);
      reads[pick].to += 64'(length);
      reads[pick].left -= length;
      if (reads[pick].left == 0) begin
        reads.delete(pick);
      end
      while (beat_queue.size() > queue_limit) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if (beat_queue.size() != 0 || current_valid || segment_expected.size() != 0 || done_due.size() != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic set_pressure(int rx_gap, int ready_percent);
    gap_percent = rx_gap;
    u_ord.lookup_ready_percent = ready_percent;
    u_ord.done_ready_percent = ready_percent;
  endtask

  int pl_ready_percent = 100;
  int desc_ready_percent = 100;

  always @(posedge clk) begin
    pl_tready <= $urandom_range(99) < pl_ready_percent;
    pl_desc_ready <= $urandom_range(99) < desc_ready_percent;
  end

  initial begin
    int unsigned beats_before;
    int unsigned window;
    real ratio;

    // reset, then the QP table sweep; a beat waits at the port throughout
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    send_request(10'd3, 0);
    repeat (20) @(posedge clk);
    @(negedge clk);
    init_busy = 1'b0;
    drain();

    // requests back to back, then each kind of bad one
    for (int index = 0; index < 12; index++) begin
      send_request(10'(index * 37 % 1024), 0);
    end
    send_request(10'd5, 1);
    send_request(10'd6, 2);
    send_request(10'd7, 3);
    send_request(10'd8, 0);
    drain();
    @(negedge clk);
    crc_check_enable = 1'b0;
    send_request(10'd9, 1);
    drain();
    @(negedge clk);
    crc_check_enable = 1'b1;
    $display("requests: %0d sent, %0d outstanding", requests_sent, request_expected.size());

    // responses under backpressure on every side
    set_pressure(20, 70);
    pl_ready_percent = 70;
    desc_ready_percent = 60;
    run_reads(12, 0, 5000, 1440, -1);
    run_reads(8, 1, 300, 64 + $urandom_range(200), -1);
    drain();
    $display("segments: %0d checked", segments_checked);

    // error segments, each on its own QP; the request among them may wait behind a held segment
    // one-beat segments back to back behind slow lookups, so the matcher's
    // segment slots fill and CRC verdicts arrive ahead of their segments
    set_pressure(0, 25);
    pl_ready_percent = 90;
    run_reads(30, 0, 40, 64, -1);
    drain();

    exact_timing = 1'b0;
    u_ord.post(900, 32'h11, 64'h1000, 32'd4000);
    u_ord.post(901, 32'h22, 64'h2000, 32'd100);
    u_ord.post(902, 32'h33, 64'h3005, 32'd0);
    u_ord.post(903, 32'h44, 64'h4000, 32'd200);
    while (u_ord.writes_pending()) begin
      @(posedge clk);
    end
    send_segment(900, 32'h11, 64'h1000, 1'b0, 1426, 1'b0, 1'b1, 1'b1);
    send_segment(900, 32'h11, 64'h1000 + 1426, 1'b0, 1426, 1'b1, 1'b1, 1'b1);
    send_request(10'd12, 0);
    send_segment(950, 32'h55, 64'h5000, 1'b1, 300, 1'b0, 1'b0, 1'b0);
    send_segment(901, 32'h99, 64'h2000, 1'b1, 100, 1'b0, 1'b1, 1'b0);
    send_segment(902, 32'h33, 64'h3005, 1'b1, 0, 1'b0, 1'b1, 1'b1);
    send_segment(903, 32'h44, 64'h4000, 1'b1, 150, 1'b0, 1'b1, 1'b0);
    send_segment(951, 32'h66, 64'h6000, 1'b1, 40, 1'b1, 1'b0, 1'b0);
    drain();

    // TO mismatch, then a segment checked while the flush of its own QP starts,
    // so its write-back must be dropped and it counts as having no outstanding read
    set_pressure(0, 100);
    pl_ready_percent = 100;
    desc_ready_percent = 100;
    u_ord.post(905, 32'h77, 64'h5000, 32'd500);
    u_ord.post(904, 32'h88, 64'h7000, 32'd4000);
    while (u_ord.writes_pending()) begin
      @(posedge clk);
    end
    send_segment(905, 32'h77, 64'h5010, 1'b1, 500, 1'b0, 1'b1, 1'b0);
    send_segment(904, 32'h88, 64'h7000, 1'b0, 1426, 1'b1, 1'b1, 1'b1);
    send_segment(904, 32'h88, 64'h7000 + 1426, 1'b0, 1426, 1'b0, 1'b0, 1'b0);
    drain();

    // The same with L set on the poisoned segment. Its lookup has moved the
    // match pointer, so its done still goes out, bad and with read_last.
    u_ord.post(908, 32'hC5, 64'hA000, 32'd500);
    u_ord.post(909, 32'hC6, 64'hB000, 32'd2852);
    while (u_ord.writes_pending()) begin
      @(posedge clk);
    end
    send_segment(908, 32'hC5, 64'hA010, 1'b1, 500, 1'b0, 1'b1, 1'b0);
    send_segment(909, 32'hC6, 64'hB000, 1'b0, 1426, 1'b1, 1'b1, 1'b1);
    send_segment(909, 32'hC6, 64'hB000 + 1426, 1'b1, 1426, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    drain();
    u_ord.post(906, 32'h99, 64'h8000, 32'd3000);
    while (u_ord.writes_pending()) begin
      @(posedge clk);
    end
    send_short_segment(906, 32'h99, 64'h8000, 600);
    drain();

    // runts between the segments of one read, the read still completing good
    u_ord.post(907, 32'hAB, 64'h9000, 32'd300);
    while (u_ord.writes_pending()) begin
      @(posedge clk);
    end
    send_segment(907, 32'hAB, 64'h9000, 1'b0, 100, 1'b0, 1'b1, 1'b1);
    send_runt_response(907, 32'hAB, 10, 16, 1'b0);
    send_runt_response(907, 32'hAB, 13, 20, 1'b0);
    send_runt_response(907, 32'hAB, 12, 200, 1'b0);
    send_runt_response(907, 32'hAB, 10, 16, 1'b1);
    send_segment(907, 32'hAB, 64'h9064, 1'b1, 200, 1'b0, 1'b1, 1'b1);
    drain();

    // core reset in mid-traffic: everything in flight is lost, and the first
    // request and read after the sweep must go through
    set_pressure(10, 80);
    pl_ready_percent = 80;
    desc_ready_percent = 80;
    queue_limit = 100000;
    run_reads(10, 1000, 6000, 1440, -1);
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    init_busy = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    beat_queue.delete();
    current_valid = 1'b0;
    request_expected.delete();
    rx_event_expected.delete();
    segment_expected.delete();
    desc_expected.delete();
    done_due.delete();
    ort_event_expected.delete();
    in_segment = 1'b0;
    u_ord.clear();
    repeat (2) @(posedge clk);
    @(negedge clk);
    crc_pulses = 0;
    fpdu_pulses = 0;
    fpdus_sent = 0;
    crc_errors_sent = 0;
    segments_checked = 0;
    descs_taken = 0;
    exact_timing = 1'b1;
    gap_percent = 0;
    send_request(10'd77, 0);
    repeat (30) @(posedge clk);
    @(negedge clk);
    init_busy = 1'b0;
    drain();
    queue_limit = 64;
    run_reads(4, 100, 3000, 1440, -1);
    drain();
    $display("reset: %0d segments after it", segments_checked);

    // sustained rate, random alignment, then worst alignment (23 beats in, 24 out)
    set_pressure(0, 100);
    pl_ready_percent = 100;
    desc_ready_percent = 100;
    u_ord.noise_percent = 0;
    accepted_beats = 0;
    run_reads(20, 2048, 16384, 1440, -1);
    drain();
    window = last_accept - first_accept + 1;
    ratio = real'(accepted_beats) / real'(window);
    $display("FIGURE rx_beats_pct_random %0.2f (%0d beats in %0d cycles)", 100.0 * ratio, accepted_beats, window);
    accepted_beats = 0;
    run_reads(60, 1426, 1426, 1440, 63);
    drain();
    window = last_accept - first_accept + 1;
    ratio = real'(accepted_beats) / real'(window);
    $display("FIGURE rx_beats_pct_worst %0.2f (%0d beats in %0d cycles)", 100.0 * ratio, accepted_beats, window);
    if (ratio < 23.0 / 24.0 - 0.002) begin
      $display("FAIL worst-alignment rate below 23/24");
      errors++;
    end
    beats_before = accepted_beats;

    // results
    repeat (20) @(posedge clk);
    if (request_expected.size() != 0 || rx_event_expected.size() != 0 || segment_expected.size() != 0
        || desc_expected.size() != 0 || done_due.size() != 0 || ort_event_expected.size() != 0) begin
      $display("FAIL left over: %0d requests, %0d rx events, %0d segments, %0d descriptors, %0d dones, %0d matcher events",
               request_expected.size(), rx_event_expected.size(), segment_expected.size(), desc_expected.size(),
               done_due.size(), ort_event_expected.size());
      errors++;
    end
    if (crc_pulses != crc_errors_sent || fpdu_pulses != fpdus_sent) begin
      $display("FAIL pulses: %0d CRC errors for %0d, %0d FPDUs for %0d", crc_pulses, crc_errors_sent, fpdu_pulses, fpdus_sent);
      errors++;
    end
    errors += u_ord.errors;
    if (errors == 0) begin
      $display("PASS receive: %0d FPDUs, %0d requests, %0d segments, %0d pl_ beats, %0d dones, %0d verdicts ahead",
               fpdus_sent, requests_sent, segments_checked, pl_beats, dones_seen, verdicts_ahead);
    end else begin
      $display("FAIL receive: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
