// =============================================================================
// qid_reasm.sv : CRYPTO reassembly and ClientHello output
// =============================================================================

module qid_reasm
  import qid_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CRYPTO beats from the frame parser
  input  logic         crypto_valid,
  output logic         crypto_ready,
  input  logic [1:0]   crypto_type,
  input  logic [5:0]   crypto_entry,
  input  logic [31:0]  crypto_flow_tag,
  input  logic [11:0]  crypto_offset,
  input  logic [11:0]  crypto_length,
  input  logic         crypto_oversize,
  input  logic [127:0] crypto_data,

  // Entry events
  input  logic         entry_alloc_valid,
  input  logic [5:0]   entry_alloc_entry,
  input  logic         entry_free_valid,
  input  logic [5:0]   entry_free_entry,

  output logic         packet_done_valid,
  output logic [5:0]   packet_done_entry,
  output logic         delivered_valid,
  output logic [5:0]   delivered_entry,

  // ClientHello stream
  output logic [127:0] m_tdata,
  output logic [15:0]  m_tkeep,
  output logic [31:0]  m_tuser,
  output logic         m_tlast,
  output logic         m_tvalid,
  input  logic         m_tready,

  output logic [4:0]   contexts_used,
  output logic         event_no_context,
  output logic         event_range_full,
  output logic         event_hello_oversize,
  output logic         event_hello_bad_type,
  output logic         event_hello_out,
  output logic         event_crypto_late
);

  // Sequencer states
  localparam logic [4:0] M_IDLE       = 5'd0;
  localparam logic [4:0] M_LOOKUP     = 5'd1;
  localparam logic [4:0] M_WALK_START = 5'd2;
  localparam logic [4:0] M_WALK_WAIT  = 5'd3;
  localparam logic [4:0] M_WALK_EVAL  = 5'd4;
  localparam logic [4:0] M_WALK_END   = 5'd5;
  localparam logic [4:0] M_LINK       = 5'd6;
  localparam logic [4:0] M_DATA       = 5'd7;
  localparam logic [4:0] M_EXTRA      = 5'd8;
  localparam logic [4:0] M_RMW        = 5'd9;
  localparam logic [4:0] M_CHECK      = 5'd10;
  localparam logic [4:0] M_CHECK_WAIT = 5'd11;
  localparam logic [4:0] M_CHECK_EVAL = 5'd12;
  localparam logic [4:0] M_DISCARD    = 5'd13;
  localparam logic [4:0] M_FREE_STEP  = 5'd14;
  localparam logic [4:0] M_FREE_WAIT  = 5'd15;
  localparam logic [4:0] M_FREE_NEXT  = 5'd16;

  // Output engine states
  localparam logic [1:0] O_IDLE   = 2'd0;
  localparam logic [1:0] O_FIRST  = 2'd1;
  localparam logic [1:0] O_LENGTH = 2'd2;
  localparam logic [1:0] O_STREAM = 2'd3;

  // Kinds of macro read
  localparam logic [1:0] READ_NONE   = 2'd0;
  localparam logic [1:0] READ_FRAME  = 2'd1;
  localparam logic [1:0] READ_OUTPUT = 2'd2;
  localparam logic [1:0] READ_FIRST  = 2'd3;

  logic [4:0]   state;

  // ---------------------------------------------------------------------------
  // Entry and context state
  // ---------------------------------------------------------------------------

  logic [63:0]       done;
  logic [15:0]       used;
  logic [15:0]       attached;
  logic [15:0]       free_pending;
  logic [5:0]        context_entry [16];
  logic [31:0]       context_flow_tag [16];
  logic [5:0]        context_head [16];
  logic [3:0]        context_count [16];
  logic [63:0]       free_nodes;

  // Contexts of the entries being allocated or freed
  logic [15:0]       alloc_match;
  logic [15:0]       free_match;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      alloc_match[index] = entry_alloc_valid && attached[index] &&
                           context_entry[index] == entry_alloc_entry;
      free_match[index]  = entry_free_valid && attached[index] &&
                           context_entry[index] == entry_free_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame in work
  // ---------------------------------------------------------------------------

  logic [5:0]   frame_entry;
  logic [31:0]  frame_flow_tag;
  logic [10:0]  frame_first;
  logic [10:0]  frame_last;
  logic         frame_oversize;
  logic [7:0]   frame_beats;

  logic [3:0]   walk_context;
  logic         walk_new;
  logic [5:0]   walk_node;
  logic [3:0]   walk_left;
  logic         prev_valid;
  logic [5:0]   prev_node;
  logic [10:0]  prev_first;
  logic [10:0]  prev_last;
  logic         merged_valid;
  logic [5:0]   merged_node;
  logic [3:0]   merged_count;
  logic [5:0]   tail_node;
  logic [10:0]  range_first;
  logic [10:0]  range_last;

  logic [27:0]  range_read;
  logic [10:0]  node_first;
  logic [10:0]  node_last;
  logic [5:0]   node_next;

  assign node_first = range_read[27:17];
  assign node_last  = range_read[16:6];
  assign node_next  = range_read[5:0];

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  logic [15:0] hit_match;
  logic        hit;
  logic [3:0]  hit_context;
  logic        spare_any;
  logic [3:0]  spare_context;
  logic        node_any;
  logic [5:0]  node_spare;
  logic        pending_any;
  logic [3:0]  pending_context;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      hit_match[index] = attached[index] && context_entry[index] == frame_entry;
    end
  end

  always_comb begin
    hit             = 1'b0;
    hit_context     = 4'd0;
    spare_any       = 1'b0;
    spare_context   = 4'd0;
    pending_any     = 1'b0;
    pending_context = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (hit_match[index]) begin
        hit         = 1'b1;
        hit_context = 4'(index);
      end
      if (!used[index]) begin
        spare_any     = 1'b1;
        spare_context = 4'(index);
      end
      if (free_pending[index]) begin
        pending_any     = 1'b1;
        pending_context = 4'(index);
      end
    end
  end

  always_comb begin
    node_any   = 1'b0;
    node_spare = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (free_nodes[index]) begin
        node_any   = 1'b1;
        node_spare = 6'(index);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Range walk
  // ---------------------------------------------------------------------------

  logic        node_before;
  logic        node_after;
  logic [10:0] merge_first;
  logic [10:0] merge_last;
  logic        walk_full;
  logic [3:0]  count_after;

  // Ranges that only touch are merged as well
  assign node_before = 12'(node_last) + 12'd1 < 12'(range_first);
  assign node_after  = 12'(node_first) > 12'(range_last) + 12'd1;
  assign merge_first = node_first < range_first ? node_first : range_first;
  assign merge_last  = node_last > range_last ? node_last : range_last;

  assign walk_full   = !merged_valid && (!node_any || (!walk_new && context_count[walk_context] == 4'd8));
  assign count_after = merged_valid ? context_count[walk_context] - merged_count + 4'd1
                                    : (walk_new ? 4'd1 : context_count[walk_context] + 4'd1);

  // ---------------------------------------------------------------------------
  // Data words
  // ---------------------------------------------------------------------------

  logic [3:0]   shift;
  logic [6:0]   first_word;
  logic [6:0]   last_word;
  logic [3:0]   last_lane;
  logic [6:0]   word_index;
  logic [7:0]   beats_left;
  logic [7:0]   words_left;
  logic [127:0] rotated_previous;
  logic [127:0] rotated;
  logic [127:0] word_data;
  logic [15:0]  word_mask;
  logic [15:0]  hold_mask;
  logic [3:0]   lane_low;
  logic [3:0]   lane_high;
  logic         word_full;
  logic [1:0]   wait_count;

  assign rotated = 128'({crypto_data, crypto_data} >> {5'd16 - 5'(shift), 3'b000});

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (4'(lane) >= shift && state == M_DATA) begin
        word_data[8*lane +: 8] = rotated[8*lane +: 8];
      end else begin
        word_data[8*lane +: 8] = rotated_previous[8*lane +: 8];
      end
    end
  end

  assign lane_low  = word_index == first_word ? shift : 4'd0;
  assign lane_high = word_index == last_word ? last_lane : 4'd15;
  assign word_full = lane_low == 4'd0 && lane_high == 4'd15;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      word_mask[lane] = 4'(lane) >= lane_low && 4'(lane) <= lane_high;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  logic [7:0]        memory_ce;
  logic [7:0]        memory_we;
  logic [7:0][7:0]   memory_address;
  logic [127:0]      memory_write_data;
  logic [7:0][127:0] memory_read_data;

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    qid_sram_256x128 u_sram (
      .clk        (clk),
      .ce         (memory_ce[macro]),
      .we         (memory_we[macro]),
      .address    (memory_address[macro]),
      .write_data (memory_write_data),
      .read_data  (memory_read_data[macro])
    );
  end

  // Operations of the sequencer and of the output engine
  logic         frame_op;
  logic         frame_op_write;
  logic [2:0]   frame_op_macro;
  logic [7:0]   frame_op_address;
  logic [127:0] frame_op_data;
  logic         output_op;
  logic [2:0]   output_op_macro;
  logic [7:0]   output_op_address;
  logic         output_go;
  logic [1:0]   output_kind;

  // Frame writes and reads go first. An output read takes a cycle in which
  // the sequencer reads nothing and leaves its macro alone.
  assign output_go = output_op && !(frame_op && (!frame_op_write || frame_op_macro == output_op_macro));

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_ce <= '0;
      memory_we <= '0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        memory_ce[macro] <= (frame_op && frame_op_macro == 3'(macro)) ||
                            (output_go && output_op_macro == 3'(macro));
        memory_we[macro] <= frame_op && frame_op_write && frame_op_macro == 3'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      if (frame_op && frame_op_macro == 3'(macro)) begin
        memory_address[macro] <= frame_op_address;
      end else if (output_go && output_op_macro == 3'(macro)) begin
        memory_address[macro] <= output_op_address;
      end
    end
    if (frame_op) begin
      memory_write_data <= frame_op_data;
    end
  end

  // Read return, three cycles after the operation
  logic [1:0]   read_kind [3];
  logic [2:0]   read_macro [2];
  logic [1:0]   read_tail [3];
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_kind[0] <= READ_NONE;
      read_kind[1] <= READ_NONE;
      read_kind[2] <= READ_NONE;
    end else begin
      if (frame_op && !frame_op_write) begin
        read_kind[0] <= READ_FRAME;
      end else if (output_go) begin
        read_kind[0] <= output_kind;
      end else begin
        read_kind[0] <= READ_NONE;
      end
      read_kind[1] <= read_kind[0];
      read_kind[2] <= read_kind[1];
    end
  end

  always_ff @(posedge clk) begin
    read_macro[0] <= frame_op && !frame_op_write ? frame_op_macro : output_op_macro;
    read_macro[1] <= read_macro[0];
    read_data     <= memory_read_data[read_macro[1]];
  end

  // ---------------------------------------------------------------------------
  // Range pool macro
  // ---------------------------------------------------------------------------

  logic        range_ce;
  logic        range_we;
  logic [5:0]  range_address;
  logic [27:0] range_write_data;
  logic [27:0] range_macro_data;

  qid_sram_64x28 u_ranges (
    .clk        (clk),
    .ce         (range_ce),
    .we         (range_we),
    .address    (range_address),
    .write_data (range_write_data),
    .read_data  (range_macro_data)
  );

  always_ff @(posedge clk) begin
    range_read <= range_macro_data;
  end

  // ---------------------------------------------------------------------------
  // ClientHello header check
  // ---------------------------------------------------------------------------

  logic [23:0] hello_length;
  logic        hello_bad_type;
  logic        hello_oversize;
  logic        hello_complete;

  assign hello_length = {read_data[15:8], read_data[23:16], read_data[31:24]};

  // The header checks are registered in the cycle the word arrives and
  // decided in the next, so that the compares stay off the queue writes.
  always_ff @(posedge clk) begin
    if (state == M_CHECK_EVAL) begin
      hello_bad_type <= read_data[7:0] != 8'd1;
      hello_oversize <= hello_length > 24'd2044;
      hello_complete <= 24'(range_last) >= hello_length + 24'd3;
    end
  end

  // Only a frame that leaves at least four bytes in the first range reads
  // the handshake header
  logic check_hello;

  assign check_hello = range_first == 11'd0 && range_last >= 11'd3 && attached[walk_context];

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic beat_header;
  logic beat_end;
  logic beat_data;
  logic take_beat;

  assign beat_header = crypto_valid && crypto_type == CRYPTO_HEADER;
  assign beat_end    = crypto_valid && crypto_type == CRYPTO_END;
  assign beat_data   = crypto_valid && crypto_type == CRYPTO_DATA;

  always_comb begin
    case (state)
      M_IDLE:    crypto_ready = !pending_any;
      M_DATA:    crypto_ready = 1'b1;
      M_DISCARD: crypto_ready = 1'b1;
      default:   crypto_ready = 1'b0;
    endcase
  end

  assign take_beat = state == M_DATA && beat_data;

  // Macro and range operations of each state
  always_comb begin
    frame_op         = 1'b0;
    frame_op_write   = 1'b1;
    frame_op_macro   = walk_context[3:1];
    frame_op_address = {walk_context[0], word_index};
    frame_op_data    = word_data;
    range_ce         = 1'b0;
    range_we         = 1'b0;
    range_address    = walk_node;
    range_write_data = {range_first, range_last, tail_node};

    case (state)
      M_WALK_START: begin
        range_ce = walk_left != 4'd0;
      end
      M_WALK_EVAL: begin
        range_ce      = !node_after && walk_left != 4'd1;
        range_address = node_next;
      end
      M_WALK_END: begin
        range_ce      = !walk_full;
        range_we      = 1'b1;
        range_address = merged_valid ? merged_node : node_spare;
      end
      M_LINK: begin
        range_ce         = 1'b1;
        range_we         = 1'b1;
        range_address    = prev_node;
        range_write_data = {prev_first, prev_last, merged_node};
      end
      M_DATA: begin
        frame_op       = take_beat;
        frame_op_write = word_full;
      end
      M_EXTRA: begin
        frame_op       = 1'b1;
        frame_op_write = 1'b0;
      end
      M_RMW: begin
        frame_op         = wait_count == 2'd0;
        frame_op_address = {walk_context[0], word_index - 7'd1};
        for (int lane = 0; lane < 16; lane++) begin
          frame_op_data[8*lane +: 8] = hold_mask[lane] ? memory_write_data[8*lane +: 8]
                                                       : read_data[8*lane +: 8];
        end
      end
      M_CHECK: begin
        frame_op         = check_hello;
        frame_op_write   = 1'b0;
        frame_op_address = {walk_context[0], 7'd0};
      end
      M_FREE_STEP: begin
        range_ce = walk_left != 4'd1;
      end
      default: begin
      end
    endcase
  end

  // Hand-off of completed ClientHellos to the output engine
  logic [3:0] hello_queue [16];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  // Context the output engine is done with
  logic       output_release;
  logic [3:0] output_context;

  logic deliver;
  logic abandon;

  assign deliver = state == M_CHECK_EVAL && wait_count == 2'd0 && !hello_bad_type && !hello_oversize &&
                   hello_complete;
  assign abandon = state == M_CHECK_EVAL && wait_count == 2'd0 && (hello_bad_type || hello_oversize);
  assign queue_push = deliver;

  always_ff @(posedge clk) begin
    if (rst) begin
      state                <= M_IDLE;
      done                 <= '0;
      used                 <= '0;
      attached             <= '0;
      free_pending         <= '0;
      free_nodes           <= '1;
      packet_done_valid    <= 1'b0;
      delivered_valid      <= 1'b0;
      event_no_context     <= 1'b0;
      event_range_full     <= 1'b0;
      event_hello_oversize <= 1'b0;
      event_hello_bad_type <= 1'b0;
      event_hello_out      <= 1'b0;
      event_crypto_late    <= 1'b0;
    end else begin
      packet_done_valid    <= 1'b0;
      delivered_valid      <= 1'b0;
      event_no_context     <= 1'b0;
      event_range_full     <= 1'b0;
      event_hello_oversize <= 1'b0;
      event_hello_bad_type <= 1'b0;
      event_hello_out      <= 1'b0;
      event_crypto_late    <= 1'b0;

      case (state)

        M_IDLE: begin
          if (pending_any) begin
            state <= M_FREE_STEP;
          end else if (beat_header) begin
            state <= M_LOOKUP;
          end else if (beat_end) begin
            packet_done_valid <= 1'b1;
          end
        end

        M_LOOKUP: begin
          if (done[frame_entry]) begin
            event_crypto_late <= 1'b1;
            state             <= frame_oversize ? M_IDLE : M_DISCARD;
          end else if (frame_oversize) begin
            event_hello_oversize <= 1'b1;
            delivered_valid      <= 1'b1;
            done[frame_entry]    <= 1'b1;
            state                <= M_IDLE;
            if (hit) begin
              attached[hit_context]     <= 1'b0;
              free_pending[hit_context] <= 1'b1;
            end
          end else if (!hit && !spare_any) begin
            event_no_context <= 1'b1;
            state            <= M_DISCARD;
          end else begin
            state <= M_WALK_START;
          end
        end

        M_WALK_START: begin
          state <= walk_left == 4'd0 ? M_WALK_END : M_WALK_WAIT;
        end

        M_WALK_WAIT: begin
          state <= M_WALK_EVAL;
        end

        M_WALK_EVAL: begin
          if (node_after || walk_left == 4'd1) begin
            state <= M_WALK_END;
          end else begin
            state <= M_WALK_WAIT;
          end
          if (!node_before && !node_after && merged_valid) begin
            free_nodes[walk_node] <= 1'b1;
          end
        end

        M_WALK_END: begin
          if (walk_full) begin
            event_range_full <= 1'b1;
            state            <= M_DISCARD;
          end else begin
            state <= !merged_valid && prev_valid ? M_LINK : M_DATA;
            if (!merged_valid) begin
              free_nodes[node_spare] <= 1'b0;
            end
            if (walk_new) begin
              used[walk_context]     <= 1'b1;
              attached[walk_context] <= 1'b1;
            end
          end
        end

        M_LINK: begin
          state <= M_DATA;
        end

        M_DATA: begin
          if (take_beat) begin
            if (!word_full) begin
              state <= M_RMW;
            end else if (words_left == 8'd1) begin
              state <= M_CHECK;
            end else if (beats_left == 8'd1) begin
              state <= M_EXTRA;
            end
          end
        end

        M_EXTRA: begin
          state <= M_RMW;
        end

        M_RMW: begin
          if (wait_count == 2'd0) begin
            if (words_left == 8'd0) begin
              state <= M_CHECK;
            end else if (beats_left == 8'd0) begin
              state <= M_EXTRA;
            end else begin
              state <= M_DATA;
            end
          end
        end

        M_CHECK: begin
          if (check_hello) begin
            state <= M_CHECK_WAIT;
          end else begin
            state <= M_IDLE;
          end
        end

        M_CHECK_WAIT: begin
          state <= M_CHECK_EVAL;
        end

        M_CHECK_EVAL: begin
          if (wait_count == 2'd0) begin
            state <= M_IDLE;
            if (deliver || abandon) begin
              done[frame_entry]      <= 1'b1;
              delivered_valid        <= 1'b1;
              attached[walk_context] <= 1'b0;
            end
            if (abandon) begin
              free_pending[walk_context] <= 1'b1;
              event_hello_bad_type       <= hello_bad_type;
              event_hello_oversize       <= !hello_bad_type;
            end
          end
        end

        M_DISCARD: begin
          if (beat_data && beats_left == 8'd1) begin
            state <= M_IDLE;
          end
        end

        M_FREE_STEP: begin
          if (walk_left == 4'd0) begin
            state <= M_IDLE;
          end else begin
            free_nodes[walk_node] <= 1'b1;
            state                 <= walk_left == 4'd1 ? M_IDLE : M_FREE_WAIT;
          end
          if (walk_left <= 4'd1) begin
            used[walk_context]         <= 1'b0;
            free_pending[walk_context] <= 1'b0;
          end
        end

        M_FREE_WAIT: begin
          state <= M_FREE_NEXT;
        end

        default: begin
          state <= M_FREE_STEP;
        end

      endcase

      // Entry events detach the entry's context for release
      if (entry_alloc_valid) begin
        done[entry_alloc_entry] <= 1'b0;
      end
      for (int index = 0; index < 16; index++) begin
        if (alloc_match[index] || free_match[index]) begin
          attached[index]     <= 1'b0;
          free_pending[index] <= 1'b1;
        end
      end

      if (output_release) begin
        free_pending[output_context] <= 1'b1;
        event_hello_out              <= 1'b1;
      end
    end
  end

  // Sequencer datapath
  always_ff @(posedge clk) begin
    case (state)

      M_IDLE: begin
        frame_entry    <= crypto_entry;
        frame_flow_tag <= crypto_flow_tag;
        frame_first    <= crypto_offset[10:0];
        frame_last     <= 11'(crypto_offset + crypto_length - 12'd1);
        frame_oversize <= crypto_oversize;
        frame_beats    <= 8'((crypto_length + 12'd15) >> 4);
        walk_context   <= pending_context;
        walk_node      <= context_head[pending_context];
        walk_left      <= context_count[pending_context];
      end

      M_LOOKUP: begin
        walk_context <= hit ? hit_context : spare_context;
        walk_new     <= !hit;
        walk_node    <= context_head[hit_context];
        walk_left    <= hit ? context_count[hit_context] : 4'd0;
        prev_valid   <= 1'b0;
        merged_valid <= 1'b0;
        merged_count <= 4'd0;
        tail_node    <= 6'd0;
        range_first  <= frame_first;
        range_last   <= frame_last;
        shift        <= frame_first[3:0];
        first_word   <= frame_first[10:4];
        last_word    <= frame_last[10:4];
        last_lane    <= frame_last[3:0];
        word_index   <= frame_first[10:4];
        beats_left   <= frame_beats;
        words_left   <= 8'(frame_last[10:4] - frame_first[10:4]) + 8'd1;
      end

      M_WALK_EVAL: begin
        walk_node <= node_next;
        walk_left <= walk_left - 4'd1;
        if (node_before) begin
          prev_valid <= 1'b1;
          prev_node  <= walk_node;
          prev_first <= node_first;
          prev_last  <= node_last;
        end else if (node_after) begin
          tail_node  <= walk_node;
        end else begin
          range_first  <= merge_first;
          range_last   <= merge_last;
          merged_count <= merged_count + 4'd1;
          if (!merged_valid) begin
            merged_valid <= 1'b1;
            merged_node  <= walk_node;
          end
        end
      end

      M_WALK_END: begin
        if (!walk_full) begin
          if (!merged_valid) begin
            merged_node <= node_spare;
          end
          if ((!merged_valid && !prev_valid) || walk_new) begin
            context_head[walk_context] <= node_spare;
          end
          context_count[walk_context] <= count_after;
          if (walk_new) begin
            context_entry[walk_context]    <= frame_entry;
            context_flow_tag[walk_context] <= frame_flow_tag;
          end
        end
        beats_left <= frame_beats;
      end

      M_DATA: begin
        if (take_beat) begin
          rotated_previous <= rotated;
          hold_mask        <= word_mask;
          word_index       <= word_index + 7'd1;
          beats_left       <= beats_left - 8'd1;
          words_left       <= words_left - 8'd1;
          wait_count       <= 2'd2;
        end
      end

      M_EXTRA: begin
        hold_mask  <= word_mask;
        word_index <= word_index + 7'd1;
        words_left <= words_left - 8'd1;
        wait_count <= 2'd2;
      end

      M_RMW: begin
        wait_count <= wait_count - 2'd1;
      end

      M_CHECK: begin
        wait_count <= 2'd2;
      end

      M_CHECK_EVAL: begin
        wait_count <= wait_count - 2'd1;
      end

      M_DISCARD: begin
        if (beat_data) begin
          beats_left <= beats_left - 8'd1;
        end
      end

      M_FREE_STEP: begin
        walk_left <= walk_left - 4'd1;
      end

      M_FREE_NEXT: begin
        walk_node <= node_next;
      end

      default: begin
      end

    endcase
  end

  // ---------------------------------------------------------------------------
  // Completed ClientHellos in order
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 4'd0;
      queue_tail  <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      hello_queue[queue_tail] <= walk_context;
    end
  end

  // ---------------------------------------------------------------------------
  // Output engine
  // ---------------------------------------------------------------------------

  logic [1:0]  output_state;
  logic [7:0]  output_word;
  logic [7:0]  output_last_word;
  logic [3:0]  output_last_lanes;
  logic [1:0]  output_in_flight;
  logic [1:0]  output_held;
  logic        output_credit;
  logic        output_start;
  logic        output_push;
  logic        output_final;
  logic [11:0] output_total;

  // Ready or in-flight beats never exceed the two output registers
  assign output_credit = 3'(output_in_flight) + 3'(output_held) < 3'd2;
  assign output_start  = output_state == O_IDLE && queue_count != 5'd0 && output_held == 2'd0;
  assign queue_pop     = output_start;

  assign output_op_macro   = output_context[3:1];
  assign output_op_address = {output_context[0], output_word[6:0]};
  assign output_kind       = output_state == O_FIRST ? READ_FIRST : READ_OUTPUT;

  always_comb begin
    case (output_state)
      O_FIRST:  output_op = output_credit;
      O_STREAM: output_op = output_credit && output_word <= output_last_word;
      default:  output_op = 1'b0;
    endcase
  end

  assign output_push  = read_kind[2] == READ_OUTPUT || read_kind[2] == READ_FIRST;
  assign output_total = 12'(hello_length) + 12'd4;
  assign output_final = output_push && (read_kind[2] == READ_FIRST ? output_total <= 12'd16
                                                                   : read_tail[2] == 2'b11);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_state     <= O_IDLE;
      output_in_flight <= 2'd0;
      output_release   <= 1'b0;
    end else begin
      output_release   <= output_final;
      output_in_flight <= output_in_flight + 2'(output_go) - 2'(output_push);
      case (output_state)
        O_IDLE: begin
          if (output_start) begin
            output_state <= O_FIRST;
          end
        end
        O_FIRST: begin
          if (output_go) begin
            output_state <= O_LENGTH;
          end
        end
        O_LENGTH: begin
          if (output_push) begin
            output_state <= output_total <= 12'd16 ? O_IDLE : O_STREAM;
          end
        end
        default: begin
          if (output_final) begin
            output_state <= O_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (output_start) begin
      output_context <= hello_queue[queue_head];
    end
    if (output_start) begin
      output_word <= 8'd0;
    end else if (output_go) begin
      output_word <= output_word + 8'd1;
    end
    if (output_state == O_LENGTH && output_push) begin
      output_last_word  <= 8'((output_total - 12'd1) >> 4);
      output_last_lanes <= output_total[3:0];
    end
  end

  // Last-beat marks travel with the read: bit 1 last beat, bit 0 valid
  always_ff @(posedge clk) begin
    read_tail[0] <= {output_state == O_STREAM && output_word == output_last_word, 1'b1};
    read_tail[1] <= read_tail[0];
    read_tail[2] <= read_tail[1];
  end

  // ---------------------------------------------------------------------------
  // Output registers on the gated clock
  // ---------------------------------------------------------------------------

  logic         gated_clk;
  logic         output_enable;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         skid_valid;
  logic         pop_beat;
  logic [15:0]  push_keep;
  logic         push_last;
  logic [3:0]   push_lanes;

  assign output_enable = rst || output_state != O_IDLE || output_start || output_held != 2'd0;

  qid_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign output_held = 2'(m_tvalid) + 2'(skid_valid);
  assign pop_beat    = m_tvalid && m_tready;
  assign push_last   = output_final;
  assign push_lanes  = read_kind[2] == READ_FIRST ? output_total[3:0] : output_last_lanes;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      push_keep[lane] = !push_last || push_lanes == 4'd0 || 4'(lane) < push_lanes;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_tvalid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (pop_beat) begin
        m_tvalid   <= skid_valid || output_push;
        skid_valid <= skid_valid && output_push;
      end else if (output_push) begin
        m_tvalid   <= 1'b1;
        skid_valid <= m_tvalid;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop_beat && skid_valid) begin
      m_tdata <= skid_data;
      m_tkeep <= skid_keep;
      m_tlast <= skid_last;
    end else if (output_push && (pop_beat || !m_tvalid)) begin
      m_tdata <= read_data;
      m_tkeep <= push_keep;
      m_tlast <= push_last;
    end
    if (output_push && (pop_beat ? skid_valid : m_tvalid)) begin
      skid_data <= read_data;
      skid_keep <= push_keep;
      skid_last <= push_last;
    end
    if (output_start) begin
      m_tuser <= context_flow_tag[hello_queue[queue_head]];
    end
  end

  // ---------------------------------------------------------------------------
  // Contexts in use
  // ---------------------------------------------------------------------------

  logic [4:0] used_count;

  always_comb begin
    used_count = 5'd0;
    for (int index = 0; index < 16; index++) begin
      used_count = used_count + 5'(used[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      contexts_used <= 5'd0;
    end else begin
      contexts_used <= used_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == M_IDLE && beat_end) begin
      packet_done_entry <= crypto_entry;
    end
    delivered_entry <= frame_entry;
  end

endmodule
