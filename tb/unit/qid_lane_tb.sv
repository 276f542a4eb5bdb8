// =============================================================================
// qid_lane_tb.sv : unit testbench of the cipher lane
// =============================================================================

`timescale 1ns/1ps

module qid_lane_tb;

  typedef logic [7:0] block_t [16];

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;

  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [2:0]   job_slot = '0;
  logic [5:0]   job_entry = '0;
  logic [10:0]  job_pn_offset = '0;
  logic [11:0]  job_end = '0;
  logic [31:0]  job_flow_tag = '0;
  logic [31:0]  job_largest_pn = '0;
  logic         job_pn_valid = 1'b0;
  logic         job_fallback = 1'b0;
  logic [127:0] job_key = '0;
  logic [127:0] job_hp = '0;
  logic [95:0]  job_iv = '0;
  logic [127:0] job_h = '0;

  logic         subkey_valid;
  logic         subkey_ready;
  logic [127:0] subkey_key = '0;
  logic         subkey_done;
  logic [127:0] subkey_h;

  logic         read_valid;
  logic         read_ready = 1'b0;
  logic [9:0]   read_address;
  logic [127:0] read_data = '0;
  logic         read_data_valid = 1'b0;

  logic         verdict_valid;
  logic [2:0]   verdict_slot;
  logic [5:0]   verdict_entry;
  logic         verdict_pass;
  logic [31:0]  verdict_pn;
  logic         verdict_fallback;

  logic         plain_valid;
  logic         plain_ready = 1'b0;
  logic         plain_buffer;
  logic [10:0]  plain_length;
  logic [5:0]   plain_entry;
  logic [31:0]  plain_flow_tag;
  logic         plain_release = 1'b0;
  logic         plain_release_buffer = 1'b0;

  logic         staging_read_valid = 1'b0;
  logic         staging_read_ready;
  logic [7:0]   staging_read_address = '0;
  logic [127:0] staging_read_data;
  logic         staging_read_data_valid;

  logic         event_tag_fail;

  qid_lane dut (.*);

  always #0.4705 clk = ~clk;

  integer failures = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic fail(input string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    failures++;
  endtask

  // ---------------------------------------------------------------------------
  // Reference AES-128 (FIPS 197) and GHASH (NIST SP 800-38D)
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    /*verilator no_inline_task*/
    logic [7:0] product = 8'd0;
    logic [7:0] value = a;
    for (int index = 0; index < 8; index++) begin
      if (b[index]) product ^= value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // S-box from the inverse in GF(2^8), a^254, and the affine map (FIPS 197, 5.1.1)
  function automatic logic [7:0] sbox(input logic [7:0] a);
    /*verilator no_inline_task*/
    logic [7:0] inverse = 8'd1;
    logic [7:0] power = a;
    for (int index = 1; index < 8; index++) begin
      power = gf_multiply(power, power);
      inverse = gf_multiply(inverse, power);
    end
    return inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
         ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
    /*verilator no_inline_task*/
    logic [7:0] w [176];
    logic [7:0] s [16];
    logic [7:0] t [16];
    logic [7:0] temp [4];
    logic [7:0] rotated [4];
    logic [7:0] rcon = 8'h01;
    logic [127:0] result;
    for (int index = 0; index < 16; index++) w[index] = key[8*index +: 8];
    for (int word = 4; word < 44; word++) begin
      for (int index = 0; index < 4; index++) temp[index] = w[4*(word-1)+index];
      if (word % 4 == 0) begin
        for (int index = 0; index < 4; index++) rotated[index] = sbox(temp[(index+1)%4]);
        rotated[0] ^= rcon;
        temp = rotated;
        rcon = gf_multiply(rcon, 8'h02);
      end
      for (int index = 0; index < 4; index++) w[4*word+index] = w[4*(word-4)+index] ^ temp[index];
    end
    for (int index = 0; index < 16; index++) s[index] = block[8*index +: 8] ^ w[index];
    for (int round = 1; round <= 10; round++) begin
      for (int index = 0; index < 16; index++) s[index] = sbox(s[index]);
      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 4; row++)
          t[4*column+row] = s[4*((column+row)%4)+row];
      for (int column = 0; column < 4; column++) begin
        if (round != 10) begin
          s[4*column]   = gf_multiply(t[4*column], 2) ^ gf_multiply(t[4*column+1], 3) ^ t[4*column+2] ^ t[4*column+3];
          s[4*column+1] = t[4*column] ^ gf_multiply(t[4*column+1], 2) ^ gf_multiply(t[4*column+2], 3) ^ t[4*column+3];
          s[4*column+2] = t[4*column] ^ t[4*column+1] ^ gf_multiply(t[4*column+2], 2) ^ gf_multiply(t[4*column+3], 3);
          s[4*column+3] = gf_multiply(t[4*column], 3) ^ t[4*column+1] ^ t[4*column+2] ^ gf_multiply(t[4*column+3], 2);
        end else begin
          for (int row = 0; row < 4; row++) s[4*column+row] = t[4*column+row];
        end
      end
      for (int index = 0; index < 16; index++) s[index] ^= w[16*round+index];
    end
    for (int index = 0; index < 16; index++) result[8*index +: 8] = s[index];
    return result;
  endfunction

  // Byte 0 in bits 7:0 to a 128-bit number with byte 0 most significant
  function automatic logic [127:0] to_big(input logic [127:0] value);
    for (int index = 0; index < 16; index++) to_big[127-8*index -: 8] = value[8*index +: 8];
  endfunction

  // GCM multiplication, NIST SP 800-38D, algorithm 1 (big-endian operands)
  function automatic logic [127:0] gcm_multiply(input logic [127:0] x, input logic [127:0] y);
    /*verilator no_inline_task*/
    logic [127:0] z = 128'd0;
    logic [127:0] v = y;
    for (int index = 0; index < 128; index++) begin
      if (x[127-index]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  localparam int PACKETS = 64;

  logic [7:0]   wire_bytes [PACKETS][2048];
  logic [7:0]   plain [PACKETS][2048];
  int           packet_length [PACKETS];
  int           packet_pn_offset [PACKETS];
  int           plain_bytes [PACKETS];
  logic [2:0]   packet_slot [PACKETS];
  logic [5:0]   packet_entry [PACKETS];
  logic [31:0]  packet_flow_tag [PACKETS];
  logic [31:0]  packet_largest [PACKETS];
  logic         packet_pn_valid [PACKETS];
  logic         packet_fallback [PACKETS];
  logic [127:0] packet_key [PACKETS];
  logic [127:0] packet_hp [PACKETS];
  logic [95:0]  packet_iv [PACKETS];
  logic [31:0]  packet_pn [PACKETS];
  logic         packet_pass [PACKETS];
  int           packets_built = 0;

  logic [7:0] ingress [8][2048];

  // Builds a protected Initial: header, payload encrypted with AES-128-GCM,
  // then header protection (RFC 9001, sections 5.3 and 5.4)
  task automatic build_packet(input int id, input logic [159:0] dcid, input int dcid_length,
                              input int scid_length,
                              input int token_length, input int number_length, input int payload,
                              input logic [31:0] pn, input int sample_override,
                              input logic [127:0] sample_value);
    int position = 0;
    int length_field;
    int header_length;
    int blocks;
    logic [127:0] h;
    logic [127:0] j0;
    logic [127:0] counter;
    logic [127:0] stream;
    logic [127:0] hash;
    logic [127:0] data;
    logic [127:0] tag;
    logic [127:0] mask;
    logic [95:0]  nonce;

    wire_bytes[id][position++] = 8'hc0 | 8'(number_length - 1);
    wire_bytes[id][position++] = 8'h00;
    wire_bytes[id][position++] = 8'h00;
    wire_bytes[id][position++] = 8'h00;
    wire_bytes[id][position++] = 8'h01;
    wire_bytes[id][position++] = 8'(dcid_length);
    for (int index = 0; index < dcid_length; index++) wire_bytes[id][position++] = dcid[8*index +: 8];
    wire_bytes[id][position++] = 8'(scid_length);
    for (int index = 0; index < scid_length; index++) wire_bytes[id][position++] = 8'($urandom);
    if (token_length < 64) begin
      wire_bytes[id][position++] = 8'(token_length);
    end else begin
      wire_bytes[id][position++] = 8'h40 | 8'(token_length >> 8);
      wire_bytes[id][position++] = 8'(token_length);
    end
    for (int index = 0; index < token_length; index++) wire_bytes[id][position++] = 8'($urandom);
    length_field = number_length + payload + 16;
    wire_bytes[id][position++] = 8'h40 | 8'(length_field >> 8);
    wire_bytes[id][position++] = 8'(length_field);
    packet_pn_offset[id] = position;
    for (int index = 0; index < number_length; index++)
      wire_bytes[id][position++] = 8'(pn >> (8 * (number_length - 1 - index)));
    header_length = position;
    packet_length[id] = header_length + payload + 16;
    plain_bytes[id] = payload;
    packet_pn[id] = pn;

    // Nonce, J0 and payload
    nonce = packet_iv[id];
    for (int index = 0; index < 4; index++) nonce[8*(8+index) +: 8] ^= 8'(pn >> (8 * (3 - index)));
    h  = aes_encrypt(packet_key[id], 128'd0);
    j0 = {8'h01, 24'd0, nonce};
    blocks = (payload + 15) / 16;
    for (int index = 0; index < payload; index++) plain[id][index] = 8'($urandom);

    // A chosen sample is reached by choosing the first plaintext block
    if (sample_override != 0) begin
      counter = {8'h02, 24'd0, nonce};
      stream = aes_encrypt(packet_key[id], counter);
      for (int index = 0; index < 16; index++) plain[id][index] = sample_value[8*index +: 8] ^ stream[8*index +: 8];
    end

    hash = 128'd0;
    for (int index = 0; index < (header_length + 15) / 16; index++) begin
      data = 128'd0;
      for (int lane = 0; lane < 16; lane++)
        if (16 * index + lane < header_length) data[8*lane +: 8] = wire_bytes[id][16*index+lane];
      hash = gcm_multiply(hash ^ to_big(data), to_big(h));
    end
    for (int index = 0; index < blocks; index++) begin
      counter = {8'(index + 2), 24'd0, nonce};
      stream = aes_encrypt(packet_key[id], counter);
      data = 128'd0;
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * index + lane < payload) begin
          wire_bytes[id][header_length+16*index+lane] = plain[id][16*index+lane] ^ stream[8*lane +: 8];
          data[8*lane +: 8] = wire_bytes[id][header_length+16*index+lane];
        end
      end
      hash = gcm_multiply(hash ^ to_big(data), to_big(h));
    end
    hash = gcm_multiply(hash ^ {64'(header_length * 8), 64'(payload * 8)}, to_big(h));
    tag = to_big(aes_encrypt(packet_key[id], j0)) ^ hash;
    for (int index = 0; index < 16; index++) wire_bytes[id][header_length+payload+index] = tag[127-8*index -: 8];

    // Header protection
    for (int index = 0; index < 16; index++) data[8*index +: 8] = wire_bytes[id][packet_pn_offset[id]+4+index];
    mask = aes_encrypt(packet_hp[id], data);
    wire_bytes[id][0] ^= mask[7:0] & 8'h0f;
    for (int index = 0; index < number_length; index++) wire_bytes[id][packet_pn_offset[id]+index] ^= mask[8*(index+1) +: 8];
  endtask

  function automatic logic [31:0] expected_pn(input logic [31:0] truncated_value, input int number_length,
                                               input logic [31:0] largest, input logic pn_valid);
    longint expected = pn_valid ? longint'(largest) + 1 : 0;
    longint window = longint'(1) << (8 * number_length);
    longint half = window / 2;
    longint candidate = (expected & ~(window - 1)) | longint'(truncated_value);
    if (candidate <= expected - half && candidate < (longint'(1) << 62) - window) return 32'(candidate + window);
    if (candidate > expected + half && candidate >= window) return 32'(candidate - window);
    return 32'(candidate);
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress read port with random latency, returned in order
  // ---------------------------------------------------------------------------

  int read_ready_percent = 100;
  int latency_min = 4;
  int latency_max = 4;
  logic [9:0] return_address [$];
  int         return_cycle [$];
  int         last_return = 0;

  always @(posedge clk) begin
    #0.1;
    read_data_valid = 1'b0;
    if (return_cycle.size() != 0 && return_cycle[0] <= cycle) begin
      for (int index = 0; index < 16; index++)
        read_data[8*index +: 8] = ingress[return_address[0][9:7]][16*return_address[0][6:0]+index];
      read_data_valid = 1'b1;
      void'(return_address.pop_front());
      void'(return_cycle.pop_front());
    end
    read_ready = ($urandom % 100) < read_ready_percent;
  end

  always @(negedge clk) begin
    int due;
    if (read_valid & read_ready) begin
      due = cycle + latency_min + ($urandom % (latency_max - latency_min + 1));
      if (due <= last_return) due = last_return + 1;
      last_return = due;
      return_address.push_back(read_address);
      return_cycle.push_back(due);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame parser model: offers, staging reads, release
  // ---------------------------------------------------------------------------

  int      passed [$];
  int      plain_ready_percent = 100;
  int      staging_percent = 100;
  int      released = 0;

  initial begin
    int id;
    int words;
    int issued;
    int received;
    logic buffer;
    logic [127:0] word;
    wait (rst == 1'b0);
    forever begin
      tick();
      plain_release = 1'b0;
      plain_ready = ($urandom % 100) < plain_ready_percent;
      @(negedge clk);
      #0.01;
      if (plain_valid & plain_ready) begin
        if (passed.size() == 0) begin
          fail("plaintext offered with no passed packet");
          continue;
        end
        id = passed.pop_front();
        buffer = plain_buffer;
        if (plain_length != 11'(plain_bytes[id])) fail($sformatf("plain length %0d, expected %0d", plain_length, plain_bytes[id]));
        if (plain_entry != packet_entry[id]) fail("plain entry");
        if (plain_flow_tag != packet_flow_tag[id]) fail("plain flow tag");
        words = (plain_bytes[id] + 15) / 16;
        issued = 0;
        received = 0;
        tick();
        plain_ready = 1'b0;
        while (received < words) begin
          staging_read_valid = (issued < words) && (($urandom % 100) < staging_percent);
          staging_read_address = {buffer, 7'(issued)};
          @(negedge clk);
          if (staging_read_valid & staging_read_ready) issued++;
          if (staging_read_data_valid) begin
            word = staging_read_data;
            for (int index = 0; index < 16; index++) begin
              if (16 * received + index < plain_bytes[id] && word[8*index +: 8] !== plain[id][16*received+index]) begin
                fail($sformatf("plaintext byte %0d: %02x, expected %02x", 16 * received + index, word[8*index +: 8], plain[id][16*received+index]));
                break;
              end
            end
            received++;
          end
          tick();
        end
        staging_read_valid = 1'b0;
        repeat ($urandom % 4) tick();
        plain_release = 1'b1;
        plain_release_buffer = buffer;
        released++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hash-subkey jobs, offered as dispatch does, to a lane whose ready is high
  // ---------------------------------------------------------------------------

  logic         subkey_pending = 1'b0;
  logic [127:0] subkey_expected = '0;
  logic         subkey_running = 1'b0;
  int           subkey_raised = 0;
  int           subkey_taken = 0;
  int           subkey_count = 0;
  int           subkey_worst = 0;

  assign subkey_valid = subkey_pending & subkey_ready;

  initial begin
    forever begin
      @(negedge clk);
      if (subkey_done) begin
        if (!subkey_running) fail("subkey result with no job");
        if (subkey_h !== subkey_expected) fail("subkey result");
        if (cycle - subkey_raised > subkey_worst) subkey_worst = cycle - subkey_raised;
        subkey_running = 1'b0;
        subkey_count++;
      end
      if (subkey_valid) begin
        subkey_running  = 1'b1;
        subkey_expected = aes_encrypt(subkey_key, 128'd0);
        subkey_taken    = cycle;
        @(posedge clk);
        #0.1;
        subkey_pending = 1'b0;
      end
    end
  end

  task automatic request_subkey();
    wait (!subkey_pending && !subkey_running);
    #0.2;
    subkey_key = {$urandom, $urandom, $urandom, $urandom};
    subkey_pending = 1'b1;
    subkey_raised = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Jobs and verdicts
  // ---------------------------------------------------------------------------

  int      expected_verdicts [$];
  int      verdict_count = 0;
  int      tag_fail_count = 0;
  int      job_start = 0;
  int      last_verdict_cycle = 0;

  always @(negedge clk) begin
    int id;
    if (event_tag_fail) tag_fail_count++;
    if (verdict_valid) begin
      last_verdict_cycle = cycle;
      verdict_count++;
      if (expected_verdicts.size() == 0) begin
        fail("verdict with no job");
      end else begin
        id = expected_verdicts.pop_front();
        if (verdict_pass !== packet_pass[id]) fail($sformatf("verdict pass %0b, expected %0b", verdict_pass, packet_pass[id]));
        // A corrupted tag can lie under the header-protection sample
        if (packet_pass[id] && verdict_pn !== packet_pn[id]) fail($sformatf("verdict pn %0d, expected %0d", verdict_pn, packet_pn[id]));
        if (verdict_slot !== packet_slot[id]) fail("verdict slot");
        if (verdict_entry !== packet_entry[id]) fail("verdict entry");
        if (verdict_fallback !== packet_fallback[id]) fail("verdict fallback");
        if (event_tag_fail !== (!packet_pass[id] && !packet_fallback[id])) fail("tag fail event");
        if (packet_pass[id]) passed.push_back(id);
      end
    end
  end

  task automatic send_job(input int id);
    tick();
    job_slot       = packet_slot[id];
    job_entry      = packet_entry[id];
    job_pn_offset  = 11'(packet_pn_offset[id]);
    job_end        = 12'(packet_length[id]);
    job_flow_tag   = packet_flow_tag[id];
    job_largest_pn = packet_largest[id];
    job_pn_valid   = packet_pn_valid[id];
    job_fallback   = packet_fallback[id];
    job_key        = packet_key[id];
    job_hp         = packet_hp[id];
    job_iv         = packet_iv[id];
    job_h          = aes_encrypt(packet_key[id], 128'd0);
    job_valid      = 1'b1;
    expected_verdicts.push_back(id);
    forever begin
      @(negedge clk);
      if (job_ready) break;
    end
    // The previous packet has had its verdict, so its slot may be reused
    for (int index = 0; index < 2048; index++) ingress[packet_slot[id]][index] = wire_bytes[id][index];
    tick();
    job_start = cycle;
    job_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic check_references();
    logic [127:0] result;
    logic [127:0] hash;
    logic [127:0] h;

    // FIPS 197, appendix C.1
    result = aes_encrypt(128'h0f0e0d0c0b0a09080706050403020100, 128'hffeeddccbbaa99887766554433221100);
    if (to_big(result) !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) fail("reference AES, FIPS 197 C.1");

    // GCM specification (McGrew and Viega), test case 2: zero key and IV
    h = to_big(aes_encrypt(128'd0, 128'd0));
    if (h !== 128'h66e94bd4ef8a2c3b884cfa59ca342b2e) fail("reference hash subkey");
    result = to_big(aes_encrypt(128'd0, {8'h02, 120'd0}));
    if (result !== 128'h0388dace60b6a392f328c2b971b2fe78) fail("reference counter block");
    hash = gcm_multiply(result, h);
    hash = gcm_multiply(hash ^ {64'd0, 64'd128}, h);
    if ((hash ^ to_big(aes_encrypt(128'd0, {8'h01, 120'd0}))) !== 128'hab6e47d42cec13bdf53a67b21257bddf) fail("reference GCM tag");

    // GCM specification test case 4: 20 bytes of AAD, 60 bytes of plaintext
    begin
      logic [127:0] key = to_little(128'hfeffe9928665731c6d6a8f9467308308);
      logic [95:0]  iv = 96'(to_little({96'hcafebabefacedbaddecaf888, 32'd0}));
      logic [511:0] plain_text = 512'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b3900000000;
      logic [255:0] aad = 256'hfeedfacedeadbeeffeedfacedeadbeefabaddad2000000000000000000000000;
      logic [127:0] block;
      h = to_big(aes_encrypt(key, 128'd0));
      hash = gcm_multiply(aad[255:128], h);
      hash = gcm_multiply(hash ^ aad[127:0], h);
      for (int index = 0; index < 4; index++) begin
        block = plain_text[511-128*index -: 128] ^ to_big(aes_encrypt(key, {8'(index + 2), 24'd0, iv}));
        if (index == 3) block[31:0] = 32'd0;
        hash = gcm_multiply(hash ^ block, h);
      end
      hash = gcm_multiply(hash ^ {64'd160, 64'd480}, h);
      if ((hash ^ to_big(aes_encrypt(key, {8'h01, 24'd0, iv}))) !== 128'h5bc94fbc3221a5db94fae95ae7121a47) fail("reference GCM tag with AAD");
    end

    // RFC 9001, appendix A.2: header-protection mask of the client Initial
    result = aes_encrypt(to_little(128'h9f50449e04a0e810283a1e9933adedd2), to_little(128'hd1b1c98dd7689fb8ec11d242b123dc9b));
    if (to_big(result) >> 88 !== 40'h437b9aec36) fail("reference header-protection mask");
  endtask

  function automatic logic [127:0] to_little(input logic [127:0] value);
    return to_big(value);
  endfunction

  // RFC 9001, appendix A.2: keys, header and sample of the client Initial,
  // 1,200 bytes, packet number 2 in four bytes, no largest number held.
  task automatic rfc_packet(input int id);
    logic [175:0] protected_value = 176'hc000000001088394c8f03e5157080000449e7b9aec34;
    packet_key[id] = to_little(128'h1f369613dd76d5467730efcbe3b1a22d);
    packet_hp[id]  = to_little(128'h9f50449e04a0e810283a1e9933adedd2);
    packet_iv[id]  = 96'(to_little({96'hfa044b2f42a3fd3b46fb255c, 32'd0}) );
    packet_slot[id] = 3'd5;
    packet_entry[id] = 6'd17;
    packet_flow_tag[id] = 32'hcafe0001;
    packet_largest[id] = 32'd0;
    packet_pn_valid[id] = 1'b0;
    packet_fallback[id] = 1'b0;
    packet_pass[id] = 1'b1;
    build_packet(id, 160'h0857513ef0c89483, 8, 0, 0, 4, 1162, 32'd2, 1,
                 to_little(128'hd1b1c98dd7689fb8ec11d242b123dc9b));
    for (int index = 0; index < 22; index++) begin
      if (wire_bytes[id][index] !== protected_value[175-8*index -: 8]) begin
        fail($sformatf("protected header byte %0d", index));
      end
    end
  endtask

  task automatic random_packet(input int id, input logic corrupt, input logic fallback_flag);
    int dcid_length = $urandom % 21;
    int scid_length = $urandom % 21;
    int token_length = ($urandom % 4 == 0) ? ($urandom % 300) : 0;
    int number_length = 1 + $urandom % 4;
    int header_size = 7 + dcid_length + scid_length + (token_length < 64 ? 1 : 2) + token_length + 2 + number_length;
    int room = 2048 - header_size - 16;
    int payload;
    logic [31:0] truncated_value;
    logic [31:0] pn;
    int corrupt_byte;
    int corrupt_bit;
    int choice = $urandom % 5;
    int order = $urandom % 3;
    unique case (choice)
      0: payload = $urandom % 17;
      1: payload = $urandom % 100;
      2: payload = room;
      default: payload = $urandom % (room + 1);
    endcase
    // Header protection needs 4 bytes of packet number and sample past the number
    if (number_length + payload + 16 < 20) payload = 20 - 16 - number_length;
    packet_key[id] = {$urandom, $urandom, $urandom, $urandom};
    packet_hp[id] = {$urandom, $urandom, $urandom, $urandom};
    packet_iv[id] = {$urandom, $urandom, $urandom};
    packet_slot[id] = 3'($urandom);
    packet_entry[id] = 6'($urandom);
    packet_flow_tag[id] = $urandom;
    packet_pn_valid[id] = 1'($urandom);
    unique case (order)
      0:       packet_largest[id] = $urandom % 300;
      1:       packet_largest[id] = $urandom % 70000;
      default: packet_largest[id] = $urandom % 32'h8000_0000;
    endcase
    packet_fallback[id] = fallback_flag;
    packet_pass[id] = !corrupt;
    truncated_value = {$urandom} & ((number_length == 4) ? 32'hffffffff : ((32'd1 << (8 * number_length)) - 1));
    if ($urandom % 2) truncated_value = (packet_largest[id] + 1 + ($urandom % 5) - 2) & ((number_length == 4) ? 32'hffffffff : ((32'd1 << (8 * number_length)) - 1));
    pn = expected_pn(truncated_value, number_length, packet_largest[id], packet_pn_valid[id]);
    build_packet(id, {$urandom, $urandom, $urandom, $urandom, $urandom}, dcid_length, scid_length,
                 token_length, number_length, payload, pn, 0, 128'd0);
    // Index and bit are drawn first; an index with $urandom inside a compound
    // assignment may be evaluated twice.
    if (corrupt) begin
      corrupt_byte = packet_length[id] - 1 - ($urandom % 16);
      corrupt_bit = $urandom % 8;
      wire_bytes[id][corrupt_byte] ^= 8'(1 << corrupt_bit);
    end
  endtask

  task automatic wait_idle();
    int limit = cycle + 20000;
    while ((expected_verdicts.size() != 0 || passed.size() != 0 || plain_valid) && cycle < limit) tick();
    repeat (10) tick();
  endtask

  // Background subkey requests while subkey_spacing is not zero
  int subkey_spacing = 0;

  initial begin
    forever begin
      tick();
      if (subkey_spacing != 0) begin
        repeat (subkey_spacing / 4 + $urandom % subkey_spacing) tick();
        if (subkey_spacing != 0) request_subkey();
      end
    end
  end

  function automatic int new_packet();
    return packets_built++;
  endfunction

  initial begin
    int id;
    int cycles_1200;

    check_references();

    repeat (5) tick();
    rst = 1'b0;
    repeat (3) tick();

    // 1,200-byte client Initial with the keys of RFC 9001, appendix A.2
    id = new_packet();
    rfc_packet(id);
    send_job(id);
    wait (verdict_count == 1);
    cycles_1200 = last_verdict_cycle - job_start;
    $display("FIGURE cycles %0d", cycles_1200);
    $display("1200-byte packet: %0d cycles from job to verdict", cycles_1200);
    wait_idle();

    // Back-to-back packets with fixed latency
    for (int index = 0; index < 6; index++) begin
      id = new_packet();
      random_packet(id, 1'b0, 1'b0);
      send_job(id);
    end
    wait_idle();

    // Corrupted tags, with and without the flow-tag fallback
    id = new_packet();
    random_packet(id, 1'b1, 1'b0);
    send_job(id);
    id = new_packet();
    random_packet(id, 1'b1, 1'b1);
    send_job(id);
    id = new_packet();
    random_packet(id, 1'b0, 1'b1);
    send_job(id);
    wait_idle();
    if (tag_fail_count != 1) fail($sformatf("tag fail events %0d, expected 1", tag_fail_count));

    // Reset in the middle of a packet: no verdict, ports closed during reset,
    // and a job accepted in the first cycle after it
    id = new_packet();
    do random_packet(id, 1'b0, 1'b0); while (plain_bytes[id] < 600);
    send_job(id);
    repeat (150) tick();
    rst = 1'b1;
    void'(expected_verdicts.pop_back());
    repeat (4) begin
      @(negedge clk);
      if (job_ready | subkey_ready | staging_read_ready) fail("port ready during reset");
      tick();
    end
    return_address.delete();
    return_cycle.delete();
    last_return = 0;
    rst = 1'b0;
    verdict_count++;  // the aborted packet is settled without a verdict
    @(negedge clk);
    if (!job_ready) fail("job not accepted in the first cycle after reset");
    id = new_packet();
    random_packet(id, 1'b0, 1'b0);
    send_job(id);
    wait_idle();

    // Subkey jobs: idle lane, then in the middle of packets
    request_subkey();
    wait (subkey_count == 1);
    subkey_spacing = 300;
    for (int index = 0; index < 8; index++) begin
      id = new_packet();
      random_packet(id, 1'b0, 1'b0);
      send_job(id);
    end
    wait_idle();
    subkey_spacing = 0;
    wait (!subkey_pending && !subkey_running);
    $display("subkey wait, worst case: %0d cycles from request to result", subkey_worst);
    if (subkey_count < 4) fail($sformatf("only %0d subkey jobs ran", subkey_count));

    // Random traffic: latency, stalls on every port, subkeys, failures
    latency_min = 2;
    latency_max = 12;
    read_ready_percent = 60;
    plain_ready_percent = 30;
    staging_percent = 70;
    subkey_spacing = 800;
    for (int index = 0; index < 30; index++) begin
      id = new_packet();
      random_packet(id, ($urandom % 6) == 0, 1'($urandom % 3 == 0));
      send_job(id);
    end
    wait_idle();
    subkey_spacing = 0;
    wait (!subkey_pending && !subkey_running);

    $display("%0d verdicts, %0d subkeys (worst wait %0d cycles), %0d tag failures counted", verdict_count, subkey_count, subkey_worst, tag_fail_count);
    if (verdict_count != packets_built) fail("verdicts missing");
    if (failures == 0) $display("PASS");
    else $display("FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
