// =============================================================================
// qid_pkg.sv : shared constants of the qid block
// =============================================================================

package qid_pkg;

  // Sizes
  localparam int SLOTS          = 8;     // ingress packet slots of 2 KB
  localparam int ENTRIES        = 64;    // connection table entries
  localparam int CONTEXTS       = 16;    // reassembly contexts of 2 KB
  localparam int RANGE_WORDS    = 64;    // received-range pool
  localparam int RANGES_PER_CTX = 8;     // cap on one context's ranges
  localparam int MAX_PACKET     = 2048;  // bytes
  localparam int MAX_CID        = 20;    // bytes

  // Connection states
  localparam logic [1:0] STATE_FREE      = 2'd0;
  localparam logic [1:0] STATE_DERIVING  = 2'd1;
  localparam logic [1:0] STATE_READY     = 2'd2;
  localparam logic [1:0] STATE_DELIVERED = 2'd3;

  // Lookup outcomes
  localparam logic [1:0] LOOKUP_QUEUE          = 2'd0;
  localparam logic [1:0] LOOKUP_DROP_DELIVERED = 2'd1;
  localparam logic [1:0] LOOKUP_DROP_COLLISION = 2'd2;

  // Beats from the frame parser to reassembly
  localparam logic [1:0] CRYPTO_HEADER = 2'd0;
  localparam logic [1:0] CRYPTO_DATA   = 2'd1;
  localparam logic [1:0] CRYPTO_END    = 2'd2;

  // Counter events, one bit each in the event vector
  localparam int EVENT_PACKET_IN       = 0;
  localparam int EVENT_DROP_HEADER     = 1;
  localparam int EVENT_DROP_SIZE       = 2;
  localparam int EVENT_DROP_DELIVERED  = 3;
  localparam int EVENT_DROP_COLLISION  = 4;
  localparam int EVENT_KEYS_DERIVED    = 5;
  localparam int EVENT_TAG_FAIL_LANE0  = 6;
  localparam int EVENT_TAG_FAIL_LANE1  = 7;
  localparam int EVENT_FRAME_ERROR     = 8;
  localparam int EVENT_NO_CONTEXT      = 9;
  localparam int EVENT_RANGE_FULL      = 10;
  localparam int EVENT_HELLO_OVERSIZE  = 11;
  localparam int EVENT_HELLO_BAD_TYPE  = 12;
  localparam int EVENT_HELLO_OUT       = 13;
  localparam int EVENT_ENTRY_AGED      = 14;
  localparam int EVENT_CRYPTO_LATE     = 15;
  localparam int EVENTS                = 16;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_SCRATCH       = 12'h004;
  localparam logic [11:0] REG_AGE_TIMEOUT   = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_COUNTER_BASE  = 12'h040;  // 16 counters, 4 bytes apart

  localparam logic [31:0] ID_VALUE          = 32'h5149_0001;
  localparam logic [15:0] AGE_TIMEOUT_RESET = 16'd1024;  // units of 1024 cycles

endpackage
