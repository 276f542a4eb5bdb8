// =============================================================================
// qid.sv : QUIC Initial decryptor and ClientHello extractor
// =============================================================================

module qid
  import qid_pkg::*;
#(
  parameter int LANES = 2
) (
  // Clocks and resets
  // Each reset pin clears its own domain and is sampled as data by a plain
  // synchronizer in the other one
  /* verilator lint_off SYNCASYNCNET */
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  /* verilator lint_on SYNCASYNCNET */

  // Ingress stream
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Egress stream
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Registers
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan inputs reach the chains once they are stitched at layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic rst;
  logic prst;

  qid_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n_sync)
  );

  qid_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_in    (presetn),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_n_sync)
  );

  assign rst  = ~core_rst_n_sync;
  assign prst = ~apb_rst_n_sync;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  // ingress to connection table
  logic         lookup_valid;
  logic         lookup_ready;
  logic [2:0]   lookup_slot;
  logic [159:0] lookup_dcid;
  logic [4:0]   lookup_dcid_length;
  logic [31:0]  lookup_flow_tag;
  logic         lookup_no_fallback;

  logic         answer_valid;
  logic [2:0]   answer_slot;
  logic [1:0]   answer_action;
  logic [5:0]   answer_entry;
  logic [31:0]  answer_flow_tag;
  logic [31:0]  answer_largest_pn;
  logic         answer_pn_valid;
  logic         answer_fallback;

  // ingress to dispatch
  logic         packet_valid;
  logic         packet_ready;
  logic [2:0]   packet_slot;
  logic [5:0]   packet_entry;
  logic [10:0]  packet_pn_offset;
  logic [11:0]  packet_end;
  logic [31:0]  packet_flow_tag;
  logic [31:0]  packet_largest_pn;
  logic         packet_pn_valid;
  logic         packet_fallback;

  // ingress buffer read port
  logic         buffer_read_valid;
  logic         buffer_read_ready;
  logic [9:0]   buffer_read_address;
  logic [127:0] buffer_read_data;
  logic         buffer_read_data_valid;

  // connection table to key derivation
  logic         derive_valid;
  logic         derive_ready;
  logic [5:0]   derive_entry;
  logic [159:0] derive_dcid;
  logic [4:0]   derive_dcid_length;

  // key derivation to dispatch
  logic         keyjob_valid;
  logic         keyjob_ready;
  logic [5:0]   keyjob_entry;
  logic [127:0] keyjob_key;
  logic [95:0]  keyjob_iv;
  logic [127:0] keyjob_hp;

  // entry events from the connection table
  logic         keys_ready_valid;
  logic [5:0]   keys_ready_entry;
  logic         entry_alloc_valid;
  logic [5:0]   entry_alloc_entry;
  logic         entry_free_valid;
  logic [5:0]   entry_free_entry;

  // dispatch to lanes
  logic [LANES-1:0]         job_valid;
  logic [LANES-1:0]         job_ready;
  logic [2:0]               job_slot;
  logic [5:0]               job_entry;
  logic [10:0]              job_pn_offset;
  logic [11:0]              job_end;
  logic [31:0]              job_flow_tag;
  logic [31:0]              job_largest_pn;
  logic                     job_pn_valid;
  logic                     job_fallback;
  logic [127:0]             job_key;
  logic [127:0]             job_hp;
  logic [95:0]              job_iv;
  logic [127:0]             job_h;

  logic [LANES-1:0]         subkey_valid;
  logic [LANES-1:0]         subkey_ready;
  logic [127:0]             subkey_key;
  logic [LANES-1:0]         subkey_done;
  logic [LANES-1:0][127:0]  subkey_h;

  logic [LANES-1:0]         lane_read_valid;
  logic [LANES-1:0]         lane_read_ready;
  logic [LANES-1:0][9:0]    lane_read_address;
  logic [127:0]             lane_read_data;
  logic [LANES-1:0]         lane_read_data_valid;

  // lane verdicts
  logic [LANES-1:0]         verdict_valid;
  logic [LANES-1:0][2:0]    verdict_slot;
  logic [LANES-1:0][5:0]    verdict_entry;
  logic [LANES-1:0]         verdict_pass;
  logic [LANES-1:0][31:0]   verdict_pn;
  logic [LANES-1:0]         verdict_fallback;

  // lanes to frame parser
  logic [LANES-1:0]         plain_valid;
  logic [LANES-1:0]         plain_ready;
  logic [LANES-1:0]         plain_buffer;
  logic [LANES-1:0][10:0]   plain_length;
  logic [LANES-1:0][5:0]    plain_entry;
  logic [LANES-1:0][31:0]   plain_flow_tag;
  logic [LANES-1:0]         plain_release;
  logic                     plain_release_buffer;

  logic [LANES-1:0]         staging_read_valid;
  logic [LANES-1:0]         staging_read_ready;
  logic [7:0]               staging_read_address;
  logic [LANES-1:0][127:0]  staging_read_data;
  logic [LANES-1:0]         staging_read_data_valid;

  // frame parser to reassembly
  logic         crypto_valid;
  logic         crypto_ready;
  logic [1:0]   crypto_type;
  logic [5:0]   crypto_entry;
  logic [31:0]  crypto_flow_tag;
  logic [11:0]  crypto_offset;
  logic [11:0]  crypto_length;
  logic         crypto_oversize;
  logic [127:0] crypto_data;

  // reassembly to connection table
  logic         packet_done_valid;
  logic [5:0]   packet_done_entry;
  logic         delivered_valid;
  logic [5:0]   delivered_entry;

  // registers
  logic [15:0]       age_timeout;
  logic [6:0]        live_entries;
  logic [4:0]        contexts_used;
  logic [EVENTS-1:0] events;
  logic [LANES-1:0]  tag_fail;

  // stream outputs before the reset gate
  logic         ingress_tready;
  logic         egress_tvalid;
  logic         registers_pready;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  qid_ingress #(
    .LANES                   (LANES)
  ) u_ingress (
    .clk                     (clk),
    .rst                     (rst),
    .s_tdata                 (s_axis_tdata),
    .s_tkeep                 (s_axis_tkeep),
    .s_tuser                 (s_axis_tuser),
    .s_tlast                 (s_axis_tlast),
    .s_tvalid                (s_axis_tvalid),
    .s_tready                (ingress_tready),
    .lookup_valid            (lookup_valid),
    .lookup_ready            (lookup_ready),
    .lookup_slot             (lookup_slot),
    .lookup_dcid             (lookup_dcid),
    .lookup_dcid_length      (lookup_dcid_length),
    .lookup_flow_tag         (lookup_flow_tag),
    .lookup_no_fallback      (lookup_no_fallback),
    .answer_valid            (answer_valid),
    .answer_slot             (answer_slot),
    .answer_action           (answer_action),
    .answer_entry            (answer_entry),
    .answer_flow_tag         (answer_flow_tag),
    .answer_largest_pn       (answer_largest_pn),
    .answer_pn_valid         (answer_pn_valid),
    .answer_fallback         (answer_fallback),
    .packet_valid            (packet_valid),
    .packet_ready            (packet_ready),
    .packet_slot             (packet_slot),
    .packet_entry            (packet_entry),
    .packet_pn_offset        (packet_pn_offset),
    .packet_end              (packet_end),
    .packet_flow_tag         (packet_flow_tag),
    .packet_largest_pn       (packet_largest_pn),
    .packet_pn_valid         (packet_pn_valid),
    .packet_fallback         (packet_fallback),
    .buffer_read_valid       (buffer_read_valid),
    .buffer_read_ready       (buffer_read_ready),
    .buffer_read_address     (buffer_read_address),
    .buffer_read_data        (buffer_read_data),
    .buffer_read_data_valid  (buffer_read_data_valid),
    .verdict_valid           (verdict_valid),
    .verdict_slot            (verdict_slot),
    .verdict_pass            (verdict_pass),
    .verdict_fallback        (verdict_fallback),
    .event_packet_in         (events[EVENT_PACKET_IN]),
    .event_drop_header       (events[EVENT_DROP_HEADER]),
    .event_drop_size         (events[EVENT_DROP_SIZE]),
    .event_drop_delivered    (events[EVENT_DROP_DELIVERED]),
    .event_drop_collision    (events[EVENT_DROP_COLLISION])
  );

  qid_conn #(
    .LANES                   (LANES)
  ) u_conn (
    .clk                     (clk),
    .rst                     (rst),
    .lookup_valid            (lookup_valid),
    .lookup_ready            (lookup_ready),
    .lookup_slot             (lookup_slot),
    .lookup_dcid             (lookup_dcid),
    .lookup_dcid_length      (lookup_dcid_length),
    .lookup_flow_tag         (lookup_flow_tag),
    .lookup_no_fallback      (lookup_no_fallback),
    .answer_valid            (answer_valid),
    .answer_slot             (answer_slot),
    .answer_action           (answer_action),
    .answer_entry            (answer_entry),
    .answer_flow_tag         (answer_flow_tag),
    .answer_largest_pn       (answer_largest_pn),
    .answer_pn_valid         (answer_pn_valid),
    .answer_fallback         (answer_fallback),
    .derive_valid            (derive_valid),
    .derive_ready            (derive_ready),
    .derive_entry            (derive_entry),
    .derive_dcid             (derive_dcid),
    .derive_dcid_length      (derive_dcid_length),
    .keys_ready_valid        (keys_ready_valid),
    .keys_ready_entry        (keys_ready_entry),
    .verdict_valid           (verdict_valid),
    .verdict_entry           (verdict_entry),
    .verdict_pass            (verdict_pass),
    .verdict_pn              (verdict_pn),
    .verdict_fallback        (verdict_fallback),
    .packet_done_valid       (packet_done_valid),
    .packet_done_entry       (packet_done_entry),
    .delivered_valid         (delivered_valid),
    .delivered_entry         (delivered_entry),
    .entry_alloc_valid       (entry_alloc_valid),
    .entry_alloc_entry       (entry_alloc_entry),
    .entry_free_valid        (entry_free_valid),
    .entry_free_entry        (entry_free_entry),
    .age_timeout             (age_timeout),
    .live_entries            (live_entries),
    .event_entry_aged        (events[EVENT_ENTRY_AGED])
  );

  qid_kdf u_kdf (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .derive_valid            (derive_valid),
    .derive_ready            (derive_ready),
    .derive_entry            (derive_entry),
    .derive_dcid             (derive_dcid),
    .derive_dcid_length      (derive_dcid_length),
    .keyjob_valid            (keyjob_valid),
    .keyjob_ready            (keyjob_ready),
    .keyjob_entry            (keyjob_entry),
    .keyjob_key              (keyjob_key),
    .keyjob_iv               (keyjob_iv),
    .keyjob_hp               (keyjob_hp)
  );

  qid_dispatch #(
    .LANES                   (LANES)
  ) u_dispatch (
    .clk                     (clk),
    .rst                     (rst),
    .packet_valid            (packet_valid),
    .packet_ready            (packet_ready),
    .packet_slot             (packet_slot),
    .packet_entry            (packet_entry),
    .packet_pn_offset        (packet_pn_offset),
    .packet_end              (packet_end),
    .packet_flow_tag         (packet_flow_tag),
    .packet_largest_pn       (packet_largest_pn),
    .packet_pn_valid         (packet_pn_valid),
    .packet_fallback         (packet_fallback),
    .keyjob_valid            (keyjob_valid),
    .keyjob_ready            (keyjob_ready),
    .keyjob_entry            (keyjob_entry),
    .keyjob_key              (keyjob_key),
    .keyjob_iv               (keyjob_iv),
    .keyjob_hp               (keyjob_hp),
    .keys_ready_valid        (keys_ready_valid),
    .keys_ready_entry        (keys_ready_entry),
    .entry_alloc_valid       (entry_alloc_valid),
    .entry_alloc_entry       (entry_alloc_entry),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job_slot                (job_slot),
    .job_entry               (job_entry),
    .job_pn_offset           (job_pn_offset),
    .job_end                 (job_end),
    .job_flow_tag            (job_flow_tag),
    .job_largest_pn          (job_largest_pn),
    .job_pn_valid            (job_pn_valid),
    .job_fallback            (job_fallback),
    .job_key                 (job_key),
    .job_hp                  (job_hp),
    .job_iv                  (job_iv),
    .job_h                   (job_h),
    .subkey_valid            (subkey_valid),
    .subkey_ready            (subkey_ready),
    .subkey_key              (subkey_key),
    .subkey_done             (subkey_done),
    .subkey_h                (subkey_h),
    .lane_read_valid         (lane_read_valid),
    .lane_read_ready         (lane_read_ready),
    .lane_read_address       (lane_read_address),
    .lane_read_data          (lane_read_data),
    .lane_read_data_valid    (lane_read_data_valid),
    .buffer_read_valid       (buffer_read_valid),
    .buffer_read_ready       (buffer_read_ready),
    .buffer_read_address     (buffer_read_address),
    .buffer_read_data        (buffer_read_data),
    .buffer_read_data_valid  (buffer_read_data_valid),
    .event_keys_derived      (events[EVENT_KEYS_DERIVED])
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    qid_lane u_lane (
      .clk                     (clk),
      .rst                     (rst),
      .scan_en                 (scan_en),
      .job_valid               (job_valid[lane]),
      .job_ready               (job_ready[lane]),
      .job_slot                (job_slot),
      .job_entry               (job_entry),
      .job_pn_offset           (job_pn_offset),
      .job_end                 (job_end),
      .job_flow_tag            (job_flow_tag),
      .job_largest_pn          (job_largest_pn),
      .job_pn_valid            (job_pn_valid),
      .job_fallback            (job_fallback),
      .job_key                 (job_key),
      .job_hp                  (job_hp),
      .job_iv                  (job_iv),
      .job_h                   (job_h),
      .subkey_valid            (subkey_valid[lane]),
      .subkey_ready            (subkey_ready[lane]),
      .subkey_key              (subkey_key),
      .subkey_done             (subkey_done[lane]),
      .subkey_h                (subkey_h[lane]),
      .read_valid              (lane_read_valid[lane]),
      .read_ready              (lane_read_ready[lane]),
      .read_address            (lane_read_address[lane]),
      .read_data               (lane_read_data),
      .read_data_valid         (lane_read_data_valid[lane]),
      .verdict_valid           (verdict_valid[lane]),
      .verdict_slot            (verdict_slot[lane]),
      .verdict_entry           (verdict_entry[lane]),
      .verdict_pass            (verdict_pass[lane]),
      .verdict_pn              (verdict_pn[lane]),
      .verdict_fallback        (verdict_fallback[lane]),
      .plain_valid             (plain_valid[lane]),
      .plain_ready             (plain_ready[lane]),
      .plain_buffer            (plain_buffer[lane]),
      .plain_length            (plain_length[lane]),
      .plain_entry             (plain_entry[lane]),
      .plain_flow_tag          (plain_flow_tag[lane]),
      .plain_release           (plain_release[lane]),
      .plain_release_buffer    (plain_release_buffer),
      .staging_read_valid      (staging_read_valid[lane]),
      .staging_read_ready      (staging_read_ready[lane]),
      .staging_read_address    (staging_read_address),
      .staging_read_data       (staging_read_data[lane]),
      .staging_read_data_valid (staging_read_data_valid[lane]),
      .event_tag_fail          (tag_fail[lane])
    );
  end

  assign events[EVENT_TAG_FAIL_LANE0] = tag_fail[0];
  if (LANES > 1) begin : g_tag_fail_lane1
    assign events[EVENT_TAG_FAIL_LANE1] = tag_fail[LANES-1];
  end else begin : g_no_lane1
    assign events[EVENT_TAG_FAIL_LANE1] = 1'b0;
  end

  qid_frames #(
    .LANES                   (LANES)
  ) u_frames (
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
    .event_frame_error       (events[EVENT_FRAME_ERROR])
  );

  qid_reasm u_reasm (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .crypto_valid            (crypto_valid),
    .crypto_ready            (crypto_ready),
    .crypto_type             (crypto_type),
    .crypto_entry            (crypto_entry),
    .crypto_flow_tag         (crypto_flow_tag),
    .crypto_offset           (crypto_offset),
    .crypto_length           (crypto_length),
    .crypto_oversize         (crypto_oversize),
    .crypto_data             (crypto_data),
    .entry_alloc_valid       (entry_alloc_valid),
    .entry_alloc_entry       (entry_alloc_entry),
    .entry_free_valid        (entry_free_valid),
    .entry_free_entry        (entry_free_entry),
    .packet_done_valid       (packet_done_valid),
    .packet_done_entry       (packet_done_entry),
    .delivered_valid         (delivered_valid),
    .delivered_entry         (delivered_entry),
    .m_tdata                 (m_axis_tdata),
    .m_tkeep                 (m_axis_tkeep),
    .m_tuser                 (m_axis_tuser),
    .m_tlast                 (m_axis_tlast),
    .m_tvalid                (egress_tvalid),
    .m_tready                (m_axis_tready),
    .contexts_used           (contexts_used),
    .event_no_context        (events[EVENT_NO_CONTEXT]),
    .event_range_full        (events[EVENT_RANGE_FULL]),
    .event_hello_oversize    (events[EVENT_HELLO_OVERSIZE]),
    .event_hello_bad_type    (events[EVENT_HELLO_BAD_TYPE]),
    .event_hello_out         (events[EVENT_HELLO_OUT]),
    .event_crypto_late       (events[EVENT_CRYPTO_LATE])
  );

  qid_regs u_regs (
    .pclk                    (pclk),
    .prst                    (prst),
    .core_rst_n              (rst_n),
    .clk                     (clk),
    .rst                     (rst),
    .apb_rst_n               (presetn),
    .psel                    (apb_psel),
    .penable                 (apb_penable),
    .pwrite                  (apb_pwrite),
    .paddr                   (apb_paddr),
    .pwdata                  (apb_pwdata),
    .prdata                  (apb_prdata),
    .pready                  (registers_pready),
    .pslverr                 (apb_pslverr),
    .age_timeout             (age_timeout),
    .live_entries            (live_entries),
    .contexts_used           (contexts_used),
    .events                  (events)
  );

  // ---------------------------------------------------------------------------
  // Handshake outputs
  // ---------------------------------------------------------------------------

  // The synchronous resets act a few cycles after the pins fall, so the
  // handshake outputs are also cut by the raw resets at once.
  assign s_axis_tready = ingress_tready   & rst_n;
  assign m_axis_tvalid = egress_tvalid    & rst_n;
  assign apb_pready    = registers_pready & presetn;

  // Scan chains are stitched at layout
  assign scan_out = 16'b0;

endmodule
