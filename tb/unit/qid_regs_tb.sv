// =============================================================================
// qid_regs_tb.sv : unit testbench of the registers across resets
// =============================================================================

// Reset pins change half a picosecond off the 1 ps grid of the clock edges,
// so that a reset never changes in the same time step as a clock
`timescale 1ns/100fs

module qid_regs_tb;
  import qid_pkg::*;

  localparam logic [1:0]  STATE_IDLE       = 2'd0;
  localparam logic [1:0]  STATE_REQUEST    = 2'd1;
  localparam int          COUNTER_USED     = EVENT_KEYS_DERIVED;
  localparam logic [11:0] REG_COUNTER_USED = REG_COUNTER_BASE + 12'(4 * COUNTER_USED);
  localparam logic [6:0]  LIVE_ENTRIES     = 7'h2A;
  localparam logic [4:0]  CONTEXTS_USED    = 5'h13;
  localparam logic [31:0] STATUS_VALUE     = {19'b0, CONTEXTS_USED, 1'b0, LIVE_ENTRIES};
  localparam int          WAIT_LIMIT       = 20;

  // ===========================================================================
  // Clocks, resets and device under test
  // ===========================================================================

  logic              pclk    = 1'b0;
  logic              clk     = 1'b0;
  logic              rst_n   = 1'b0;
  logic              presetn = 1'b0;
  logic              core_rst_n_sync;
  logic              apb_rst_n_sync;
  logic              rst;
  logic              prst;

  logic              psel    = 1'b0;
  logic              penable = 1'b0;
  logic              pwrite  = 1'b0;
  logic [11:0]       paddr   = '0;
  logic [31:0]       pwdata  = '0;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic [15:0]       age_timeout;
  logic [EVENTS-1:0] events  = '0;

  // Own-domain reset synchronizers of the top
  qid_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  qid_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n_sync)
  );

  assign rst  = ~core_rst_n_sync;
  assign prst = ~apb_rst_n_sync;

  qid_regs dut (
    .pclk          (pclk),
    .prst          (prst),
    .core_rst_n    (rst_n),
    .clk           (clk),
    .rst           (rst),
    .apb_rst_n     (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .age_timeout   (age_timeout),
    .live_entries  (LIVE_ENTRIES),
    .contexts_used (CONTEXTS_USED),
    .events        (events)
  );

  // ===========================================================================
  // Clock generators and late reset view
  // ===========================================================================

  // A flop that samples a reset pin as data, with no synchronizer in front,
  // can take its assertion one edge after its neighbours. Where the pin
  // reaches the logic that way, at the first edge after it falls the request
  // flop (pclk, rst_n) or core_acknowledge (clk, presetn) is written 1 ps
  // after the edge with the value it would have taken without the reset. A
  // pin taken only by a synchronizer is left alone, since a late first stage
  // just delays the whole assertion by one edge, as a later fall would.

  bit   hold_enable      = 1'b0;
  bit   core_fall_new    = 1'b0;
  bit   apb_fall_new     = 1'b0;
  int   held_request     = 0;
  int   held_acknowledge = 0;
  int   pclk_edge        = 0;
  bit   prst_at_edge     = 1'b1;

  function automatic logic request_without_reset();
    if (dut.apb_state == STATE_IDLE && dut.open_access && dut.address_core && !dut.acknowledge_at_pclk) begin
      return 1'b1;
    end
    if (dut.apb_state == STATE_REQUEST && dut.acknowledge_at_pclk) begin
      return 1'b0;
    end
    return dut.request;
  endfunction

  // pclk, rising edge k at 10k - 5 ns
  initial begin
    forever begin
      bit   hold;
      logic held;
      #5;
      hold = 1'b0;
      held = 1'b0;
      if (core_fall_new) begin
        core_fall_new = 1'b0;
        hold = hold_enable && dut.core_down;
        held = request_without_reset();
      end
      prst_at_edge = prst;
      pclk = 1'b1;
      pclk_edge++;
      #0.001;
      if (hold && dut.request !== held) begin
        dut.request = held;
        held_request++;
      end
      #4.999;
      pclk = 1'b0;
    end
  end

  // clk, 0.941 ns, drifting 0.59 ns a pclk cycle against pclk
  initial begin
    #0.313;
    forever begin
      bit   hold;
      logic held;
      hold = 1'b0;
      held = 1'b0;
      if (apb_fall_new) begin
        apb_fall_new = 1'b0;
        hold = hold_enable && dut.core_clear && !rst;
        held = dut.request_at_clk;
      end
      clk = 1'b1;
      #0.001;
      if (hold && dut.core_acknowledge !== held) begin
        dut.core_acknowledge = held;
        held_acknowledge++;
      end
      #0.469;
      clk = 1'b0;
      #0.471;
    end
  end

  function automatic realtime edge_time(input int k);
    return 10.0 * k - 5.0;
  endfunction

  function automatic int edge_after(input realtime t);
    return int'($floor((t + 5.0) / 10.0)) + 1;
  endfunction

  // ===========================================================================
  // Acknowledge timing
  // ===========================================================================

  // The APB side counts an acknowledge only once a pclk edge has sampled it,
  // and the core reset clears it at once, so a fall up to one pclk cycle
  // after the acknowledge may go either way. Before it, a fall within two
  // clk cycles may too. The acknowledge comes two to three clk cycles after
  // the take-up, so a wider margin before it would leave no fall far before.
  localparam int      FAR_MARGIN   = 2;
  localparam realtime PCLK_PERIOD  = 10.0;

  realtime clk_first         = 0.0;
  realtime clk_period        = 0.0;
  realtime acknowledge_time  = 0.0;
  int      acknowledge_edges = 0;

  initial begin
    @(posedge clk);
    clk_first = $realtime;
    @(posedge clk);
    clk_period = $realtime - clk_first;
  end

  always @(posedge dut.core_acknowledge) begin
    acknowledge_time = $realtime;
  end

  // Time of the n-th rising edge of clk after t
  function automatic realtime clk_edge_after(input realtime t, input int n);
    return clk_first + clk_period * ($floor((t - clk_first) / clk_period) + n);
  endfunction

  // Fewest clk edges seen from a take-up to its acknowledge, without reset
  function automatic void learn_acknowledge(input int take_up);
    int edges;
    edges = int'((acknowledge_time - clk_edge_after(edge_time(take_up), 1)) / clk_period) + 1;
    if (acknowledge_edges == 0 || edges < acknowledge_edges) begin
      acknowledge_edges = edges;
    end
  endfunction

  // ===========================================================================
  // Checks and expected values
  // ===========================================================================

  int          errors          = 0;
  int          cases           = 0;
  string       case_name       = "first reset";
  string       reset_pin       = "rst_n";
  int          fall_edge       = 0;
  int          rise_edge       = 0;
  logic [15:0] age_expected    = AGE_TIMEOUT_RESET;
  int          count_expected  = 0;
  logic [31:0] scratch_expected = '0;

  int          far_after       = 0;
  int          far_before      = 0;
  int          near            = 0;
  int          completed_count = 0;
  int          refused_count   = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0t: %s: %s", $realtime, case_name, text);
  endfunction

  task automatic finish_run();
    $display("rst_n in flight: %0d far after the acknowledge, %0d far before, %0d near",
             far_after, far_before, near);
    $display("rst_n in flight: %0d completed, %0d refused", completed_count, refused_count);
    $display("%0d cases, %0d request and %0d acknowledge edges held, %0d pclk cycles",
             cases, held_request, held_acknowledge, pclk_edge);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_ID:           return "ID";
      REG_SCRATCH:      return "SCRATCH";
      REG_AGE_TIMEOUT:  return "AGE_TIMEOUT";
      REG_STATUS:       return "STATUS";
      REG_COUNTER_USED: return $sformatf("COUNTER %0d", COUNTER_USED);
      default:          return $sformatf("%h", address);
    endcase
  endfunction

  function automatic string direction_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string edge_name(input int k);
    if (k >= rise_edge) begin
      return $sformatf("pclk edge %0d after %s rose", k - rise_edge + 1, reset_pin);
    end
    if (k >= fall_edge) begin
      return $sformatf("pclk edge %0d after %s fell", k - fall_edge + 1, reset_pin);
    end
    return $sformatf("pclk edge %0d, before %s fell", k, reset_pin);
  endfunction

  // No transfer completes from the APB side's own reset
  always @(negedge pclk) begin
    if (prst_at_edge && pready) begin
      fail("pready high after an edge in APB reset");
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  logic [31:0] result_data;
  bit          result_error;
  bit          result_aborted;
  int          result_take_up;
  int          result_done;
  string       result_name;

  // Called at a falling edge of pclk, so that the setup phase ends at the
  // next rising edge, which takes the access up. A reset of the APB side
  // abandons the transfer.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    result_data    = '0;
    result_error   = 1'b0;
    result_aborted = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    result_take_up = pclk_edge;
    result_name    = $sformatf("%s of %s taken up at %s", direction_name(write),
                               register_name(address), edge_name(result_take_up));
    penable = 1'b1;
    waited  = 0;
    while (presetn && !pready) begin
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("%s not completed in %0d pclk cycles", result_name, WAIT_LIMIT));
        finish_run();
      end
      @(negedge pclk);
      waited++;
    end
    if (!presetn) begin
      result_aborted = 1'b1;
    end else begin
      result_data  = prdata;
      result_error = pslverr;
      result_done  = pclk_edge + 1;
      @(negedge pclk);
    end
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value);
    transfer(1'b0, address, '0);
    if (result_aborted || result_error) begin
      fail($sformatf("%s: aborted %0d, pslverr %0d", result_name, result_aborted, result_error));
    end else if (result_data !== value) begin
      fail($sformatf("%s returned %h, expected %h", result_name, result_data, value));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value);
    transfer(1'b1, address, value);
    if (result_aborted || result_error) begin
      fail($sformatf("%s: aborted %0d, pslverr %0d", result_name, result_aborted, result_error));
    end
  endtask

  task automatic expect_refused();
    if (result_aborted || !result_error) begin
      fail($sformatf("%s: aborted %0d, pslverr %0d, expected pslverr", result_name, result_aborted,
                     result_error));
    end else if (result_data !== 32'b0) begin
      fail($sformatf("%s refused with read data %h", result_name, result_data));
    end
  endtask

  task automatic expect_no_wait();
    if (result_done != result_take_up + 1) begin
      fail($sformatf("%s completed %0d edges after it was taken up", result_name,
                     result_done - result_take_up));
    end
  endtask

  task automatic expect_wait_states(input int count);
    if (result_done - result_take_up - 1 != count) begin
      fail($sformatf("%s took %0d wait states, expected %0d", result_name,
                     result_done - result_take_up - 1, count));
    end
  endtask

  task automatic wait_until_edge(input int k);
    while (pclk_edge < k) begin
      @(negedge pclk);
    end
  endtask

  // ===========================================================================
  // Case steps
  // ===========================================================================

  task automatic pulse_events(input int count);
    @(negedge clk);
    events[COUNTER_USED] = 1'b1;
    repeat (count) @(negedge clk);
    events[COUNTER_USED] = 1'b0;
    count_expected += count;
    @(negedge pclk);
  endtask

  // Every register answers, the first access taken up at the next edge
  task automatic check_registers();
    logic [15:0] value;
    read_expect(REG_AGE_TIMEOUT, {16'b0, age_expected});
    if (age_timeout !== age_expected) begin
      fail($sformatf("age_timeout %h, expected %h", age_timeout, age_expected));
    end

    value = 16'($urandom);
    write_expect(REG_AGE_TIMEOUT, {16'hA5C3, value});
    age_expected = value;
    read_expect(REG_AGE_TIMEOUT, {16'b0, age_expected});
    read_expect(REG_STATUS, STATUS_VALUE);

    pulse_events(1 + $urandom % 4);
    read_expect(REG_COUNTER_USED, 32'(count_expected));

    // A local access right after a core one waits out the handshake release
    read_expect(REG_ID, ID_VALUE);
    expect_wait_states(2);
    read_expect(REG_SCRATCH, scratch_expected);
    expect_no_wait();
    scratch_expected = $urandom;
    write_expect(REG_SCRATCH, scratch_expected);
    expect_no_wait();
  endtask

  task automatic drive_core_reset(input realtime fall, input realtime length);
    #(fall - $realtime);
    rst_n = 1'b0;
    core_fall_new = 1'b1;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic drive_apb_reset(input realtime fall, input realtime length);
    #(fall - $realtime);
    if (dut.request_at_clk !== 1'b1) begin
      fail("the request had not reached clk when presetn fell");
    end
    presetn = 1'b0;
    apb_fall_new = 1'b1;
    #(length);
    presetn = 1'b1;
  endtask

  function automatic void start_case(input string pin, input string text, input int fall_at,
                                     input realtime fall, input realtime length);
    cases++;
    reset_pin = pin;
    fall_edge = fall_at;
    rise_edge = edge_after(fall + length);
    case_name = $sformatf("case %0d, %s, %s %0.4f ns after pclk edge %0d, %0.1f ns low, hold %0d",
                          cases, text, pin, fall - edge_time(fall_at - 1), fall_at - 1, length,
                          hold_enable);
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  string kind_name [3] = '{"AGE_TIMEOUT written", "STATUS read", "counter read"};

  // A core access in flight when rst_n falls, from its take-up to its
  // completion. The first access after the reset is taken up at the third
  // edge after rst_n rises plus the delay.
  task automatic core_reset_during_access(input int kind, input realtime phase, input realtime length,
                                          input int delay);
    int          take_up;
    realtime     fall;
    realtime     distance;
    logic [15:0] value;
    logic [31:0] data_expected;
    bit          acknowledged;
    bit          far;
    bit          completed;
    bit          refused;
    string       timing;
    take_up = pclk_edge + 1;
    fall    = edge_time(take_up) + phase;
    start_case("rst_n", kind_name[kind], edge_after(fall), fall, length);
    value = ~AGE_TIMEOUT_RESET ^ 16'(cases);

    case (kind)
      0:       data_expected = 32'b0;
      1:       data_expected = STATUS_VALUE;
      default: data_expected = 32'(count_expected);
    endcase

    fork
      drive_core_reset(fall, length);
      case (kind)
        0:       transfer(1'b1, REG_AGE_TIMEOUT, {16'b0, value});
        1:       transfer(1'b0, REG_STATUS, '0);
        default: transfer(1'b0, REG_COUNTER_USED, '0);
      endcase
    join
    age_expected   = AGE_TIMEOUT_RESET;
    count_expected = 0;

    // Acknowledge against the fall
    acknowledged = acknowledge_time > edge_time(take_up) && acknowledge_time < fall;
    if (acknowledged) begin
      distance = fall - acknowledge_time;
      timing   = $sformatf("fall %0.4f ns after the take-up, acknowledged %0.3f ns before it",
                           phase, distance);
    end else begin
      distance = clk_edge_after(edge_time(take_up), acknowledge_edges) - fall;
      timing   = $sformatf("fall %0.4f ns after the take-up, acknowledge due %0.3f ns after it",
                           phase, distance);
    end
    far = acknowledge_edges > 0
       && distance >= FAR_MARGIN * clk_period + (acknowledged ? PCLK_PERIOD : 0.0);

    // Outcome
    completed = !result_aborted && !result_error && (kind == 0 || result_data === data_expected);
    refused   = !result_aborted && result_error && result_data === 32'b0;
    if (!completed && !refused) begin
      fail($sformatf("%s, %s: aborted %0d, pslverr %0d, read data %h, expected %h, or zero with pslverr",
                     result_name, timing, result_aborted, result_error, result_data, data_expected));
    end else if (far && acknowledged && refused) begin
      fail($sformatf("%s, %s: pslverr, expected normal completion", result_name, timing));
    end else if (far && !acknowledged && completed) begin
      fail($sformatf("%s, %s: completed normally, expected pslverr", result_name, timing));
    end

    if (!far) begin
      near++;
    end else if (acknowledged) begin
      far_after++;
    end else begin
      far_before++;
    end
    if (completed) begin
      completed_count++;
    end else if (refused) begin
      refused_count++;
    end

    if (pclk_edge > rise_edge + 1 + delay) begin
      fail($sformatf("the access met by the reset ended at %s", edge_name(result_done)));
    end
    wait_until_edge(rise_edge + 1 + delay);
    check_registers();
  endtask

  // A core access taken up at the given edge, counted from the first edge
  // after rst_n falls, through the third edge after it rises
  task automatic core_reset_probe(input bit write, input realtime phase, input realtime length,
                                  input int offset);
    int          base;
    int          take_up;
    realtime     fall;
    logic [15:0] value;
    base = pclk_edge + 1;
    fall = edge_time(base) + phase;
    start_case("rst_n", $sformatf("%s taken up at edge %0d after the fall", direction_name(write),
               offset + 1), base + 1, fall, length);
    take_up = fall_edge + offset;
    value   = 16'($urandom) | 16'h0001;

    fork
      drive_core_reset(fall, length);
      begin
        wait_until_edge(take_up - 1);
        if (write) begin
          transfer(1'b1, REG_AGE_TIMEOUT, {16'b0, value});
        end else begin
          transfer(1'b0, REG_STATUS, '0);
        end
      end
    join
    age_expected   = AGE_TIMEOUT_RESET;
    count_expected = 0;

    // The first and second edges after the rise may refuse or complete
    if (result_take_up != take_up) begin
      fail($sformatf("%s, meant for edge %0d", result_name, take_up));
    end else if (edge_time(take_up) < fall + length || (take_up < rise_edge + 2 && result_error)) begin
      expect_refused();
    end else if (result_aborted || result_error) begin
      fail($sformatf("%s: aborted %0d, pslverr %0d", result_name, result_aborted, result_error));
    end else if (write) begin
      age_expected = value;
    end else if (result_data !== STATUS_VALUE) begin
      fail($sformatf("%s returned %h, expected %h", result_name, result_data, STATUS_VALUE));
    end

    wait_until_edge(rise_edge + 1);
    check_registers();
  endtask

  task automatic probe_every_edge(input realtime phase, input realtime length);
    int edges_low;
    edges_low = int'($floor((phase + length) / 10.0));
    for (int offset = 0; offset <= edges_low + 2; offset++) begin
      core_reset_probe(1'((offset + cases) % 2), phase, length, offset);
    end
  endtask

  // ID and SCRATCH back to back, from before rst_n falls until after it rises
  task automatic local_through_core_reset(input realtime phase, input realtime length);
    int      base;
    realtime fall;
    base = pclk_edge + 4;
    fall = edge_time(base) + phase;
    start_case("rst_n", "ID and SCRATCH throughout", base + 1, fall, length);

    fork
      drive_core_reset(fall, length);
      while (pclk_edge < rise_edge + 3) begin
        read_expect(REG_ID, ID_VALUE);
        expect_no_wait();
        scratch_expected = $urandom;
        write_expect(REG_SCRATCH, scratch_expected);
        expect_no_wait();
        read_expect(REG_SCRATCH, scratch_expected);
        expect_no_wait();
      end
    join
    age_expected   = AGE_TIMEOUT_RESET;
    count_expected = 0;

    check_registers();
  endtask

  string follower_name [5] = '{"ID read", "SCRATCH read", "SCRATCH write", "STATUS read",
                                "AGE_TIMEOUT write"};

  // Wait states of an access that follows a core access after 0 to 3 idle
  // pclk cycles
  task automatic access_after_core(input bit core_write, input int idle, input int follower);
    int wait_expected;
    cases++;
    case_name = $sformatf("case %0d, %s after an AGE_TIMEOUT %s and %0d idle pclk cycle%s", cases,
                          follower_name[follower], direction_name(core_write), idle,
                          (idle == 1) ? "" : "s");

    repeat (2) @(negedge pclk);
    if (core_write) begin
      age_expected = 16'($urandom);
      write_expect(REG_AGE_TIMEOUT, {16'b0, age_expected});
    end else begin
      read_expect(REG_AGE_TIMEOUT, {16'b0, age_expected});
    end
    expect_wait_states(3);
    learn_acknowledge(result_take_up);

    repeat (idle) @(negedge pclk);
    wait_expected = (idle < 2) ? 2 - idle : 0;
    case (follower)
      0: read_expect(REG_ID, ID_VALUE);
      1: read_expect(REG_SCRATCH, scratch_expected);
      2: begin
        scratch_expected = $urandom;
        write_expect(REG_SCRATCH, scratch_expected);
      end
      3: begin
        read_expect(REG_STATUS, STATUS_VALUE);
        wait_expected += 3;
      end
      default: begin
        age_expected = 16'($urandom);
        write_expect(REG_AGE_TIMEOUT, {16'b0, age_expected});
        wait_expected += 3;
      end
    endcase
    expect_wait_states(wait_expected);
  endtask

  task automatic wait_states_after_core();
    for (int core_write = 0; core_write < 2; core_write++) begin
      for (int idle = 0; idle < 4; idle++) begin
        for (int follower = 0; follower < 5; follower++) begin
          access_after_core(core_write[0], idle, follower);
        end
      end
    end
    read_expect(REG_SCRATCH, scratch_expected);
    read_expect(REG_AGE_TIMEOUT, {16'b0, age_expected});
  endtask

  // A core write on its way through clk when presetn falls. The APB side
  // drops the transfer, the core keeps its values, and an access set up in
  // the first pclk cycle after presetn rises completes.
  task automatic apb_reset_during_access(input realtime phase, input realtime length);
    int          take_up;
    realtime     fall;
    logic [15:0] value;
    logic [15:0] previous;
    take_up  = pclk_edge + 1;
    fall     = edge_time(take_up) + phase;
    start_case("presetn", "AGE_TIMEOUT written", take_up + 1, fall, length);
    value    = ~age_expected;
    previous = age_expected;

    fork
      drive_apb_reset(fall, length);
      transfer(1'b1, REG_AGE_TIMEOUT, {16'b0, value});
    join
    if (!result_aborted) begin
      fail($sformatf("%s completed while presetn was low", result_name));
    end
    scratch_expected = '0;

    // The write cut by presetn may land or not
    @(negedge pclk);
    transfer(1'b0, REG_AGE_TIMEOUT, '0);
    if (result_aborted || result_error) begin
      fail($sformatf("%s: aborted %0d, pslverr %0d", result_name, result_aborted, result_error));
    end else if (result_data === {16'b0, value}) begin
      age_expected = value;
    end else if (result_data !== {16'b0, previous}) begin
      fail($sformatf("%s returned %h, expected %h or %h", result_name, result_data, previous, value));
    end

    check_registers();
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  realtime met_phases [24] = '{0.0505, 0.4705, 0.9305, 1.3905, 1.8505, 2.3105, 2.7705, 3.2305,
                               3.9805, 5.2205, 6.4105, 7.6305, 8.8505, 9.9505, 10.0505, 12.5105,
                               15.0005, 19.9505, 20.0505, 25.3305, 29.9505, 30.0505, 35.1105,
                               39.9505};
  realtime probe_phases [3] = '{0.0505, 5.0005, 9.9505};
  realtime apb_phases [10] = '{2.4005, 3.5505, 5.1505, 8.9505, 9.9505, 10.0505, 13.3305, 19.9505,
                               24.6105, 29.4505};
  realtime lengths [3] = '{40.0, 47.3, 120.0};
  int      delays [3] = '{0, 1, 3};

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (4) @(negedge pclk);
    rst_n     = 1'b1;
    presetn   = 1'b1;
    fall_edge = 1;
    rise_edge = pclk_edge + 1;
    repeat (4) @(negedge pclk);
    check_registers();
    wait_states_after_core();

    for (int hold = 0; hold < 2; hold++) begin
      hold_enable = hold[0];

      // Core access in flight when rst_n falls
      foreach (lengths[l]) begin
        foreach (met_phases[p]) begin
          for (int kind = 0; kind < 3; kind++) begin
            core_reset_during_access(kind, met_phases[p], lengths[l], delays[(p + kind) % 3]);
          end
        end
      end

      // Core access at each edge of rst_n
      foreach (lengths[l]) begin
        foreach (probe_phases[p]) begin
          probe_every_edge(probe_phases[p], lengths[l]);
        end
      end

      // ID and SCRATCH through rst_n
      for (int l = 0; l < 2; l++) begin
        foreach (probe_phases[p]) begin
          local_through_core_reset(probe_phases[p], lengths[l * 2]);
        end
      end

      // Core write in flight when presetn falls
      for (int l = 0; l < 2; l++) begin
        foreach (apb_phases[p]) begin
          apb_reset_during_access(apb_phases[p], lengths[l * 2]);
        end
      end
    end

    wait_states_after_core();
    finish_run();
  end

  initial begin
    #2ms;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
