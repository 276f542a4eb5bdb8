// =============================================================================
// qid_frames_tb.sv : unit testbench of the frame parser
// =============================================================================

`timescale 1ns/1ps

module qid_frames_tb;

  import qid_pkg::*;

  localparam int LANES = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4705 clk = ~clk;

  logic [LANES-1:0]        plain_valid;
  logic [LANES-1:0]        plain_ready;
  logic [LANES-1:0]        plain_buffer;
  logic [LANES-1:0][10:0]  plain_length;
  logic [LANES-1:0][5:0]   plain_entry;
  logic [LANES-1:0][31:0]  plain_flow_tag;
  logic [LANES-1:0]        plain_release;
  logic                    plain_release_buffer;
  logic [LANES-1:0]        staging_read_valid;
  logic [LANES-1:0]        staging_read_ready;
  logic [7:0]              staging_read_address;
  logic [LANES-1:0][127:0] staging_read_data;
  logic [LANES-1:0]        staging_read_data_valid;
  logic                    crypto_valid;
  logic                    crypto_ready;
  logic [1:0]              crypto_type;
  logic [5:0]              crypto_entry;
  logic [31:0]             crypto_flow_tag;
  logic [11:0]             crypto_offset;
  logic [11:0]             crypto_length;
  logic                    crypto_oversize;
  logic [127:0]            crypto_data;
  logic                    event_frame_error;

  qid_frames #(
    .LANES                   (LANES)
  ) dut (
    .clk                     (clk),
    .rst                     (rst),
    .plain_valid             (plain_valid),
    .plain_ready             (plain_ready),
    .plain_buffer            (plain_buffer),
    .plain_length            (plain_length),
    .plain_entry             (plain_entry),
    .plain_flow_tag          (plain_flow_tag),
    .plain_release           (plain_release),
    .plain_release_buffer    (plain_release_buffer),
    .staging_read_valid      (staging_read_valid),
    .staging_read_ready      (staging_read_ready),
    .staging_read_address    (staging_read_address),
    .staging_read_data       (staging_read_data),
    .staging_read_data_valid (staging_read_data_valid),
    .crypto_valid            (crypto_valid),
    .crypto_ready            (crypto_ready),
    .crypto_type             (crypto_type),
    .crypto_entry            (crypto_entry),
    .crypto_flow_tag         (crypto_flow_tag),
    .crypto_offset           (crypto_offset),
    .crypto_length           (crypto_length),
    .crypto_oversize         (crypto_oversize),
    .crypto_data             (crypto_data),
    .event_frame_error       (event_frame_error)
  );

  // ---------------------------------------------------------------------------
  // Packet building
  // ---------------------------------------------------------------------------

  typedef byte unsigned bytes_t[$];

  typedef struct {
    bytes_t      payload;
    logic [5:0]  entry;
    logic [31:0] flow_tag;
  } packet_t;

  typedef struct {
    logic [1:0]   kind;
    logic [5:0]   entry;
    logic [31:0]  flow_tag;
    logic [11:0]  offset;
    logic [11:0]  length;
    logic         oversize;
    logic [127:0] data;
    int           valid_bytes;
  } beat_t;

  packet_t lane_queue [LANES][$];
  beat_t   expected [$];
  int      expected_errors;
  int      seen_errors;
  int      failures;
  int      beats_checked;
  int      packets_released;
  int      packets_offered;

  // Variable-length integer in 1, 2, 4 or 8 bytes (RFC 9000, section 16)
  task automatic add_varint(ref bytes_t payload, input longint unsigned value, input int size);
    longint unsigned word;
    word = value;
    case (size)
      1:       word = word | 64'h00;
      2:       word = word | 64'h4000;
      4:       word = word | 64'h8000_0000;
      default: word = word | 64'hC000_0000_0000_0000;
    endcase
    for (int index = size - 1; index >= 0; index--) begin
      payload.push_back(8'(word >> (8 * index)));
    end
  endtask

  function automatic int fit_size(longint unsigned value);
    if (value < 64) begin
      return 1 << ($urandom_range(0, 3));
    end else if (value < 16384) begin
      return 2 << ($urandom_range(0, 2));
    end else if (value < 64'd1073741824) begin
      return 4 << ($urandom_range(0, 1));
    end
    return 8;
  endfunction

  task automatic add_random_varint(ref bytes_t payload, input longint unsigned value);
    add_varint(payload, value, fit_size(value));
  endtask

  task automatic add_padding(ref bytes_t payload, input int count);
    for (int index = 0; index < count; index++) begin
      payload.push_back(8'h00);
    end
  endtask

  task automatic add_crypto(ref bytes_t payload, input longint unsigned offset, input int length);
    payload.push_back(8'h06);
    add_random_varint(payload, offset);
    add_random_varint(payload, longint'(length));
    for (int index = 0; index < length; index++) begin
      payload.push_back(8'($urandom));
    end
  endtask

  task automatic add_ack(ref bytes_t payload, input bit ecn, input int ranges);
    payload.push_back(ecn ? 8'h03 : 8'h02);
    add_random_varint(payload, longint'($urandom_range(0, 100000)));
    add_random_varint(payload, longint'($urandom_range(0, 300)));
    add_random_varint(payload, longint'(ranges));
    add_random_varint(payload, longint'($urandom_range(0, 20)));
    for (int index = 0; index < 2 * ranges; index++) begin
      add_random_varint(payload, longint'($urandom_range(0, 70)));
    end
    if (ecn) begin
      for (int index = 0; index < 3; index++) begin
        add_random_varint(payload, longint'($urandom_range(0, 20000)));
      end
    end
  endtask

  task automatic add_close(ref bytes_t payload, input bit application, input int reason);
    payload.push_back(application ? 8'h1d : 8'h1c);
    add_random_varint(payload, longint'($urandom_range(0, 400)));
    if (!application) begin
      add_random_varint(payload, longint'($urandom_range(0, 30)));
    end
    add_random_varint(payload, longint'(reason));
    for (int index = 0; index < reason; index++) begin
      payload.push_back(8'($urandom_range(32, 126)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference parse (RFC 9000, section 19, with the parser's rules)
  // ---------------------------------------------------------------------------

  function automatic bit read_varint(const ref bytes_t payload, input int length, ref int position,
                                     output longint unsigned value);
    int size;
    if (position >= length) begin
      return 1'b0;
    end
    size = 1 << (payload[position] >> 6);
    if (position + size > length) begin
      return 1'b0;
    end
    value = longint'(payload[position] & 8'h3f);
    for (int index = 1; index < size; index++) begin
      value = (value << 8) | longint'(payload[position + index]);
    end
    position = position + size;
    return 1'b1;
  endfunction

  function automatic bit skip_varints(const ref bytes_t payload, input int length, ref int position,
                                      input longint unsigned count);
    longint unsigned value;
    for (longint unsigned index = 0; index < count; index++) begin
      if (!read_varint(payload, length, position, value)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic reference(input packet_t packet);
    int              position;
    int              length;
    bit              good;
    longint unsigned offset;
    longint unsigned frame_length;
    longint unsigned value;
    beat_t           beat;

    length   = packet.payload.size();
    position = 0;
    good     = 1'b1;
    beat.entry    = packet.entry;
    beat.flow_tag = packet.flow_tag;
    beat.offset   = '0;
    beat.length   = '0;
    beat.oversize = 1'b0;
    beat.data     = '0;
    beat.valid_bytes = 0;

    while (good && position < length) begin
      case (packet.payload[position])
        8'h00, 8'h01: begin
          position++;
        end
        8'h02, 8'h03: begin
          bit ecn;
          ecn = packet.payload[position] == 8'h03;
          position++;
          good = skip_varints(packet.payload, length, position, 2);
          if (good) begin
            good = read_varint(packet.payload, length, position, value);
          end
          if (good) begin
            good = value < 1024 && skip_varints(packet.payload, length, position,
                                                1 + 2 * value + (ecn ? 3 : 0));
          end
        end
        8'h06: begin
          position++;
          good = read_varint(packet.payload, length, position, offset);
          if (good) begin
            good = read_varint(packet.payload, length, position, frame_length);
          end
          if (good) begin
            good = frame_length <= longint'(length - position);
          end
          if (good && frame_length != 0) begin
            beat.kind     = CRYPTO_HEADER;
            beat.offset   = offset > 4095 ? 12'hFFF : 12'(offset);
            beat.length   = 12'(frame_length);
            beat.oversize = offset + frame_length > 2048;
            expected.push_back(beat);
            if (!beat.oversize) begin
              for (int first = 0; first < int'(frame_length); first += 16) begin
                beat_t data_beat;
                data_beat = beat;
                data_beat.kind = CRYPTO_DATA;
                data_beat.valid_bytes = (int'(frame_length) - first) < 16 ?
                                        int'(frame_length) - first : 16;
                for (int index = 0; index < data_beat.valid_bytes; index++) begin
                  data_beat.data[8*index +: 8] = packet.payload[position + first + index];
                end
                expected.push_back(data_beat);
              end
            end
          end
          if (good) begin
            position = position + int'(frame_length);
          end
        end
        8'h1c, 8'h1d: begin
          bit application;
          application = packet.payload[position] == 8'h1d;
          position++;
          good = skip_varints(packet.payload, length, position, application ? 1 : 2);
          if (good) begin
            good = read_varint(packet.payload, length, position, frame_length);
          end
          if (good) begin
            good = frame_length <= longint'(length - position);
          end
          if (good) begin
            position = position + int'(frame_length);
          end
        end
        default: begin
          good = 1'b0;
        end
      endcase
    end

    if (!good) begin
      expected_errors++;
    end
    beat.kind = CRYPTO_END;
    expected.push_back(beat);
  endtask

  // ---------------------------------------------------------------------------
  // Lane models
  // ---------------------------------------------------------------------------

  logic [127:0] staging [LANES][256];
  logic [1:0]   buffer_busy [LANES];
  logic         offering [LANES];
  logic         parsing [LANES];
  logic         parse_buffer [LANES];
  logic [1:0]   read_pipe_valid [LANES];
  logic [7:0]   read_pipe_address [LANES][2];
  int           ready_percent;
  int           crypto_percent;

  task automatic stage_packet(input int lane, input int buffer, input packet_t packet);
    for (int word = 0; word < 128; word++) begin
      staging[lane][buffer * 128 + word] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int index = 0; index < packet.payload.size(); index++) begin
      staging[lane][buffer * 128 + index / 16][8 * (index % 16) +: 8] = packet.payload[index];
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        plain_valid[lane]         <= 1'b0;
        buffer_busy[lane]         <= 2'b00;
        offering[lane]            <= 1'b0;
        parsing[lane]             <= 1'b0;
        read_pipe_valid[lane]     <= 2'b00;
        staging_read_ready[lane]  <= 1'b0;
      end else begin
        staging_read_ready[lane] <= $urandom_range(0, 99) < ready_percent;

        // Offer the next packet in a free buffer
        if (plain_valid[lane] && plain_ready[lane]) begin
          packet_t packet;
          packet = lane_queue[lane].pop_front();
          reference(packet);
          plain_valid[lane]  <= 1'b0;
          parsing[lane]      <= 1'b1;
          parse_buffer[lane] <= plain_buffer[lane];
        end else if (!plain_valid[lane] && lane_queue[lane].size() != 0 &&
                     buffer_busy[lane] != 2'b11 && $urandom_range(0, 3) == 0) begin
          int buffer;
          buffer = buffer_busy[lane][0] ? 1 : 0;
          stage_packet(lane, buffer, lane_queue[lane][0]);
          buffer_busy[lane][buffer] <= 1'b1;
          plain_valid[lane]         <= 1'b1;
          plain_buffer[lane]        <= 1'(buffer);
          plain_length[lane]        <= 11'(lane_queue[lane][0].payload.size());
          plain_entry[lane]         <= lane_queue[lane][0].entry;
          plain_flow_tag[lane]      <= lane_queue[lane][0].flow_tag;
          packets_offered++;
        end

        if (plain_release[lane]) begin
          if (!parsing[lane] || parse_buffer[lane] != plain_release_buffer) begin
            $display("FAIL: lane %0d released buffer %0d not in parse", lane, plain_release_buffer);
            failures++;
          end
          parsing[lane] <= 1'b0;
          buffer_busy[lane][plain_release_buffer] <= 1'b0;
          packets_released++;
        end

        // Reads return two cycles after the transfer
        read_pipe_valid[lane][0]   <= staging_read_valid[lane] && staging_read_ready[lane];
        read_pipe_address[lane][0] <= staging_read_address;
        read_pipe_valid[lane][1]   <= read_pipe_valid[lane][0];
        read_pipe_address[lane][1] <= read_pipe_address[lane][0];
        if (staging_read_valid[lane] && staging_read_ready[lane]) begin
          if (!parsing[lane] || staging_read_address[7] != parse_buffer[lane]) begin
            $display("FAIL: lane %0d read of address %0d outside the packet", lane,
                     staging_read_address);
            failures++;
          end
        end
      end
    end

    assign staging_read_data_valid[lane] = read_pipe_valid[lane][1];
    assign staging_read_data[lane]       = staging[lane][read_pipe_address[lane][1]];
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      crypto_ready <= 1'b0;
    end else begin
      crypto_ready <= $urandom_range(0, 99) < crypto_percent;
      if (event_frame_error) begin
        seen_errors++;
      end
      if (crypto_valid && crypto_ready) begin
        beat_t want;
        bit    bad;
        if (expected.size() == 0) begin
          $display("FAIL: unexpected beat type %0d", crypto_type);
          failures++;
        end else begin
          want = expected.pop_front();
          bad  = crypto_type != want.kind || crypto_entry != want.entry;
          if (want.kind != CRYPTO_END) begin
            bad = bad || crypto_flow_tag != want.flow_tag;
          end
          if (want.kind == CRYPTO_HEADER) begin
            bad = bad || crypto_offset != want.offset || crypto_length != want.length ||
                  crypto_oversize != want.oversize;
          end
          if (want.kind == CRYPTO_DATA) begin
            for (int index = 0; index < want.valid_bytes; index++) begin
              bad = bad || crypto_data[8*index +: 8] != want.data[8*index +: 8];
            end
          end
          if (bad) begin
            $display("FAIL: beat %0d type %0d/%0d entry %0d/%0d offset %0d/%0d length %0d/%0d",
                     beats_checked, crypto_type, want.kind, crypto_entry, want.entry,
                     crypto_offset, want.offset, crypto_length, want.length);
            $display("      oversize %0d/%0d data %h/%h", crypto_oversize, want.oversize,
                     crypto_data, want.data);
            failures++;
          end
          beats_checked++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic queue_packet(input int lane, ref bytes_t payload);
    packet_t packet;
    packet.payload  = payload;
    packet.entry    = 6'($urandom);
    packet.flow_tag = $urandom;
    lane_queue[lane].push_back(packet);
  endtask

  task automatic directed_packets();
    bytes_t payload;

    // ACK with varints of every size, PING, unaligned CRYPTO, PADDING
    payload = {};
    payload.push_back(8'h02);
    add_varint(payload, 64'h0000_0123_4567_89ab, 8);
    add_varint(payload, 64'd70000, 4);
    add_varint(payload, 64'd1, 2);
    add_varint(payload, 64'd5, 1);
    add_varint(payload, 64'd3, 1);
    add_varint(payload, 64'd9, 2);
    payload.push_back(8'h01);
    add_crypto(payload, 0, 300);
    add_padding(payload, 1200 - payload.size());
    queue_packet(0, payload);

    // ACK with ECN counts, CRYPTO at an unaligned offset, CONNECTION_CLOSE
    payload = {};
    add_ack(payload, 1'b1, 2);
    add_crypto(payload, 1131, 569);
    add_close(payload, 1'b0, 21);
    add_padding(payload, 37);
    queue_packet(1, payload);

    // Saturated and oversize offsets, zero length, then an unknown type
    payload = {};
    payload.push_back(8'h06);
    add_varint(payload, 64'h0000_0100_0000_0000, 8);
    add_varint(payload, 64'd10, 1);
    add_padding(payload, 10);
    add_crypto(payload, 2000, 100);
    add_crypto(payload, 5, 0);
    add_close(payload, 1'b1, 3);
    payload.push_back(8'h08);
    add_crypto(payload, 0, 40);
    queue_packet(0, payload);

    // CRYPTO running past the payload
    payload = {};
    add_crypto(payload, 0, 50);
    payload.push_back(8'h06);
    add_varint(payload, 64'd50, 1);
    add_varint(payload, 64'd60, 2);
    add_padding(payload, 20);
    queue_packet(1, payload);

    // Varint cut by the payload end
    payload = {};
    payload.push_back(8'h01);
    payload.push_back(8'h02);
    add_varint(payload, 64'd1000, 4);
    payload.push_back(8'hC0);
    payload.push_back(8'h00);
    queue_packet(0, payload);

    // Single PING, PADDING only, and an empty payload
    payload = {};
    payload.push_back(8'h01);
    queue_packet(1, payload);
    payload = {};
    add_padding(payload, 1500);
    queue_packet(0, payload);
    payload = {};
    queue_packet(1, payload);

    // Full-size packet of abutting CRYPTO frames
    payload = {};
    for (int frame = 0; frame < 7; frame++) begin
      add_crypto(payload, longint'(frame * 280), 280);
    end
    add_padding(payload, 2047 - payload.size());
    queue_packet(0, payload);
  endtask

  task automatic random_packet(input int lane);
    bytes_t payload;
    int     target;
    int     frames;
    target = $urandom_range(0, 9) == 0 ? $urandom_range(1, 60) : $urandom_range(100, 1400);
    frames = 0;
    payload = {};
    while (payload.size() < target && frames < 12) begin
      int pick;
      pick = $urandom_range(0, 99);
      frames++;
      if (pick < 40) begin
        add_crypto(payload, longint'($urandom_range(0, 2100)), $urandom_range(0, 200));
      end else if (pick < 55) begin
        add_ack(payload, 1'($urandom), $urandom_range(0, 4));
      end else if (pick < 65) begin
        add_padding(payload, $urandom_range(1, 40));
      end else if (pick < 72) begin
        payload.push_back(8'h01);
      end else if (pick < 78) begin
        add_close(payload, 1'($urandom), $urandom_range(0, 30));
      end else if (pick < 80) begin
        payload.push_back(8'($urandom_range(7, 27)));
      end else if (pick < 82) begin
        payload.push_back(8'h06);
        add_random_varint(payload, longint'($urandom));
        add_random_varint(payload, longint'($urandom_range(0, 3000)));
      end else begin
        add_crypto(payload, longint'($urandom_range(0, 1800)), $urandom_range(1, 40));
      end
    end
    if ($urandom_range(0, 1) == 0 && payload.size() < target) begin
      add_padding(payload, target - payload.size());
    end
    while (payload.size() > 2047) begin
      void'(payload.pop_back());
    end
    queue_packet(lane, payload);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures         = 0;
    expected_errors  = 0;
    seen_errors      = 0;
    beats_checked    = 0;
    packets_released = 0;
    packets_offered  = 0;
    ready_percent    = 100;
    crypto_percent   = 100;

    directed_packets();
    for (int index = 0; index < 300; index++) begin
      random_packet(index % LANES);
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // Full rate first, then stalls on both sides
    fork
      begin
        repeat (8000) @(posedge clk);
        ready_percent  = 60;
        crypto_percent = 50;
        repeat (12000) @(posedge clk);
        ready_percent  = 90;
        crypto_percent = 20;
      end
    join_none

    while (lane_queue[0].size() + lane_queue[1].size() != 0 || packets_released != packets_offered
           || expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    if (seen_errors != expected_errors) begin
      $display("FAIL: %0d frame errors, expected %0d", seen_errors, expected_errors);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS: %0d packets, %0d beats, %0d frame errors", packets_released, beats_checked,
               seen_errors);
    end else begin
      $display("FAIL: %0d mismatches", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL: watchdog, %0d beats checked, %0d expected left", beats_checked, expected.size());
    $finish;
  end

endmodule
