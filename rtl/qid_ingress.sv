// =============================================================================
// qid_ingress.sv : input stream, header parse and packet slots
// =============================================================================

module qid_ingress
  import qid_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // Input stream
  input  logic [127:0]          s_tdata,
  input  logic [15:0]           s_tkeep,
  input  logic [31:0]           s_tuser,
  input  logic                  s_tlast,
  input  logic                  s_tvalid,
  output logic                  s_tready,

  // Connection lookup
  output logic                  lookup_valid,
  input  logic                  lookup_ready,
  output logic [2:0]            lookup_slot,
  output logic [159:0]          lookup_dcid,
  output logic [4:0]            lookup_dcid_length,
  output logic [31:0]           lookup_flow_tag,
  output logic                  lookup_no_fallback,

  input  logic                  answer_valid,
  input  logic [2:0]            answer_slot,
  input  logic [1:0]            answer_action,
  input  logic [5:0]            answer_entry,
  input  logic [31:0]           answer_flow_tag,
  input  logic [31:0]           answer_largest_pn,
  input  logic                  answer_pn_valid,
  input  logic                  answer_fallback,

  // Queued packets
  output logic                  packet_valid,
  input  logic                  packet_ready,
  output logic [2:0]            packet_slot,
  output logic [5:0]            packet_entry,
  output logic [10:0]           packet_pn_offset,
  output logic [11:0]           packet_end,
  output logic [31:0]           packet_flow_tag,
  output logic [31:0]           packet_largest_pn,
  output logic                  packet_pn_valid,
  output logic                  packet_fallback,

  // Buffer read port
  input  logic                  buffer_read_valid,
  output logic                  buffer_read_ready,
  input  logic [9:0]            buffer_read_address,
  output logic [127:0]          buffer_read_data,
  output logic                  buffer_read_data_valid,

  // Lane verdicts
  input  logic [LANES-1:0]      verdict_valid,
  input  logic [LANES-1:0][2:0] verdict_slot,
  input  logic [LANES-1:0]      verdict_pass,
  input  logic [LANES-1:0]      verdict_fallback,

  // Counter events
  output logic                  event_packet_in,
  output logic                  event_drop_header,
  output logic                  event_drop_size,
  output logic                  event_drop_delivered,
  output logic                  event_drop_collision
);

  typedef enum logic [3:0] {
    PARSE_IDLE,
    PARSE_SCID_LENGTH,
    PARSE_TOKEN_FIRST,
    PARSE_TOKEN_MORE,
    PARSE_TOKEN_SKIP,
    PARSE_LENGTH_FIRST,
    PARSE_LENGTH_MORE,
    PARSE_FINISH,
    PARSE_DONE,
    PARSE_FAILED
  } parse_state_t;

  // ===========================================================================
  // Input skid buffer
  // ===========================================================================

  logic         ready_q;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [31:0]  beat_user;
  logic         beat_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic [31:0]  skid_user;
  logic         skid_last;

  logic         consume;
  logic         beat_free;
  logic         input_fire;
  logic         skid_fill;
  logic         skid_valid_next;
  logic         claim_valid_next;

  assign s_tready   = ready_q;
  assign input_fire = s_tvalid & ready_q;
  assign beat_free  = ~beat_valid | consume;
  assign skid_fill  = input_fire & ~beat_free;

  assign skid_valid_next = skid_fill | (skid_valid & ~beat_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= ~skid_valid_next & claim_valid_next;
      skid_valid <= skid_valid_next;
      if (beat_free) begin
        beat_valid <= skid_valid | input_fire;
      end
    end
  end

  // Data loads ignore tvalid to keep the input delay off the enables
  always_ff @(posedge clk) begin
    if (beat_free) begin
      beat_data <= skid_valid ? skid_data : s_tdata;
      beat_keep <= skid_valid ? skid_keep : s_tkeep;
      beat_user <= skid_valid ? skid_user : s_tuser;
      beat_last <= skid_valid ? skid_last : s_tlast;
    end
    if (~skid_valid & ~beat_free) begin
      skid_data <= s_tdata;
      skid_keep <= s_tkeep;
      skid_user <= s_tuser;
      skid_last <= s_tlast;
    end
  end

  // ===========================================================================
  // Slot ownership
  // ===========================================================================

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_claim;
  logic [SLOTS-1:0] slot_release;
  logic             claim_valid;
  logic [2:0]       claim_slot;
  logic             packet_close;
  logic             claim_take;
  logic             free_any;
  logic [2:0]       free_slot;

  always_comb begin
    free_any  = 1'b0;
    free_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_any  = 1'b1;
        free_slot = 3'(s);
      end
    end
  end

  // A new slot is claimed as soon as the last beat of a packet goes
  assign claim_take       = (~claim_valid | packet_close) & free_any;
  assign claim_valid_next = claim_take | (claim_valid & ~packet_close);

  always_comb begin
    slot_claim = '0;
    if (claim_take) begin
      slot_claim[free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid <= 1'b0;
      claim_slot  <= 3'd0;
      slot_busy   <= '0;
    end else begin
      claim_valid <= claim_valid_next;
      if (claim_take) begin
        claim_slot <= free_slot;
      end
      slot_busy <= (slot_busy & ~slot_release) | slot_claim;
    end
  end

  // ===========================================================================
  // Long header parse
  // ===========================================================================

  parse_state_t parse_state;
  logic [11:0]  cursor;
  logic [7:0]   beat_index;
  logic [11:0]  varint_value;
  logic         varint_overflow;
  logic [2:0]   varint_remaining;
  logic [10:0]  pn_offset;
  logic [11:0]  packet_length_end;

  logic [7:0]   cursor_byte;
  logic         cursor_here;
  logic         byte_state;
  logic         compute_state;
  logic         byte_step;
  logic         hold;
  logic         start;
  logic         start_error;
  logic         header_busy;
  logic         retry_busy;
  logic         retry_waiting;
  logic         close_valid;
  logic         slot_write;

  logic [4:0]   start_dcid_length;
  logic [4:0]   scid_cursor;
  logic [12:0]  skip_sum;
  logic [12:0]  end_sum;
  logic [11:0]  shifted_value;
  logic [2:0]   first_remaining;
  logic         value_below_minimum;

  assign cursor_byte   = beat_data[cursor[3:0]*8 +: 8];
  assign cursor_here   = cursor[11:4] == beat_index;
  assign byte_state    = (parse_state == PARSE_SCID_LENGTH)  |
                         (parse_state == PARSE_TOKEN_FIRST)  |
                         (parse_state == PARSE_TOKEN_MORE)   |
                         (parse_state == PARSE_LENGTH_FIRST) |
                         (parse_state == PARSE_LENGTH_MORE);
  assign compute_state = (parse_state == PARSE_TOKEN_SKIP) |
                         (parse_state == PARSE_FINISH);
  assign byte_step     = beat_valid & byte_state & cursor_here;
  assign hold          = (byte_state & cursor_here) | compute_state;

  // The header registers double as the lookup request, so a new packet
  // waits until the previous request has gone.
  assign header_busy = close_valid | lookup_valid | retry_busy;
  assign start       = beat_valid & (parse_state == PARSE_IDLE) & claim_valid &
                       ~header_busy & ~retry_waiting;
  assign consume     = beat_valid & (parse_state != PARSE_IDLE) & ~hold;
  assign packet_close = consume & beat_last;
  assign slot_write  = consume & ~beat_index[7];

  // First beat checks: Initial type, version 1, DCID length
  assign start_dcid_length = beat_data[44:40];
  assign start_error = (beat_data[7:4] != 4'hC) |
                       (beat_data[39:8] != 32'h0100_0000) |
                       (beat_data[47:40] > 8'd20);
  assign scid_cursor = start_dcid_length + 5'd6;

  // Variable-length integers are kept to 12 bits with a sticky overflow
  assign first_remaining     = (cursor_byte[7:6] == 2'd0) ? 3'd0 :
                               (cursor_byte[7:6] == 2'd1) ? 3'd1 :
                               (cursor_byte[7:6] == 2'd2) ? 3'd3 : 3'd7;
  assign shifted_value       = {varint_value[3:0], cursor_byte};
  assign skip_sum            = {1'b0, cursor} + {1'b0, varint_value};
  assign end_sum             = {1'b0, cursor} + {1'b0, varint_value};
  assign value_below_minimum = varint_value < 12'd20;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_IDLE;
      beat_index  <= 8'd0;
    end else begin
      if (packet_close) begin
        beat_index <= 8'd0;
      end else if (consume) begin
        beat_index <= beat_index + {7'd0, ~beat_index[7]};
      end

      if (packet_close) begin
        parse_state <= PARSE_IDLE;
      end else if (start) begin
        parse_state <= start_error ? PARSE_FAILED : PARSE_SCID_LENGTH;
      end else if (consume & beat_index[7]) begin
        parse_state <= PARSE_FAILED;
      end else if (byte_step | compute_state) begin
        case (parse_state)
          PARSE_SCID_LENGTH: begin
            parse_state <= (cursor_byte > 8'd20) ? PARSE_FAILED : PARSE_TOKEN_FIRST;
          end
          PARSE_TOKEN_FIRST: begin
            parse_state <= (cursor_byte[7:6] == 2'd0) ? PARSE_TOKEN_SKIP : PARSE_TOKEN_MORE;
          end
          PARSE_TOKEN_MORE: begin
            if (varint_remaining == 3'd1) begin
              parse_state <= PARSE_TOKEN_SKIP;
            end
          end
          PARSE_TOKEN_SKIP: begin
            parse_state <= (varint_overflow | skip_sum[12] | skip_sum[11]) ?
                           PARSE_FAILED : PARSE_LENGTH_FIRST;
          end
          PARSE_LENGTH_FIRST: begin
            parse_state <= (cursor_byte[7:6] == 2'd0) ? PARSE_FINISH : PARSE_LENGTH_MORE;
          end
          PARSE_LENGTH_MORE: begin
            if (varint_remaining == 3'd1) begin
              parse_state <= PARSE_FINISH;
            end
          end
          PARSE_FINISH: begin
            parse_state <= (varint_overflow | value_below_minimum |
                            (end_sum > 13'd2048)) ? PARSE_FAILED : PARSE_DONE;
          end
          default: begin
            parse_state <= parse_state;
          end
        endcase
      end
    end
  end

  // Parse data path
  always_ff @(posedge clk) begin
    if (start) begin
      cursor <= {7'd0, scid_cursor};
    end else if (byte_step | compute_state) begin
      case (parse_state)
        PARSE_SCID_LENGTH: begin
          cursor <= cursor + {4'd0, cursor_byte} + 12'd1;
        end
        PARSE_TOKEN_FIRST,
        PARSE_LENGTH_FIRST: begin
          cursor           <= cursor + 12'd1;
          varint_value     <= {6'd0, cursor_byte[5:0]};
          varint_overflow  <= 1'b0;
          varint_remaining <= first_remaining;
        end
        PARSE_TOKEN_MORE,
        PARSE_LENGTH_MORE: begin
          cursor           <= cursor + 12'd1;
          varint_value     <= shifted_value;
          varint_overflow  <= varint_overflow | (varint_value[11:4] != 8'd0);
          varint_remaining <= varint_remaining - 3'd1;
        end
        PARSE_TOKEN_SKIP: begin
          cursor <= skip_sum[11:0];
        end
        PARSE_FINISH: begin
          pn_offset         <= cursor[10:0];
          packet_length_end <= end_sum[11:0];
        end
        default: begin
          cursor <= cursor;
        end
      endcase
    end
  end

  // ===========================================================================
  // Packet close
  // ===========================================================================

  logic        close_header_ok;
  logic        close_oversize;
  logic [2:0]  close_slot;
  logic [11:0] close_received;
  logic [4:0]  keep_count;
  logic        close_good;

  // tkeep is contiguous from lane 0
  always_comb begin
    keep_count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (beat_keep[lane]) begin
        keep_count = 5'(lane + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= packet_close;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_close) begin
      close_header_ok <= parse_state == PARSE_DONE;
      close_oversize  <= beat_index[7];
      close_slot      <= claim_slot;
      close_received  <= {1'b0, beat_index[6:0], 4'd0} + {7'd0, keep_count};
    end
  end

  assign close_good = close_header_ok & ~close_oversize &
                      (packet_length_end <= close_received);

  // ===========================================================================
  // Lookup request
  // ===========================================================================

  logic [1:0]  retry_step;
  logic [2:0]  retry_slot;
  logic        retry_start;
  logic [2:0]  retry_pick;
  logic [SLOTS-1:0] retry_pending;
  logic [SLOTS-1:0] retry_request;
  logic [31:0] slot_flow_tag [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (close_valid & close_good) begin
      lookup_valid <= 1'b1;
    end else if (retry_busy & (retry_step == 2'd3)) begin
      lookup_valid <= 1'b1;
    end else if (lookup_ready) begin
      lookup_valid <= 1'b0;
    end
  end

  // DCID bytes are captured at fixed lanes: bytes 6 to 15 of the first
  // word and bytes 0 to 9 of the second, each zeroed beyond the length.
  always_ff @(posedge clk) begin
    if (start) begin
      lookup_dcid_length <= start_dcid_length;
      lookup_flow_tag    <= beat_user;
      lookup_no_fallback <= 1'b0;
      for (int i = 0; i < 10; i++) begin
        lookup_dcid[i*8 +: 8] <= (5'(i) < start_dcid_length) ? beat_data[(i+6)*8 +: 8] : 8'd0;
      end
    end else if (retry_busy & (retry_step == 2'd2)) begin
      lookup_dcid_length <= buffer_read_data[44:40];
      lookup_flow_tag    <= slot_flow_tag[retry_slot];
      lookup_no_fallback <= 1'b1;
      for (int i = 0; i < 10; i++) begin
        lookup_dcid[i*8 +: 8] <= (5'(i) < buffer_read_data[44:40]) ?
                                 buffer_read_data[(i+6)*8 +: 8] : 8'd0;
      end
    end

    // Taken every cycle the second beat waits, to keep consume off the enable
    if (beat_valid & (beat_index == 8'd1)) begin
      for (int i = 10; i < 20; i++) begin
        lookup_dcid[i*8 +: 8] <= (5'(i) < lookup_dcid_length) ? beat_data[(i-10)*8 +: 8] : 8'd0;
      end
    end else if (retry_busy & (retry_step == 2'd3)) begin
      for (int i = 10; i < 20; i++) begin
        lookup_dcid[i*8 +: 8] <= (5'(i) < lookup_dcid_length) ?
                                 buffer_read_data[(i-10)*8 +: 8] : 8'd0;
      end
    end

    if (close_valid) begin
      lookup_slot <= close_slot;
    end else if (retry_start) begin
      lookup_slot <= retry_pick;
    end
  end

  // ===========================================================================
  // Retry of a failed flow-tag match
  // ===========================================================================

  // The DCID is read back from words 0 and 1 of the slot while no packet is
  // being written, so the own reads never meet a slot write.
  always_comb begin
    retry_pick = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (retry_pending[s]) begin
        retry_pick = 3'(s);
      end
    end
  end

  assign retry_waiting = retry_pending != '0;
  assign retry_start   = retry_waiting & (parse_state == PARSE_IDLE) & ~header_busy;

  always_comb begin
    retry_request = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (verdict_valid[lane] & ~verdict_pass[lane] & verdict_fallback[lane]) begin
        retry_request[verdict_slot[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_busy    <= 1'b0;
      retry_step    <= 2'd0;
      retry_pending <= '0;
    end else begin
      if (retry_start) begin
        retry_busy <= 1'b1;
        retry_step <= 2'd0;
      end else if (retry_busy) begin
        retry_step <= retry_step + 2'd1;
        if (retry_step == 2'd3) begin
          retry_busy <= 1'b0;
        end
      end
      retry_pending <= (retry_pending & ~(retry_start ? SLOTS'(1) << retry_pick : '0)) |
                       retry_request;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_start) begin
      retry_slot <= retry_pick;
    end
  end

  // ===========================================================================
  // Slot descriptors and answer order
  // ===========================================================================

  logic [10:0] slot_pn_offset  [SLOTS];
  logic [11:0] slot_end        [SLOTS];
  logic [5:0]  slot_entry      [SLOTS];
  logic [31:0] slot_largest_pn [SLOTS];
  logic        slot_pn_valid   [SLOTS];
  logic        slot_fallback   [SLOTS];

  logic [2:0]  order [SLOTS];
  logic [2:0]  order_head;
  logic [2:0]  order_tail;
  logic [3:0]  order_count;
  logic        answer_queue;
  logic        packet_take;

  assign answer_queue = answer_valid & (answer_action == LOOKUP_QUEUE);
  assign packet_take  = packet_valid & packet_ready;

  always_ff @(posedge clk) begin
    if (close_valid & close_good) begin
      slot_pn_offset[close_slot] <= pn_offset;
      slot_end[close_slot]       <= packet_length_end;
    end
    if (answer_queue) begin
      slot_entry[answer_slot]      <= answer_entry;
      slot_flow_tag[answer_slot]   <= answer_flow_tag;
      slot_largest_pn[answer_slot] <= answer_largest_pn;
      slot_pn_valid[answer_slot]   <= answer_pn_valid;
      slot_fallback[answer_slot]   <= answer_fallback;
      order[order_tail]            <= answer_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head  <= 3'd0;
      order_tail  <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (answer_queue) begin
        order_tail <= order_tail + 3'd1;
      end
      if (packet_take) begin
        order_head <= order_head + 3'd1;
      end
      order_count <= order_count + {3'd0, answer_queue} - {3'd0, packet_take};
    end
  end

  assign packet_valid      = order_count != 4'd0;
  assign packet_slot       = order[order_head];
  assign packet_entry      = slot_entry[packet_slot];
  assign packet_pn_offset  = slot_pn_offset[packet_slot];
  assign packet_end        = slot_end[packet_slot];
  assign packet_flow_tag   = slot_flow_tag[packet_slot];
  assign packet_largest_pn = slot_largest_pn[packet_slot];
  assign packet_pn_valid   = slot_pn_valid[packet_slot];
  assign packet_fallback   = slot_fallback[packet_slot];

  // ===========================================================================
  // Slot release
  // ===========================================================================

  always_comb begin
    slot_release = '0;
    if (close_valid & ~close_good) begin
      slot_release[close_slot] = 1'b1;
    end
    if (answer_valid & (answer_action != LOOKUP_QUEUE)) begin
      slot_release[answer_slot] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (verdict_valid[lane] & (verdict_pass[lane] | ~verdict_fallback[lane])) begin
        slot_release[verdict_slot[lane]] = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Counter events
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      event_packet_in      <= 1'b0;
      event_drop_header    <= 1'b0;
      event_drop_size      <= 1'b0;
      event_drop_delivered <= 1'b0;
      event_drop_collision <= 1'b0;
    end else begin
      event_packet_in      <= close_valid & close_good;
      event_drop_size      <= close_valid & close_oversize;
      event_drop_header    <= close_valid & ~close_oversize & ~close_good;
      event_drop_delivered <= answer_valid & (answer_action == LOOKUP_DROP_DELIVERED);
      event_drop_collision <= answer_valid & (answer_action != LOOKUP_QUEUE) &
                              (answer_action != LOOKUP_DROP_DELIVERED);
    end
  end

  // ===========================================================================
  // Buffer macros
  // ===========================================================================

  logic [1:0]   write_macro;
  logic [7:0]   write_address;
  logic         own_read;
  logic [9:0]   own_address;
  logic         read_issue;
  logic [9:0]   read_address;
  logic         read_stage_valid;
  logic         read_stage_external;
  logic [1:0]   read_stage_macro;
  logic [127:0] macro_data [4];

  assign write_macro   = claim_slot[2:1];
  assign write_address = {claim_slot[0], beat_index[6:0]};
  assign own_read      = retry_busy & ~retry_step[1];
  assign own_address   = {retry_slot, 6'd0, retry_step[0]};

  // Slot writes and own reads win the port
  assign buffer_read_ready = ~own_read &
                             ~(slot_write & (write_macro == buffer_read_address[9:8]));
  assign read_issue        = own_read | (buffer_read_valid & buffer_read_ready);
  assign read_address      = own_read ? own_address : buffer_read_address;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       write_here;
    logic       read_here;

    assign write_here = slot_write & (write_macro == 2'(m));
    assign read_here  = read_issue & (read_address[9:8] == 2'(m));

    qid_sram_256x128 u_sram (
      .clk        (clk),
      .ce         (write_here | read_here),
      .we         (write_here),
      .address    (write_here ? write_address : read_address[7:0]),
      .write_data (beat_data),
      .read_data  (macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_valid       <= 1'b0;
      buffer_read_data_valid <= 1'b0;
    end else begin
      read_stage_valid       <= read_issue;
      buffer_read_data_valid <= read_stage_valid & read_stage_external;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_external <= ~own_read;
    read_stage_macro    <= read_address[9:8];
    if (read_stage_valid) begin
      buffer_read_data <= macro_data[read_stage_macro];
    end
  end

endmodule
