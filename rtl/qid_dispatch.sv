// =============================================================================
// qid_dispatch.sv : key table, subkey jobs and packets to lanes
// =============================================================================

module qid_dispatch
  import qid_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // Queued packets from ingress
  input  logic                    packet_valid,
  output logic                    packet_ready,
  input  logic [2:0]              packet_slot,
  input  logic [5:0]              packet_entry,
  input  logic [10:0]             packet_pn_offset,
  input  logic [11:0]             packet_end,
  input  logic [31:0]             packet_flow_tag,
  input  logic [31:0]             packet_largest_pn,
  input  logic                    packet_pn_valid,
  input  logic                    packet_fallback,

  // Derived keys
  input  logic                    keyjob_valid,
  output logic                    keyjob_ready,
  input  logic [5:0]              keyjob_entry,
  input  logic [127:0]            keyjob_key,
  input  logic [95:0]             keyjob_iv,
  input  logic [127:0]            keyjob_hp,

  // Entry events
  output logic                    keys_ready_valid,
  output logic [5:0]              keys_ready_entry,
  input  logic                    entry_alloc_valid,
  input  logic [5:0]              entry_alloc_entry,

  // Packet jobs
  output logic [LANES-1:0]        job_valid,
  input  logic [LANES-1:0]        job_ready,
  output logic [2:0]              job_slot,
  output logic [5:0]              job_entry,
  output logic [10:0]             job_pn_offset,
  output logic [11:0]             job_end,
  output logic [31:0]             job_flow_tag,
  output logic [31:0]             job_largest_pn,
  output logic                    job_pn_valid,
  output logic                    job_fallback,
  output logic [127:0]            job_key,
  output logic [127:0]            job_hp,
  output logic [95:0]             job_iv,
  output logic [127:0]            job_h,

  // Hash-subkey jobs
  output logic [LANES-1:0]        subkey_valid,
  input  logic [LANES-1:0]        subkey_ready,
  output logic [127:0]            subkey_key,
  input  logic [LANES-1:0]        subkey_done,
  input  logic [LANES-1:0][127:0] subkey_h,

  // Lane reads of the ingress buffer
  input  logic [LANES-1:0]        lane_read_valid,
  output logic [LANES-1:0]        lane_read_ready,
  input  logic [LANES-1:0][9:0]   lane_read_address,
  output logic [127:0]            lane_read_data,
  output logic [LANES-1:0]        lane_read_data_valid,

  output logic                    buffer_read_valid,
  input  logic                    buffer_read_ready,
  output logic [9:0]              buffer_read_address,
  input  logic [127:0]            buffer_read_data,
  input  logic                    buffer_read_data_valid,

  // Counter event
  output logic                    event_keys_derived
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DEPTH     = SLOTS;

  typedef struct packed {
    logic [5:0]  entry;
    logic [10:0] pn_offset;
    logic [11:0] packet_end;
    logic [31:0] flow_tag;
    logic [31:0] largest_pn;
    logic        pn_valid;
    logic        fallback;
  } descriptor_t;

  typedef enum logic [1:0] {
    KEY_IDLE,
    KEY_WAIT,
    KEY_DONE
  } key_state_t;

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_LOAD,
    JOB_OFFER
  } job_state_t;

  // ===========================================================================
  // Hash-subkey job
  // ===========================================================================

  // The key job is taken from the key derivation only once both table words
  // are written, so its key, IV and HP key stay held on the inputs meanwhile.
  key_state_t           key_state;
  logic [LANE_BITS-1:0] key_lane;
  logic [LANE_BITS-1:0] subkey_pick;
  logic                 subkey_any;
  logic                 table_write;
  logic [127:0]         hash_subkey;

  always_comb begin
    subkey_any  = 1'b0;
    subkey_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (subkey_ready[lane]) begin
        subkey_any  = 1'b1;
        subkey_pick = LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    subkey_valid = '0;
    if ((key_state == KEY_IDLE) & keyjob_valid & subkey_any) begin
      subkey_valid[subkey_pick] = 1'b1;
    end
  end

  assign subkey_key  = keyjob_key;
  assign hash_subkey = subkey_h[key_lane];
  assign table_write = (key_state == KEY_WAIT) & subkey_done[key_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      key_state <= KEY_IDLE;
      key_lane  <= '0;
    end else begin
      case (key_state)
        KEY_IDLE: begin
          if (subkey_valid != '0) begin
            key_state <= KEY_WAIT;
            key_lane  <= subkey_pick;
          end
        end
        KEY_WAIT: begin
          if (table_write) begin
            key_state <= KEY_DONE;
          end
        end
        default: begin
          key_state <= KEY_IDLE;
        end
      endcase
    end
  end

  assign keyjob_ready       = key_state == KEY_DONE;
  assign keys_ready_valid   = key_state == KEY_DONE;
  assign keys_ready_entry   = keyjob_entry;
  assign event_keys_derived = key_state == KEY_DONE;

  // ===========================================================================
  // Keys written
  // ===========================================================================

  logic [ENTRIES-1:0] keys_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      keys_written <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_alloc_valid & (entry_alloc_entry == 6'(e))) begin
          keys_written[e] <= 1'b0;
        end else if (keys_ready_valid & (keyjob_entry == 6'(e))) begin
          keys_written[e] <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Packet queue
  // ===========================================================================

  // Descriptors are stored by ingress slot, which is unique among queued
  // packets. Only the slot numbers are kept in age order, oldest at
  // position 0, and close up behind the one dispatched.
  descriptor_t      descriptor [DEPTH];
  logic [2:0]       order [DEPTH];
  logic [3:0]       queue_count;
  logic [3:0]       count_after_remove;
  logic [2:0]       job_position;
  logic [2:0]       job_slot_select;
  logic             push;
  logic             remove;
  logic [DEPTH-1:0] slot_keys;
  logic [DEPTH-1:0] position_ready;
  logic             ready_any;
  logic [2:0]       ready_pick;

  assign packet_ready       = ~queue_count[3];
  assign push               = packet_valid & packet_ready;
  assign remove             = (job_valid & job_ready) != '0;
  assign count_after_remove = queue_count - {3'd0, remove};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= count_after_remove + {3'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      descriptor[packet_slot] <= '{
        entry:      packet_entry,
        pn_offset:  packet_pn_offset,
        packet_end: packet_end,
        flow_tag:   packet_flow_tag,
        largest_pn: packet_largest_pn,
        pn_valid:   packet_pn_valid,
        fallback:   packet_fallback
      };
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (push & (count_after_remove == 4'(i))) begin
        order[i] <= packet_slot;
      end else if (remove & (3'(i) >= job_position) & (i < DEPTH - 1)) begin
        order[i] <= order[(i + 1) % DEPTH];
      end
    end
  end

  // Oldest packet whose keys are in the table
  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      slot_keys[s] = keys_written[descriptor[s].entry];
    end
    for (int i = 0; i < DEPTH; i++) begin
      position_ready[i] = (4'(i) < queue_count) & slot_keys[order[i]];
    end
    ready_any  = 1'b0;
    ready_pick = 3'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (position_ready[i]) begin
        ready_any  = 1'b1;
        ready_pick = 3'(i);
      end
    end
  end

  // ===========================================================================
  // Key table
  // ===========================================================================

  job_state_t   job_state;
  descriptor_t  job;
  logic         table_read;
  logic [5:0]   table_address;
  logic [255:0] word_a;
  // Bits 127:96 of word B are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] word_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign job           = descriptor[job_slot_select];
  assign table_read    = (job_state == JOB_READ) & ~table_write;
  assign table_address = table_write ? keyjob_entry : job.entry;

  qid_sram_64x256 u_word_a (
    .clk        (clk),
    .ce         (table_write | table_read),
    .we         (table_write),
    .address    (table_address),
    .write_data ({keyjob_hp, keyjob_key}),
    .read_data  (word_a)
  );

  qid_sram_64x256 u_word_b (
    .clk        (clk),
    .ce         (table_write | table_read),
    .we         (table_write),
    .address    (table_address),
    .write_data ({hash_subkey, 32'd0, keyjob_iv}),
    .read_data  (word_b)
  );

  // ===========================================================================
  // Packet jobs
  // ===========================================================================

  logic [LANES-1:0] job_lane;

  // Lowest idle lane that is not taking the subkey job this cycle
  always_comb begin
    job_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (job_ready[lane] & ~subkey_valid[lane]) begin
        job_lane       = '0;
        job_lane[lane] = 1'b1;
      end
    end
  end

  assign job_valid = (job_state == JOB_OFFER) ? job_lane : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state       <= JOB_IDLE;
      job_position    <= 3'd0;
      job_slot_select <= 3'd0;
    end else begin
      case (job_state)
        JOB_IDLE: begin
          if (ready_any) begin
            job_state       <= JOB_READ;
            job_position    <= ready_pick;
            job_slot_select <= order[ready_pick];
          end
        end
        JOB_READ: begin
          if (table_read) begin
            job_state <= JOB_LOAD;
          end
        end
        JOB_LOAD: begin
          job_state <= JOB_OFFER;
        end
        default: begin
          if (remove) begin
            job_state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_state == JOB_LOAD) begin
      job_key <= word_a[127:0];
      job_hp  <= word_a[255:128];
      job_iv  <= word_b[95:0];
      job_h   <= word_b[255:128];
    end
  end

  // The offered descriptor leaves from its own register, loaded with the
  // keys, so that the slot multiplexer stays out of the lanes' job paths.
  descriptor_t job_offer;

  always_ff @(posedge clk) begin
    if (job_state == JOB_LOAD) begin
      job_offer <= job;
    end
  end

  assign job_slot       = job_slot_select;
  assign job_entry      = job_offer.entry;
  assign job_pn_offset  = job_offer.pn_offset;
  assign job_end        = job_offer.packet_end;
  assign job_flow_tag   = job_offer.flow_tag;
  assign job_largest_pn = job_offer.largest_pn;
  assign job_pn_valid   = job_offer.pn_valid;
  assign job_fallback   = job_offer.fallback;

  // ===========================================================================
  // Buffer read arbitration
  // ===========================================================================

  logic [LANE_BITS-1:0] read_last;
  logic [LANES-1:0]     read_grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 grant_any;
  logic                 request_valid;
  logic [9:0]           request_address;
  logic [LANE_BITS-1:0] request_lane;
  logic                 spare_valid;
  logic [9:0]           spare_address;
  logic [LANE_BITS-1:0] spare_lane;
  logic                 request_go;
  logic                 request_free;
  logic                 lane_take;
  logic [LANE_BITS-1:0] issue_lane;
  logic [LANE_BITS-1:0] return_lane;

  // Round robin, starting after the lane granted last
  always_comb begin
    read_grant = '0;
    grant_lane = '0;
    grant_any  = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      logic [LANE_BITS-1:0] lane;
      lane = LANE_BITS'((int'(read_last) + step) % LANES);
      if (!grant_any && lane_read_valid[lane]) begin
        grant_any        = 1'b1;
        grant_lane       = lane;
        read_grant[lane] = 1'b1;
      end
    end
  end

  // Two-entry request buffer, so lane_read_ready comes from flops
  assign lane_read_ready     = spare_valid ? '0 : read_grant;
  assign lane_take           = grant_any & ~spare_valid;
  assign buffer_read_valid   = request_valid;
  assign buffer_read_address = request_address;
  assign request_go          = request_valid & buffer_read_ready;
  assign request_free        = ~request_valid | request_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      spare_valid   <= 1'b0;
      read_last     <= '0;
    end else begin
      if (request_free) begin
        request_valid <= spare_valid | lane_take;
      end
      if (lane_take & ~request_free) begin
        spare_valid <= 1'b1;
      end else if (request_free) begin
        spare_valid <= 1'b0;
      end
      if (lane_take) begin
        read_last <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      request_address <= spare_valid ? spare_address : lane_read_address[grant_lane];
      request_lane    <= spare_valid ? spare_lane : grant_lane;
    end
    if (lane_take & ~request_free) begin
      spare_address <= lane_read_address[grant_lane];
      spare_lane    <= grant_lane;
    end
    issue_lane  <= request_lane;
    return_lane <= issue_lane;
  end

  // Data comes back two cycles after the transfer, already registered
  // beside the buffer macros.
  assign lane_read_data = buffer_read_data;

  always_comb begin
    lane_read_data_valid = '0;
    lane_read_data_valid[return_lane] = buffer_read_data_valid;
  end

endmodule
