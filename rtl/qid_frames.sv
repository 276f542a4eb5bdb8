// =============================================================================
// qid_frames.sv : frame parser with CRYPTO data out
// =============================================================================

module qid_frames
  import qid_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // Passed packets from the lanes
  input  logic [LANES-1:0]        plain_valid,
  output logic [LANES-1:0]        plain_ready,
  input  logic [LANES-1:0]        plain_buffer,
  input  logic [LANES-1:0][10:0]  plain_length,
  input  logic [LANES-1:0][5:0]   plain_entry,
  input  logic [LANES-1:0][31:0]  plain_flow_tag,
  output logic [LANES-1:0]        plain_release,
  output logic                    plain_release_buffer,

  // Staging reads
  output logic [LANES-1:0]        staging_read_valid,
  input  logic [LANES-1:0]        staging_read_ready,
  output logic [7:0]              staging_read_address,
  input  logic [LANES-1:0][127:0] staging_read_data,
  input  logic [LANES-1:0]        staging_read_data_valid,

  // CRYPTO beats to reassembly
  output logic                    crypto_valid,
  input  logic                    crypto_ready,
  output logic [1:0]              crypto_type,
  output logic [5:0]              crypto_entry,
  output logic [31:0]             crypto_flow_tag,
  output logic [11:0]             crypto_offset,
  output logic [11:0]             crypto_length,
  output logic                    crypto_oversize,
  output logic [127:0]            crypto_data,

  output logic                    event_frame_error
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DEPTH     = 4;

  // Parser states
  localparam logic [3:0] S_IDLE   = 4'd0;
  localparam logic [3:0] S_TOKEN  = 4'd1;
  localparam logic [3:0] S_PAD    = 4'd2;
  localparam logic [3:0] S_HEADER = 4'd3;
  localparam logic [3:0] S_DATA   = 4'd4;
  localparam logic [3:0] S_SKIP   = 4'd5;
  localparam logic [3:0] S_END    = 4'd6;
  localparam logic [3:0] S_DRAIN  = 4'd7;

  // What the next token is
  localparam logic [2:0] F_TYPE          = 3'd0;
  localparam logic [2:0] F_SKIP          = 3'd1;
  localparam logic [2:0] F_ACK_COUNT     = 3'd2;
  localparam logic [2:0] F_CRYPTO_OFFSET = 3'd3;
  localparam logic [2:0] F_CRYPTO_LENGTH = 3'd4;
  localparam logic [2:0] F_CLOSE_LENGTH  = 3'd5;

  logic [3:0]           state;
  logic [2:0]           field;
  logic [2:0]           after_skip;
  logic                 ack_ecn;
  logic [11:0]          varints_left;

  // Packet in work
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] last_grant;
  logic                 buffer;
  logic [10:0]          length;
  logic [7:0]           words_total;
  logic [11:0]          cursor;
  logic [11:0]          remaining;
  logic [11:0]          frame_offset;
  logic [11:0]          frame_length;
  logic [11:0]          bytes_left;

  // Word queue
  logic [127:0]         queue [DEPTH];
  logic [2:0]           queue_count;
  logic [7:0]           base;
  logic [2:0]           held;
  logic [7:0]           fetch_word;
  logic                 read_valid;

  logic                 token_loaded;

  // ---------------------------------------------------------------------------
  // Lane arbitration
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]     grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 grant_any;
  logic                 accept;

  // The end beat of the previous packet must leave before its entry changes
  assign accept = state == S_IDLE && grant_any && !crypto_valid;

  always_comb begin
    grant_lane = last_grant;
    grant_any  = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      if (!grant_any && plain_valid[(int'(last_grant) + step) % LANES]) begin
        grant_any  = 1'b1;
        grant_lane = LANE_BITS'((int'(last_grant) + step) % LANES);
      end
    end
  end

  always_comb begin
    grant             = '0;
    grant[grant_lane] = accept;
  end

  assign plain_ready = grant;


  // ---------------------------------------------------------------------------
  // Staging reads
  // ---------------------------------------------------------------------------

  logic       read_go;
  logic       push;
  logic       pop;
  logic [2:0] held_next;
  logic [7:0] fetch_word_next;
  logic       fetching;

  assign read_go         = read_valid && staging_read_ready[lane];
  assign push            = state != S_IDLE && staging_read_data_valid[lane];
  assign held_next       = held + 3'(read_go) - 3'(pop);
  assign fetch_word_next = fetch_word + 8'(read_go);
  assign fetching        = state != S_IDLE && state != S_END && state != S_DRAIN;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (read_valid && !read_go) begin
      read_valid <= 1'b1;
    end else begin
      read_valid <= fetching && fetch_word_next < words_total && held_next < 3'(DEPTH);
    end
  end

  always_comb begin
    staging_read_valid       = '0;
    staging_read_valid[lane] = read_valid;
  end

  assign staging_read_address = {buffer, fetch_word[6:0]};

  // ---------------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------------

  logic [127:0] read_data;
  logic [2:0]   push_slot;

  assign read_data = staging_read_data[lane];
  assign push_slot = queue_count - 3'(pop);

  // Data words go without reset, only the count is control
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && push_slot == 3'(slot)) begin
        queue[slot] <= read_data;
      end else if (pop && slot < DEPTH - 1) begin
        queue[slot] <= queue[(slot + 1) % DEPTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window at the cursor
  // ---------------------------------------------------------------------------

  logic [3:0]   position;
  logic [7:0]   cursor_word;
  logic         current_ok;
  logic         window_ok;
  logic [255:0] window;
  logic [127:0] shifted;

  assign position    = cursor[3:0];
  assign cursor_word = cursor[11:4];
  assign current_ok  = queue_count != 3'd0 && base == cursor_word;
  assign window_ok   = current_ok && (queue_count >= 3'd2 || base + 8'd1 >= words_total);
  assign window      = {queue[1], queue[0]};
  assign shifted     = 128'(window >> {position, 3'b000});

  assign remaining   = {1'b0, length} - cursor;

  // ---------------------------------------------------------------------------
  // Token decode
  // ---------------------------------------------------------------------------

  logic [7:0]  byte0;
  logic [3:0]  token_size;
  logic        token_short;
  logic [11:0] value;
  logic        value_big;
  logic [11:0] value_saturated;

  assign byte0 = crypto_data[7:0];

  always_comb begin
    case (byte0[7:6])
      2'd0: begin
        token_size = 4'd1;
        value      = {6'd0, byte0[5:0]};
        value_big  = 1'b0;
      end
      2'd1: begin
        token_size = 4'd2;
        value      = {byte0[3:0], crypto_data[15:8]};
        value_big  = |byte0[5:4];
      end
      2'd2: begin
        token_size = 4'd4;
        value      = {crypto_data[19:16], crypto_data[31:24]};
        value_big  = |{byte0[5:0], crypto_data[15:8], crypto_data[23:20]};
      end
      default: begin
        token_size = 4'd8;
        value      = {crypto_data[51:48], crypto_data[63:56]};
        value_big  = |{byte0[5:0], crypto_data[47:8], crypto_data[55:52]};
      end
    endcase
  end

  assign token_short     = remaining < 12'(token_size);
  assign value_saturated = value_big ? 12'hFFF : value;

  // Range count of an ACK frame gives two varints per range, plus the first
  // range and three ECN counts. Counts that can't fit a payload saturate.
  logic [11:0] ack_varints;

  always_comb begin
    if (value_big || value[11:10] != 2'd0) begin
      ack_varints = 12'hFFF;
    end else begin
      ack_varints = {value[10:0], 1'b1} + (ack_ecn ? 12'd3 : 12'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // PADDING run within the current word
  // ---------------------------------------------------------------------------

  logic [15:0] pad_zero;
  logic [3:0]  pad_stop;
  logic        pad_found;
  logic [11:0] pad_cursor;

  always_comb begin
    for (int lane_index = 0; lane_index < 16; lane_index++) begin
      pad_zero[lane_index] = queue[0][8*lane_index +: 8] == 8'd0 || 4'(lane_index) < position;
    end
  end

  always_comb begin
    pad_found = 1'b0;
    pad_stop  = 4'd0;
    for (int lane_index = 15; lane_index >= 0; lane_index--) begin
      if (!pad_zero[lane_index]) begin
        pad_found = 1'b1;
        pad_stop  = 4'(lane_index);
      end
    end
  end

  assign pad_cursor = pad_found ? {base, pad_stop} : {base + 8'd1, 4'd0};

  // ---------------------------------------------------------------------------
  // Data beats
  // ---------------------------------------------------------------------------

  logic        output_free;
  logic [4:0]  take;
  logic        crosses_word;
  logic        data_last;

  assign output_free    = !crypto_valid || crypto_ready;
  assign data_last      = bytes_left <= 12'd16;
  assign take           = data_last ? bytes_left[4:0] : 5'd16;
  assign crosses_word   = 5'(position) + take >= 5'd16;

  logic [12:0] frame_end;
  logic        frame_short;

  assign frame_end   = {1'b0, frame_offset} + {1'b0, frame_length};
  assign frame_short = frame_length > remaining;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic load_token;
  logic load_beat;
  logic pop_stale;
  logic pop_data;
  logic pop_pad;

  assign load_token = state == S_TOKEN && !token_loaded && remaining != 12'd0 && window_ok && output_free;
  assign load_beat  = state == S_DATA && window_ok && output_free;
  assign pop_stale  = queue_count != 3'd0 && base != cursor_word;
  assign pop_data   = load_beat && crosses_word;
  assign pop_pad    = state == S_PAD && current_ok && !pad_found;
  assign pop        = pop_stale || pop_data || pop_pad;

  logic release_now;

  assign release_now = state == S_DRAIN && !read_valid && held == queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= S_IDLE;
      field             <= F_TYPE;
      token_loaded      <= 1'b0;
      crypto_valid      <= 1'b0;
      event_frame_error <= 1'b0;
      plain_release     <= '0;
      queue_count       <= 3'd0;
      held              <= 3'd0;
      last_grant        <= '0;
    end else begin
      event_frame_error <= 1'b0;
      plain_release     <= '0;

      if (crypto_ready) begin
        crypto_valid <= 1'b0;
      end

      queue_count <= queue_count + 3'(push) - 3'(pop);
      held        <= held_next;

      if (load_token) begin
        token_loaded <= 1'b1;
      end

      case (state)

        S_IDLE: begin
          if (accept) begin
            state      <= S_TOKEN;
            field      <= F_TYPE;
            last_grant <= grant_lane;
          end
        end

        S_TOKEN: begin
          if (remaining == 12'd0) begin
            // A packet may only end between frames
            state <= S_END;
            if (field != F_TYPE) begin
              event_frame_error <= 1'b1;
            end
          end else if (token_loaded) begin
            token_loaded <= 1'b0;
            if (field == F_TYPE) begin
              case (byte0)
                8'h00: begin
                  state <= S_PAD;
                end
                8'h01: begin
                  field <= F_TYPE;
                end
                8'h02, 8'h03: begin
                  field      <= F_SKIP;
                  after_skip <= F_ACK_COUNT;
                end
                8'h06: begin
                  field <= F_CRYPTO_OFFSET;
                end
                8'h1c, 8'h1d: begin
                  field      <= F_SKIP;
                  after_skip <= F_CLOSE_LENGTH;
                end
                default: begin
                  state             <= S_END;
                  event_frame_error <= 1'b1;
                end
              endcase
            end else if (token_short) begin
              state             <= S_END;
              event_frame_error <= 1'b1;
            end else begin
              case (field)
                F_SKIP: begin
                  if (varints_left == 12'd1) begin
                    field <= after_skip;
                  end
                end
                F_ACK_COUNT: begin
                  field      <= F_SKIP;
                  after_skip <= F_TYPE;
                end
                F_CRYPTO_OFFSET: begin
                  field <= F_CRYPTO_LENGTH;
                end
                F_CRYPTO_LENGTH: begin
                  field <= F_TYPE;
                  state <= S_HEADER;
                end
                default: begin
                  field <= F_TYPE;
                  state <= S_SKIP;
                end
              endcase
            end
          end
        end

        S_PAD: begin
          if (current_ok) begin
            if (pad_found || pad_cursor >= {1'b0, length}) begin
              state <= S_TOKEN;
            end
          end
        end

        S_HEADER: begin
          if (frame_short) begin
            state             <= S_END;
            event_frame_error <= 1'b1;
          end else if (frame_length == 12'd0) begin
            state <= S_TOKEN;
          end else if (output_free) begin
            crypto_valid <= 1'b1;
            state        <= frame_end > 13'd2048 ? S_TOKEN : S_DATA;
          end
        end

        S_DATA: begin
          if (load_beat) begin
            crypto_valid <= 1'b1;
            if (data_last) begin
              state <= S_TOKEN;
            end
          end
        end

        S_SKIP: begin
          if (frame_short) begin
            state             <= S_END;
            event_frame_error <= 1'b1;
          end else begin
            state <= S_TOKEN;
          end
        end

        S_END: begin
          if (output_free) begin
            crypto_valid <= 1'b1;
            state        <= S_DRAIN;
          end
        end

        default: begin
          if (release_now) begin
            state               <= S_IDLE;
            queue_count         <= 3'd0;
            held                <= 3'd0;
            plain_release[lane] <= 1'b1;
          end
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath registers
  // ---------------------------------------------------------------------------

  logic header_emit;
  logic skip_emit;
  logic end_emit;

  assign header_emit = state == S_HEADER && !frame_short && frame_length != 12'd0 && output_free;
  assign skip_emit   = state == S_SKIP && !frame_short;
  assign end_emit    = state == S_END && output_free;

  always_ff @(posedge clk) begin
    if (accept) begin
      lane            <= grant_lane;
      buffer          <= plain_buffer[grant_lane];
      length          <= plain_length[grant_lane];
      words_total     <= 8'((12'(plain_length[grant_lane]) + 12'd15) >> 4);
      crypto_entry    <= plain_entry[grant_lane];
      crypto_flow_tag <= plain_flow_tag[grant_lane];
    end

    if (accept) begin
      fetch_word <= 8'd0;
    end else begin
      fetch_word <= fetch_word_next;
    end

    if (accept) begin
      base <= 8'd0;
    end else if (pop) begin
      base <= base + 8'd1;
    end

    if (load_token || load_beat) begin
      crypto_data <= shifted;
    end

    if (header_emit) begin
      crypto_type     <= CRYPTO_HEADER;
      crypto_oversize <= frame_end > 13'd2048;
    end else if (load_beat) begin
      crypto_type <= CRYPTO_DATA;
    end else if (end_emit) begin
      crypto_type <= CRYPTO_END;
    end

    // Cursor moves
    if (accept) begin
      cursor <= 12'd0;
    end else if (state == S_TOKEN && token_loaded && remaining != 12'd0) begin
      if (field == F_TYPE) begin
        cursor <= cursor + 12'(byte0 != 8'h00);
      end else begin
        cursor <= cursor + 12'(token_size);
      end
    end else if (state == S_PAD && current_ok) begin
      cursor <= pad_cursor < {1'b0, length} ? pad_cursor : {1'b0, length};
    end else if (load_beat) begin
      cursor <= cursor + 12'(take);
    end else if ((header_emit && frame_end > 13'd2048) || skip_emit) begin
      cursor <= cursor + frame_length;
    end

    // Frame fields
    if (state == S_TOKEN && token_loaded) begin
      if (field == F_TYPE) begin
        ack_ecn      <= byte0[0];
        varints_left <= byte0 == 8'h1d ? 12'd1 : 12'd2;
      end else if (field == F_SKIP) begin
        varints_left <= varints_left - 12'd1;
      end else if (field == F_ACK_COUNT) begin
        varints_left <= ack_varints;
      end else if (field == F_CRYPTO_OFFSET) begin
        frame_offset <= value_saturated;
      end else begin
        frame_length <= value_saturated;
      end
    end

    if (header_emit) begin
      bytes_left <= frame_length;
    end else if (load_beat) begin
      bytes_left <= bytes_left - 12'(take);
    end

    if (release_now) begin
      plain_release_buffer <= buffer;
    end
  end

  assign crypto_offset = frame_offset;
  assign crypto_length = frame_length;

endmodule
