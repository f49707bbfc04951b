// Receive parser. Each FPDU runs through one crc32c_512 over all of its bytes,
// CRC field included, and is good when the result equals the CRC32c residue.
// A Read Request (one 52-byte beat) leaves on req_ at edge 3 once its CRC is
// known. A Read Response is passed on seg_ as it arrives, with header, pad and
// CRC stripped by keep, and its verdict follows on seg_status_ in order.
module rx_ingress
  import sundress_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         init_busy,
  input  logic         req_hold,
  input  logic         scan_en,
  input  logic         crc_check_enable,

  // flush start from ord_engine
  input  logic         flush_start_valid,
  input  logic [9:0]   flush_start_qp,

  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [9:0]   rx_tuser,

  // Read Requests, CRC checked, to ord_engine (never stalled)
  output logic         req_valid,
  output irq_entry_t   req_entry,
  output logic [7:0]   req_msn,
  output logic         req_flushed,

  // Read Response payload, header, pad and CRC stripped
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic         seg_first,
  output logic         seg_last,
  output logic [511:0] seg_data,
  output logic [63:0]  seg_keep,
  output logic [9:0]   seg_qp,
  output logic [31:0]  seg_stag,
  output logic [63:0]  seg_to,
  output logic [15:0]  seg_length,
  output logic         seg_read_last,
  output logic         seg_flushed,

  // CRC verdict of each segment, in segment order, after its last beat
  output logic         seg_status_valid,
  output logic         seg_status_crc_ok,

  output logic         rx_fpdu_pulse,
  output logic         crc_error_pulse,
  output logic         ev_valid,
  output logic [31:0]  ev_data
);

  // CRC32c of a message followed by its own CRC, least significant byte first
  localparam logic [31:0] CRC_RESIDUE = 32'h48674BC7;

  localparam logic [1:0] CLASS_OTHER = 2'd0;
  localparam logic [1:0] CLASS_REQUEST = 2'd1;
  localparam logic [1:0] CLASS_RESPONSE = 2'd2;

  // ulpdu_end is ULPDU_Length + 1, the stream offset of the last ULPDU byte
  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         first;
    logic         last;
    logic [9:0]   qp;
    logic [3:0]   words_m1;
    logic [16:0]  ulpdu_end;
  } beat_t;

  function automatic logic [31:0] field32(input logic [511:0] data, input int lane);
    return {data[8*lane +: 8], data[8*lane+8 +: 8], data[8*lane+16 +: 8], data[8*lane+24 +: 8]};
  endfunction

  function automatic logic [63:0] field64(input logic [511:0] data, input int lane);
    return {field32(data, lane), field32(data, lane + 4)};
  endfunction

  // Input register and skid

  beat_t incoming;
  beat_t held;
  beat_t skid;
  logic  held_valid;
  logic  skid_valid;
  logic  skid_valid_next;
  logic  ready_q;
  logic  expect_first;
  logic  accept;
  logic  advance;
  logic  take;
  logic  beat_go;

  assign rx_tready = ready_q && !rst;
  assign accept = rx_tvalid && rx_tready;

  always_comb begin
    incoming.data = rx_tdata;
    incoming.keep = rx_tkeep;
    incoming.first = expect_first;
    incoming.last = rx_tlast;
    incoming.qp = rx_tuser;
    incoming.ulpdu_end = {1'b0, rx_tdata[7:0], rx_tdata[15:8]} + 17'd1;
    incoming.words_m1 = '0;
    for (int word = 1; word < 16; word++) begin
      if (rx_tkeep[4*word]) begin
        incoming.words_m1 = 4'(word);
      end
    end
  end

  // The pipeline behind the input register stops only for a held segment beat
  assign advance = !seg_valid || seg_ready;
  assign take = !held_valid || advance;
  assign beat_go = held_valid && advance;
  assign skid_valid_next = skid_valid ? !take : (accept && !take);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      if (accept) begin
        expect_first <= rx_tlast;
      end
      if (take) begin
        held_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= !init_busy && !req_hold && !skid_valid_next;
    end
  end

  logic held_clk;
  logic skid_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take && (skid_valid || accept)),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept && !take),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // A beat held here when flush_start_valid names its QP is marked flushed.
  // ort_match skips the lookup of a segment whose first beat is marked, and
  // ord_engine drops a marked Read Request. A beat taken on rx_ in the
  // flush_start_valid cycle came after the close and is not marked.
  logic held_flushed;
  logic skid_flushed;
  logic held_flush_hit;
  logic skid_flush_hit;
  logic seg_flush_hit;

  assign held_flush_hit = flush_start_valid && held.qp == flush_start_qp;
  assign skid_flush_hit = flush_start_valid && skid.qp == flush_start_qp;
  assign seg_flush_hit = flush_start_valid && seg_qp == flush_start_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_flushed <= 1'b0;
      skid_flushed <= 1'b0;
    end else begin
      if (take) begin
        held_flushed <= skid_valid && (skid_flushed || skid_flush_hit);
      end else begin
        held_flushed <= held_flushed || held_flush_hit;
      end
      if (accept && !take) begin
        skid_flushed <= 1'b0;
      end else begin
        skid_flushed <= skid_flushed || skid_flush_hit;
      end
    end
  end

  // CRC over every byte of the FPDU

  logic        crc_valid;
  logic [31:0] crc_value;

  crc32c_512 u_crc (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (beat_go),
    .in_first    (held.first),
    .in_last     (held.last),
    .in_words_m1 (held.words_m1),
    .in_data     (held.data),
    .out_valid   (crc_valid),
    .out_crc     (crc_value)
  );

  // Header decode on a first beat

  logic        tagged_flag;
  logic        read_last_flag;
  logic [3:0]  opcode;
  logic        ddp_ok;
  logic        header_response;
  logic        header_request;
  logic        request_fields_ok;
  logic [15:0] header_ulpdu;
  logic [15:0] header_length;

  // DDP control byte (T, L, DV) in lane 2, RDMAP control byte (RV, opcode) in lane 3
  assign tagged_flag = held.data[23];
  assign read_last_flag = held.data[22];
  assign opcode = held.data[27:24];
  assign ddp_ok = held.data[17:16] == 2'b01 && held.data[31:30] == 2'b01;
  // A Read Response shorter than its own header is dropped here as malformed,
  // so neither its data nor a descriptor reaches the matcher.
  assign header_response = tagged_flag && ddp_ok && opcode == 4'd2 && header_ulpdu >= 16'd14;
  assign header_request = !tagged_flag && ddp_ok && opcode == 4'd1;
  assign request_fields_ok = read_last_flag && field32(held.data, 8) == 32'd1 && field32(held.data, 16) == 32'd0;
  assign header_ulpdu = {held.data[7:0], held.data[15:8]};
  assign header_length = header_ulpdu - 16'd14;

  // Packet state kept from the first beat

  logic        packet_response;
  logic [31:0] packet_stag;
  logic [63:0] packet_to;
  logic        packet_read_last;
  logic [15:0] packet_length;
  logic [16:0] packet_end;
  logic        packet_error;
  logic [10:0] beat_count;
  logic        segment_open;

  logic        current_response;
  logic [31:0] current_stag;
  logic [63:0] current_to;
  logic        current_read_last;
  logic [15:0] current_length;
  logic [16:0] current_end;
  logic [10:0] beat_index;
  logic        beat_error;
  logic        payload_last;
  logic        forward;
  logic        segment_end;
  logic [63:0] payload_keep;
  logic [63:0] word_keep;

  assign current_response = held.first ? header_response : packet_response;
  assign current_stag = held.first ? field32(held.data, 4) : packet_stag;
  assign current_to = held.first ? field64(held.data, 8) : packet_to;
  assign current_read_last = held.first ? read_last_flag : packet_read_last;
  assign current_length = held.first ? header_length : packet_length;
  assign current_end = held.first ? held.ulpdu_end : packet_end;
  assign beat_index = held.first ? 11'd0 : beat_count;

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      word_keep[4*word +: 4] = (4'(word) <= held.words_m1) ? 4'hF : 4'h0;
    end
  end

  assign beat_error = held.keep != word_keep || (!held.last && held.words_m1 != 4'd15);

  // Payload sits at stream offsets 16 to ulpdu_end
  assign payload_last = beat_index == current_end[16:6];
  assign forward = current_response && (held.first || segment_open);
  assign segment_end = payload_last || held.last;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      payload_keep[lane] = !(held.first && lane < 16) && !(payload_last && 6'(lane) > current_end[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_open <= 1'b0;
    end else if (beat_go) begin
      segment_open <= forward && !segment_end;
    end
  end

  // Packet state and segment output load only on a beat
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_go),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    packet_response <= current_response;
    packet_stag <= current_stag;
    packet_to <= current_to;
    packet_read_last <= current_read_last;
    packet_length <= current_length;
    packet_end <= current_end;
    packet_error <= (!held.first && packet_error) || beat_error;
    beat_count <= (beat_index == 11'h7FF) ? beat_index : beat_index + 11'd1;
  end

  // Segment output register

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
      seg_flushed <= 1'b0;
    end else if (advance) begin
      seg_valid <= beat_go && forward;
      seg_flushed <= held_flushed || held_flush_hit;
    end else begin
      seg_flushed <= seg_flushed || seg_flush_hit;
    end
  end

  always_ff @(posedge beat_clk) begin
    seg_data <= held.data;
    seg_keep <= payload_keep;
    seg_first <= held.first;
    seg_last <= segment_end;
    seg_qp <= held.qp;
    seg_stag <= current_stag;
    seg_to <= current_to;
    seg_length <= current_length;
    seg_read_last <= current_read_last;
  end

  // Packet checks, edge 1. A request past the input register reaches
  // ord_engine behind the event that raised flush_start_valid, so it meets the
  // closed QP and its mark needs no further compare.

  logic        check_valid;
  logic [1:0]  check_class;
  logic        check_error;
  logic        check_request_ok;
  logic [16:0] check_end;
  logic [14:0] check_position;
  logic [9:0]  check_qp;
  logic        check_flushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= beat_go && held.last;
    end
  end

  logic check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (beat_go && held.last),
    .test_enable (scan_en),
    .gclk        (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (held.first && header_request) begin
      check_class <= CLASS_REQUEST;
    end else if (current_response) begin
      check_class <= CLASS_RESPONSE;
    end else begin
      check_class <= CLASS_OTHER;
    end
    check_error <= (!held.first && packet_error) || beat_error;
    check_request_ok <= request_fields_ok;
    check_end <= current_end;
    check_position <= {beat_index, held.words_m1};
    check_qp <= held.qp;
    check_flushed <= held_flushed || held_flush_hit;
  end

  // Verdict without the CRC, edge 2

  logic        verdict_valid;
  logic        verdict_request;
  logic        verdict_response;
  logic        verdict_malformed;
  logic [9:0]  verdict_qp;
  irq_entry_t  verdict_entry;
  logic [7:0]  verdict_msn;
  logic        verdict_flushed;
  logic [14:0] last_word;
  logic        length_ok;

  // The FPDU holds ulpdu_end + 1 bytes, padded to words, plus the CRC word
  assign last_word = 15'((check_end + 17'd4) >> 2);
  assign length_ok = last_word == check_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= check_valid;
    end
  end

  logic verdict_clk;

  clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gclk        (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_request <= check_class == CLASS_REQUEST;
    verdict_response <= check_class == CLASS_RESPONSE;
    verdict_malformed <= check_error || !length_ok || check_class == CLASS_OTHER
                         || (check_class == CLASS_REQUEST && (check_end != 17'd47 || !check_request_ok));
    verdict_qp <= check_qp;
    verdict_entry.spare <= '0;
    verdict_entry.qp <= check_qp;
    verdict_entry.sink_stag <= field32(seg_data, 20);
    verdict_entry.sink_to <= field64(seg_data, 24);
    verdict_entry.size <= field32(seg_data, 32);
    verdict_entry.src_stag <= field32(seg_data, 36);
    verdict_entry.src_to <= field64(seg_data, 40);
    verdict_msn <= seg_data[127:120];
    verdict_flushed <= check_flushed;
  end

  // CRC compare and results, edge 3

  logic crc_pass;
  logic crc_bad;

  assign crc_bad = crc_valid && crc_value != CRC_RESIDUE;
  assign crc_pass = !crc_bad || !crc_check_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      seg_status_valid <= 1'b0;
      rx_fpdu_pulse <= 1'b0;
      crc_error_pulse <= 1'b0;
      ev_valid <= 1'b0;
    end else begin
      req_valid <= verdict_valid && verdict_request && !verdict_malformed && crc_pass;
      seg_status_valid <= verdict_valid && verdict_response;
      rx_fpdu_pulse <= verdict_valid;
      crc_error_pulse <= verdict_valid && !crc_pass;
      ev_valid <= verdict_valid && (!crc_pass || verdict_malformed);
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (verdict_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  // A frame with a bad CRC is reported as a CRC error even if it also looks malformed
  always_ff @(posedge result_clk) begin
    req_entry <= verdict_entry;
    req_msn <= verdict_msn;
    req_flushed <= verdict_flushed;
    seg_status_crc_ok <= crc_pass && !verdict_malformed;
    ev_data <= {crc_pass ? EV_OPCODE : EV_CRC, verdict_qp, 18'h0};
  end

endmodule
