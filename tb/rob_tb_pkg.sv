//------------------------------------------------------------------------------
// rob_tb_pkg.sv
// Packet builder, host memory and reference model
//------------------------------------------------------------------------------

`timescale 1ns/1ps

package rob_tb_pkg;

  //----------------------------------------------------------------------------
  // Sizes, event codes and opcodes
  //----------------------------------------------------------------------------

  localparam int QP_COUNT             = 512;
  localparam int MAX_BEATS            = 72;
  localparam int PSN_MASK             = 32'h00FF_FFFF;
  localparam int CLASSIFY_CYCLES      = 5;
  localparam int EVENT_LATENCY        = 5;
  localparam int EVENT_LATENCY_WAITED = 7;
  localparam int MAX_PRINTED          = 40;

  localparam logic [7:0] EVT_NAK_WINDOW   = 8'h01;
  localparam logic [7:0] EVT_NAK_RESERVED = 8'h02;
  localparam logic [7:0] EVT_NAK_POOL     = 8'h03;
  localparam logic [7:0] EVT_DUPLICATE    = 8'h04;
  localparam logic [7:0] EVT_ICRC_ERROR   = 8'h05;
  localparam logic [7:0] EVT_LENGTH_ERROR = 8'h06;
  localparam logic [7:0] EVT_QP_DISABLED  = 8'h07;
  localparam logic [7:0] EVT_CFG_ACK      = 8'h10;
  localparam logic [7:0] EVT_CFG_DATA     = 8'h11;
  localparam logic [7:0] EVT_CFG_BAD      = 8'h12;

  localparam logic [7:0] OP_NOP       = 8'h00;
  localparam logic [7:0] OP_CTX_WRITE = 8'h01;
  localparam logic [7:0] OP_CTX_READ  = 8'h02;
  localparam logic [7:0] OP_BMP_WRITE = 8'h03;
  localparam logic [7:0] OP_BMP_READ  = 8'h04;
  localparam logic [7:0] OP_LIM_WRITE = 8'h05;
  localparam logic [7:0] OP_LIM_READ  = 8'h06;

  localparam logic [15:0] POOL_SIZE_RESET  = 16'd4096;
  localparam logic [15:0] HIGH_WATER_RESET = 16'd3072;
  localparam logic [15:0] SHARE_RESET      = 16'd64;

  typedef struct packed {
    logic [51:0] place;
    logic [39:0] ring;
    logic [8:0]  staged;
    logic [2:0]  size;
    logic [23:0] epsn;
  } rob_context_t;

  typedef struct {
    logic [7:0]   opcode;
    logic [7:0]   index;
    logic [8:0]   qpn;
    logic [127:0] data;
  } rob_command_t;

  function automatic string code_name(logic [7:0] code);
    case (code)
      EVT_NAK_WINDOW:   return "NAK_WINDOW";
      EVT_NAK_RESERVED: return "NAK_RESERVED";
      EVT_NAK_POOL:     return "NAK_POOL";
      EVT_DUPLICATE:    return "DUPLICATE";
      EVT_ICRC_ERROR:   return "ICRC_ERROR";
      EVT_LENGTH_ERROR: return "LENGTH_ERROR";
      EVT_QP_DISABLED:  return "QP_DISABLED";
      EVT_CFG_ACK:      return "CFG_ACK";
      EVT_CFG_DATA:     return "CFG_DATA";
      EVT_CFG_BAD:      return "CFG_BAD";
      default:          return $sformatf("code 0x%02h", code);
    endcase
  endfunction

  //----------------------------------------------------------------------------
  // Check log
  //----------------------------------------------------------------------------

  class rob_log;
    static int    errors      = 0;
    static string first_error = "";

    static function void fail(string text);
      if (errors == 0)
        first_error = text;
      errors++;
      if (errors <= MAX_PRINTED)
        $display("ERROR %0.3f ns: %s", $realtime, text);
      else if (errors == MAX_PRINTED + 1)
        $display("ERROR %0.3f ns: further errors are counted, not printed", $realtime);
    endfunction

    static function void note(string text);
      $display("%0.3f ns: %s", $realtime, text);
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Random source
  //----------------------------------------------------------------------------

  // The bench draws from its own generators, so a run repeats exactly in any
  // simulator and is independent of how $urandom is seeded.
  class rob_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
      void'(word());
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction

    function logic [127:0] wide128();
      return {word(), word(), word(), word()};
    endfunction

    function logic [511:0] wide512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // ICRC
  //----------------------------------------------------------------------------

  function automatic logic [31:0] crc32_step(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  function automatic bit icrc_variant(int index);
    return index == 1 || index == 8 || index == 10 || index == 11 ||
           index == 26 || index == 27 || index == 32;
  endfunction

  // ICRC over packet bytes 0 .. count-1 with the variant fields masked
  function automatic logic [31:0] icrc_of(ref byte unsigned data[$], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++)
      crc = crc32_step(crc, 8'hFF);
    for (int i = 0; i < count; i++)
      crc = crc32_step(crc, icrc_variant(i) ? 8'hFF : data[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] icrc_carried(ref byte unsigned data[$]);
    int total;
    total = data.size();
    return {data[total-1], data[total-2], data[total-3], data[total-4]};
  endfunction

  function automatic bit icrc_good(ref byte unsigned data[$]);
    if (data.size() < 4)
      return 0;
    return icrc_of(data, data.size() - 4) == icrc_carried(data);
  endfunction

  function automatic void icrc_seal(ref byte unsigned data[$]);
    logic [31:0] icrc;
    int          total;
    total = data.size();
    icrc  = icrc_of(data, total - 4);
    for (int i = 0; i < 4; i++)
      data[total-4+i] = icrc[8*i +: 8];
  endfunction

  //----------------------------------------------------------------------------
  // Packets
  //----------------------------------------------------------------------------

  class rob_packet;
    byte unsigned data[$];
    int           qpn;
    int           psn;
    int           hlen;
    bit           is_config;
    int           gap;
    bit           pattern;
    int           pattern_length;
    int           id;
    string        label;
    bit           waited;
    longint       accepted_cycle;
    longint       first_beat_cycle;
    longint       last_beat_cycle;
    real          first_beat_time;
    real          last_beat_time;

    function new();
      qpn = 0; psn = 0; hlen = 40; is_config = 0; gap = 0; pattern = 0;
      pattern_length = 0; id = 0; label = ""; waited = 0;
      accepted_cycle = -1; first_beat_cycle = -1; last_beat_cycle = -1;
      first_beat_time = 0.0; last_beat_time = 0.0;
    endfunction

    function int size();
      return pattern ? hlen + pattern_length + 4 : data.size();
    endfunction

    function int beats();
      return (size() + 63) / 64;
    endfunction

    function int payload_length();
      return size() - hlen - 4;
    endfunction

    function string name();
      if (is_config)
        return $sformatf("config packet %0d", id);
      return $sformatf("QP %0d PSN 0x%06h", qpn, psn);
    endfunction
  endclass

  // IPv4, UDP and BTH (and RETH for hlen 56) for a packet of total bytes
  function automatic void header_bytes(ref byte unsigned data[$], input int qpn, input int psn,
                                       input int hlen, input int total);
    logic [15:0] udp_length;
    data.delete();
    udp_length = 16'(total - 20);

    // IPv4
    data.push_back(8'h45);
    data.push_back(8'h02);
    data.push_back(8'(total >> 8));
    data.push_back(8'(total));
    data.push_back(8'(psn >> 8));
    data.push_back(8'(psn));
    data.push_back(8'h40);
    data.push_back(8'h00);
    data.push_back(8'd64);
    data.push_back(8'd17);
    data.push_back(8'h5A);
    data.push_back(8'hA5);
    data.push_back(8'd10);
    data.push_back(8'd1);
    data.push_back(8'(qpn >> 8));
    data.push_back(8'(qpn));
    data.push_back(8'd10);
    data.push_back(8'd2);
    data.push_back(8'd0);
    data.push_back(8'd1);

    // UDP
    data.push_back(8'hC0);
    data.push_back(8'(qpn));
    data.push_back(8'h12);
    data.push_back(8'hB7);
    data.push_back(udp_length[15:8]);
    data.push_back(udp_length[7:0]);
    data.push_back(8'h00);
    data.push_back(8'h00);

    // BTH
    data.push_back(hlen == 56 ? 8'h0A : 8'h04);
    data.push_back(8'h40);
    data.push_back(8'hFF);
    data.push_back(8'hFF);
    data.push_back(8'h00);
    data.push_back(8'h00);
    data.push_back(8'(qpn >> 8));
    data.push_back(8'(qpn));
    data.push_back(8'h80);
    data.push_back(8'(psn >> 16));
    data.push_back(8'(psn >> 8));
    data.push_back(8'(psn));

    // RETH
    for (int i = 40; i < hlen; i++)
      data.push_back(8'(i * 37 + psn));
  endfunction

  function automatic rob_packet data_packet(int qpn, int psn, int hlen, ref byte unsigned payload[$]);
    rob_packet packet;
    int        total;
    packet      = new();
    packet.qpn  = qpn;
    packet.psn  = psn & PSN_MASK;
    packet.hlen = hlen;
    total       = hlen + payload.size() + 4;
    header_bytes(packet.data, qpn, packet.psn, hlen, total);
    foreach (payload[i])
      packet.data.push_back(payload[i]);
    repeat (4)
      packet.data.push_back(8'h00);
    icrc_seal(packet.data);
    return packet;
  endfunction

  function automatic rob_packet random_packet(rob_random random, int qpn, int psn, int length, int hlen = 40);
    byte unsigned payload[$];
    for (int i = 0; i < length; i++)
      payload.push_back(8'(random.word()));
    return data_packet(qpn, psn, hlen, payload);
  endfunction

  // A packet of total bytes shorter than its headers and ICRC, with a good ICRC
  function automatic rob_packet short_packet(int qpn, int psn, int hlen, int total);
    rob_packet packet;
    byte unsigned header[$];
    packet      = new();
    packet.qpn  = qpn;
    packet.psn  = psn & PSN_MASK;
    packet.hlen = hlen;
    header_bytes(header, qpn, packet.psn, hlen, total);
    for (int i = 0; i < total - 4; i++)
      packet.data.push_back(header[i]);
    repeat (4)
      packet.data.push_back(8'h00);
    icrc_seal(packet.data);
    return packet;
  endfunction

  // Flip one bit outside the variant fields; the ICRC no longer matches
  function automatic void corrupt(rob_packet packet, rob_random random);
    int index;
    do
      index = random.range(0, packet.data.size() - 1);
    while (icrc_variant(index));
    packet.data[index] ^= 8'(1 << random.range(0, 7));
  endfunction

  // Change every variant field; the ICRC must still match
  function automatic void touch_variant_fields(rob_packet packet, rob_random random);
    int positions[7] = '{1, 8, 10, 11, 26, 27, 32};
    foreach (positions[i])
      if (positions[i] < packet.data.size() - 4)
        packet.data[positions[i]] = 8'(random.word());
  endfunction

  //----------------------------------------------------------------------------
  // Configuration commands
  //----------------------------------------------------------------------------

  function automatic rob_command_t command(logic [7:0] opcode, logic [7:0] index, int qpn, logic [127:0] data);
    rob_command_t value;
    value.opcode = opcode;
    value.index  = index;
    value.qpn    = 9'(qpn);
    value.data   = data;
    return value;
  endfunction

  function automatic void command_bytes(ref byte unsigned out[$], input rob_command_t value);
    logic [255:0] word;
    word          = '0;
    word[7:0]     = value.opcode;
    word[15:8]    = value.index;
    word[24:16]   = value.qpn;
    word[191:64]  = value.data;
    for (int i = 0; i < 32; i++)
      out.push_back(word[8*i +: 8]);
  endfunction

  function automatic rob_packet config_packet(ref rob_command_t commands[$], input int trailing = 0);
    byte unsigned payload[$];
    rob_packet    packet;
    foreach (commands[i])
      command_bytes(payload, commands[i]);
    for (int i = 0; i < trailing; i++)
      payload.push_back(8'(8'h5C + i));
    packet           = data_packet(0, 0, 40, payload);
    packet.is_config = 1;
    return packet;
  endfunction

  function automatic logic [191:0] event_word(logic [7:0] code, logic [7:0] opcode, logic [7:0] index,
                                              int qpn, logic [127:0] body);
    logic [191:0] word;
    word         = '0;
    word[7:0]    = code;
    word[15:8]   = opcode;
    word[23:16]  = index;
    word[40:32]  = 9'(qpn);
    word[191:64] = body;
    return word;
  endfunction

  function automatic logic [127:0] packet_body(int psn, logic [23:0] epsn);
    logic [127:0] body;
    body        = '0;
    body[23:0]  = 24'(psn);
    body[55:32] = epsn;
    return body;
  endfunction

  //----------------------------------------------------------------------------
  // Host memory
  //----------------------------------------------------------------------------

  class rob_host;
    byte unsigned memory[longint unsigned];

    function void copy(longint unsigned source, longint unsigned destination, int length);
      byte unsigned snapshot[$];
      bit           present[$];
      for (int i = 0; i < length; i++) begin
        present.push_back(memory.exists(source + i));
        snapshot.push_back(memory.exists(source + i) ? memory[source + i] : 8'h00);
      end
      for (int i = 0; i < length; i++)
        if (present[i])
          memory[destination + i] = snapshot[i];
        else if (memory.exists(destination + i))
          memory.delete(destination + i);
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Ready patterns
  //----------------------------------------------------------------------------

  class rob_ready;
    int percent;
    int burst;
    bit hold_low;
    int run_left;
    bit run_value;
    int pulses;

    function new();
      percent = 100; burst = 0; hold_low = 0; run_left = 0; run_value = 1; pulses = 0;
    endfunction

    function void set(int percent_value, int burst_value = 0);
      percent  = percent_value;
      burst    = burst_value;
      hold_low = 0;
      run_left = 0;
    endfunction

    // A pulse raises ready for one edge even while it is held low
    function bit next(rob_random random);
      if (pulses > 0) begin
        pulses--;
        return 1;
      end
      if (hold_low)
        return 0;
      if (percent >= 100)
        return 1;
      if (burst == 0)
        return random.chance(percent);
      if (run_left == 0) begin
        run_value = random.chance(percent);
        run_left  = random.range(1, burst);
      end
      run_left--;
      return run_value;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Expected outputs
  //----------------------------------------------------------------------------

  class rob_delivery;
    longint unsigned address;
    byte unsigned    payload[$];
    int              qpn;
    int              psn;
  endclass

  class rob_write;
    longint unsigned address;
    int              length;
    int              qpn;
    int              psn;
    bit              placement;
    longint          accepted_cycle;
    byte unsigned    payload[$];
  endclass

  class rob_job;
    int qpn;
    int first_slot;
    int count;
    int commands_left;

    function bit holds(int slot);
      return ((slot - first_slot + 256) % 256) < count;
    endfunction
  endclass

  class rob_copy;
    longint unsigned source;
    longint unsigned destination;
    int              count;
    int              size;
    int              qpn;
    int              psn;
    rob_job          job;
    rob_delivery     deliveries[$];
  endclass

  class rob_reply;
    logic [191:0] word;
    string        label;
    longint       accepted_cycle;
    int           bound;
  endclass

  // A drop that a copy accepted inside the classify window could have
  // reversed. Such an outcome is not decided by the interface, so a test that
  // produces one is a bench fault and is reported as such.
  class rob_fence;
    string  label;
    longint deadline;
    rob_job job;
    int     flip;
    int     seen;
  endclass

  //----------------------------------------------------------------------------
  // Reference model and scoreboard
  //----------------------------------------------------------------------------

  class rob_model;
    rob_host      host;
    rob_context_t contexts [QP_COUNT];
    logic [255:0] bitmap [QP_COUNT];
    rob_packet    staged [int];
    logic [15:0]  limit [3];
    int           occupancy;
    rob_job       jobs[$];
    rob_fence     fences[$];
    rob_packet    pending[$];
    rob_write     writes[$];
    rob_write     write_data[$];
    rob_write     landing[$];
    rob_copy      copies[$];
    rob_reply     replies[$];
    rob_delivery  delivered[$];
    int           outcome [string];
    int           header_count;
    int           write_count;
    int           copy_count;
    int           event_count;
    int           landed_count;
    int           max_latency;
    int           max_event_latency;
    int           event_latency_count [2];

    function new(rob_host host_handle);
      host = host_handle;
      clear();
      max_latency         = 0;
      max_event_latency   = 0;
      event_latency_count = '{0, 0};
    endfunction

    //--------------------------------------------------------------------------
    // State after a core reset
    //--------------------------------------------------------------------------

    function void clear();
      foreach (contexts[i]) begin
        contexts[i] = '0;
        bitmap[i]   = '0;
      end
      staged.delete();
      limit[0]  = POOL_SIZE_RESET;
      limit[1]  = HIGH_WATER_RESET;
      limit[2]  = SHARE_RESET;
      occupancy = 0;
      jobs.delete();
      fences.delete();
      pending.delete();
      writes.delete();
      write_data.delete();
      landing.delete();
      copies.delete();
      replies.delete();
    endfunction

    function int slot_bytes(int qpn);
      return 32 << contexts[qpn].size;
    endfunction

    function bit idle(bit ignore_copies);
      return pending.size() == 0 && writes.size() == 0 && write_data.size() == 0 &&
             landing.size() == 0 && replies.size() == 0 && (ignore_copies || copies.size() == 0);
    endfunction

    function void count_outcome(string name);
      if (outcome.exists(name))
        outcome[name]++;
      else
        outcome[name] = 1;
    endfunction

    //--------------------------------------------------------------------------
    // Headers in stream order
    //--------------------------------------------------------------------------

    function void header(rob_packet packet);
      header_count++;
      pending.push_back(packet);
    endfunction

    // Called once per cycle after every handshake of the cycle is recorded,
    // so the occupancy and reservations seen by a header include exactly the
    // copies accepted up to its own handshake.
    function void step(longint cycle);
      while (pending.size() > 0) begin
        rob_packet packet;
        packet = pending.pop_front();
        if (packet.is_config)
          configuration(packet);
        else
          classify(packet);
      end
      while (fences.size() > 0 && fences[0].deadline < cycle)
        void'(fences.pop_front());
    endfunction

    function rob_reply expect_reply(logic [191:0] word, string label);
      rob_reply reply;
      reply       = new();
      reply.word  = word;
      reply.label = label;
      reply.bound = 0;
      replies.push_back(reply);
      return reply;
    endfunction

    // The latency bound applies only where every earlier event has already
    // left, so the event queue is empty and its output free at Command
    function void drop(rob_packet packet, logic [7:0] code, logic [23:0] epsn);
      rob_reply reply;
      bit       measured;
      measured = replies.size() == 0;
      count_outcome(code_name(code));
      reply = expect_reply(event_word(code, 8'h00, 8'h00, packet.qpn, packet_body(packet.psn, epsn)),
                           $sformatf("%s of %s", code_name(code), packet.name()));
      if (measured) begin
        reply.accepted_cycle = packet.accepted_cycle;
        reply.bound          = packet.waited ? EVENT_LATENCY_WAITED : EVENT_LATENCY;
      end
    endfunction

    function void expect_write(rob_packet packet, longint unsigned address, bit placement);
      rob_write write;
      write                = new();
      write.address        = address;
      write.length         = packet.payload_length();
      write.qpn            = packet.qpn;
      write.psn            = packet.psn;
      write.placement      = placement;
      write.accepted_cycle = packet.accepted_cycle;
      for (int i = 0; i < write.length; i++)
        write.payload.push_back(packet.data[packet.hlen + i]);
      writes.push_back(write);
      write_data.push_back(write);
    endfunction

    function bit pool_drops(int level, int qp_staged);
      return level >= int'(limit[0]) || (level >= int'(limit[1]) && qp_staged >= int'(limit[2]));
    endfunction

    function void classify(rob_packet packet);
      rob_context_t ctx;
      int           qpn;
      int           total;
      int           length;
      int           offset;
      qpn    = packet.qpn;
      ctx    = contexts[qpn];
      total  = packet.data.size();
      length = total - packet.hlen - 4;

      // Verdict and length drops report ePSN 0, as no context is used
      if (packet.beats() > MAX_BEATS) begin
        drop(packet, EVT_LENGTH_ERROR, 24'd0);
        return;
      end
      if (!icrc_good(packet.data)) begin
        drop(packet, EVT_ICRC_ERROR, 24'd0);
        return;
      end
      if (total < packet.hlen + 4) begin
        drop(packet, EVT_LENGTH_ERROR, 24'd0);
        return;
      end
      if (ctx.size == 0) begin
        drop(packet, EVT_QP_DISABLED, ctx.epsn);
        return;
      end
      if (length > slot_bytes(qpn)) begin
        drop(packet, EVT_LENGTH_ERROR, ctx.epsn);
        return;
      end

      offset = (packet.psn - int'(ctx.epsn)) & PSN_MASK;
      if (offset == 0)
        in_order(packet);
      else if (offset < 256)
        in_window(packet);
      else if (offset < (1 << 23))
        drop(packet, EVT_NAK_WINDOW, ctx.epsn);
      else
        drop(packet, EVT_DUPLICATE, ctx.epsn);
    endfunction

    function void in_order(rob_packet packet);
      rob_context_t ctx;
      int           qpn;
      int           head;
      int           run;
      int           bytes;
      qpn   = packet.qpn;
      ctx   = contexts[qpn];
      bytes = slot_bytes(qpn);
      head  = ctx.epsn % 256;

      if (packet.payload_length() > 0)
        expect_write(packet, 64'(ctx.place), 1);

      bitmap[qpn][head] = 1'b1;
      run = 0;
      while (run < 256 && bitmap[qpn][(head + run) % 256])
        run++;
      for (int i = 0; i < run; i++)
        bitmap[qpn][(head + i) % 256] = 1'b0;

      if (run > 1)
        drain(packet, ctx, run);

      ctx.epsn   = ctx.epsn + 24'(run);
      ctx.staged = ctx.staged - 9'(run - 1);
      ctx.place  = ctx.place + 52'(run * bytes);
      contexts[qpn] = ctx;
      count_outcome(run > 1 ? "in order, run" : "in order");
    endfunction

    function void drain(rob_packet packet, rob_context_t ctx, int run);
      rob_job  job;
      rob_copy copy;
      int      qpn;
      int      bytes;
      int      first;
      int      parts [2];
      qpn   = packet.qpn;
      bytes = slot_bytes(qpn);
      first = (int'(ctx.epsn) + 1) % 256;

      job            = new();
      job.qpn        = qpn;
      job.first_slot = first;
      job.count      = run - 1;
      parts[0]       = (run - 1 < 256 - first) ? run - 1 : 256 - first;
      parts[1]       = run - 1 - parts[0];
      job.commands_left = parts[1] > 0 ? 2 : 1;
      jobs.push_back(job);

      for (int part = 0; part < 2; part++) begin
        int start_slot;
        int skipped;
        if (parts[part] == 0)
          continue;
        start_slot       = part == 0 ? first : 0;
        skipped          = part == 0 ? 0 : parts[0];
        copy             = new();
        copy.source      = 64'({ctx.ring, 12'h000} + 52'(start_slot * bytes));
        copy.destination = 64'(ctx.place + 52'((1 + skipped) * bytes));
        copy.count       = parts[part];
        copy.size        = ctx.size;
        copy.qpn         = qpn;
        copy.psn         = packet.psn;
        copy.job         = job;
        for (int i = 0; i < parts[part]; i++) begin
          int key;
          key = qpn * 256 + start_slot + i;
          if (staged.exists(key)) begin
            rob_packet   held;
            rob_delivery delivery;
            held = staged[key];
            staged.delete(key);
            if (held.payload_length() > 0) begin
              delivery         = new();
              delivery.address = copy.destination + longint'(i * bytes);
              delivery.qpn     = qpn;
              delivery.psn     = held.psn;
              for (int j = 0; j < held.payload_length(); j++)
                delivery.payload.push_back(held.data[held.hlen + j]);
              copy.deliveries.push_back(delivery);
            end
          end
        end
        copies.push_back(copy);
      end
    endfunction

    function void in_window(rob_packet packet);
      rob_context_t ctx;
      int           qpn;
      int           slot;
      rob_job       holder;
      int           level;
      qpn   = packet.qpn;
      ctx   = contexts[qpn];
      slot  = packet.psn % 256;

      if (bitmap[qpn][slot]) begin
        drop(packet, EVT_DUPLICATE, ctx.epsn);
        return;
      end

      holder = null;
      foreach (jobs[i])
        if (jobs[i].qpn == qpn && jobs[i].holds(slot))
          holder = jobs[i];
      if (holder != null) begin
        rob_fence fence;
        fence          = new();
        fence.label    = $sformatf("NAK_RESERVED of %s", packet.name());
        fence.deadline = packet.accepted_cycle + CLASSIFY_CYCLES;
        fence.job      = holder;
        fences.push_back(fence);
        drop(packet, EVT_NAK_RESERVED, ctx.epsn);
        return;
      end

      level = occupancy;
      if (pool_drops(level, ctx.staged)) begin
        rob_fence fence;
        int       flip;
        flip = 1;
        while (flip <= level && pool_drops(level - flip, ctx.staged))
          flip++;
        if (flip <= level) begin
          fence          = new();
          fence.label    = $sformatf("NAK_POOL of %s", packet.name());
          fence.deadline = packet.accepted_cycle + CLASSIFY_CYCLES;
          fence.flip     = flip;
          fences.push_back(fence);
        end
        drop(packet, EVT_NAK_POOL, ctx.epsn);
        return;
      end

      if (packet.payload_length() > 0)
        expect_write(packet, 64'({ctx.ring, 12'h000} + 52'(slot * slot_bytes(qpn))), 0);
      bitmap[qpn][slot]         = 1'b1;
      ctx.staged                = ctx.staged + 9'd1;
      contexts[qpn]             = ctx;
      staged[qpn * 256 + slot]  = packet;
      occupancy++;
      count_outcome("staged");
    endfunction

    //--------------------------------------------------------------------------
    // Configuration packets
    //--------------------------------------------------------------------------

    function void configuration(rob_packet packet);
      int total;
      int length;
      total  = packet.data.size();
      length = total - packet.hlen - 4;

      if (packet.beats() > MAX_BEATS) begin
        drop(packet, EVT_LENGTH_ERROR, 24'd0);
        return;
      end
      if (!icrc_good(packet.data)) begin
        drop(packet, EVT_ICRC_ERROR, 24'd0);
        return;
      end
      if (total < packet.hlen + 4) begin
        drop(packet, EVT_LENGTH_ERROR, 24'd0);
        return;
      end

      for (int start = packet.hlen; start + 32 <= packet.hlen + length; start += 32) begin
        logic [255:0] word;
        for (int i = 0; i < 32; i++)
          word[8*i +: 8] = packet.data[start + i];
        execute(word[7:0], word[15:8], int'(word[24:16]), word[191:64]);
      end
    endfunction

    function void forget_slots(int qpn, int first, int count);
      for (int slot = first; slot < first + count; slot++)
        if (staged.exists(qpn * 256 + slot))
          staged.delete(qpn * 256 + slot);
    endfunction

    function void execute(logic [7:0] opcode, logic [7:0] index, int qpn, logic [127:0] data);
      logic [7:0]   code;
      logic [127:0] body;
      rob_context_t written;
      code = EVT_CFG_ACK;
      body = '0;
      case (opcode)
        OP_NOP:
          return;
        OP_CTX_WRITE: begin
          written   = data;
          occupancy = occupancy + int'(written.staged) - int'(contexts[qpn].staged);
          contexts[qpn] = written;
          forget_slots(qpn, 0, 256);
        end
        OP_CTX_READ: begin
          code = EVT_CFG_DATA;
          body = contexts[qpn];
        end
        OP_BMP_WRITE: begin
          if (index > 1)
            code = EVT_CFG_BAD;
          else begin
            bitmap[qpn][128*index +: 128] = data;
            forget_slots(qpn, 128 * index, 128);
          end
        end
        OP_BMP_READ: begin
          if (index > 1)
            code = EVT_CFG_BAD;
          else begin
            code = EVT_CFG_DATA;
            body = bitmap[qpn][128*index +: 128];
          end
        end
        OP_LIM_WRITE: begin
          if (index > 2)
            code = EVT_CFG_BAD;
          else
            limit[index] = data[15:0];
        end
        OP_LIM_READ: begin
          if (index > 2)
            code = EVT_CFG_BAD;
          else begin
            code = EVT_CFG_DATA;
            body = {112'd0, limit[index]};
          end
        end
        default:
          code = EVT_CFG_BAD;
      endcase
      count_outcome(code_name(code));
      void'(expect_reply(event_word(code, opcode, index, qpn, body),
                         $sformatf("%s for opcode 0x%02h index %0d QP %0d", code_name(code), opcode, index, qpn)));
    endfunction

    //--------------------------------------------------------------------------
    // Outputs seen at the ports
    //--------------------------------------------------------------------------

    function void write_seen(longint unsigned address, int length, int qpn, longint presented);
      rob_write write;
      int       latency;
      write_count++;
      if (writes.size() == 0) begin
        rob_log::fail($sformatf("unexpected write command: address 0x%h length %0d QP %0d", address, length, qpn));
        landing.push_back(null);
        return;
      end
      write = writes.pop_front();
      landing.push_back(write);
      if (address !== write.address || length != write.length || qpn != write.qpn)
        rob_log::fail($sformatf("write command for QP %0d PSN 0x%06h: expected address 0x%h length %0d QP %0d, seen address 0x%h length %0d QP %0d",
                                write.qpn, write.psn, write.address, write.length, write.qpn, address, length, qpn));
      latency = int'(presented - write.accepted_cycle);
      if (latency > max_latency)
        max_latency = latency;
    endfunction

    function void data_seen(ref byte unsigned bytes[$], input int beats, input bit keep_ok);
      rob_write write;
      if (write_data.size() == 0) begin
        rob_log::fail($sformatf("unexpected write data: %0d bytes in %0d beats", bytes.size(), beats));
        return;
      end
      write = write_data.pop_front();
      if (!keep_ok)
        rob_log::fail($sformatf("write data for QP %0d PSN 0x%06h: wdat_keep not all ones before the last beat or not contiguous",
                                write.qpn, write.psn));
      if (beats != (write.length + 63) / 64 || bytes.size() != write.length) begin
        rob_log::fail($sformatf("write data for QP %0d PSN 0x%06h: expected %0d bytes in %0d beats, seen %0d bytes in %0d beats",
                                write.qpn, write.psn, write.length, (write.length + 63) / 64, bytes.size(), beats));
        return;
      end
      foreach (bytes[i])
        if (bytes[i] !== write.payload[i]) begin
          rob_log::fail($sformatf("write data for QP %0d PSN 0x%06h: byte %0d expected 0x%02h, seen 0x%02h",
                                  write.qpn, write.psn, i, write.payload[i], bytes[i]));
          break;
        end
    endfunction

    // The host has executed the oldest accepted write command
    function void write_landed();
      rob_write    write;
      rob_delivery delivery;
      if (landing.size() == 0)
        return;
      write = landing.pop_front();
      landed_count++;
      if (write == null || !write.placement)
        return;
      delivery         = new();
      delivery.address = write.address;
      delivery.qpn     = write.qpn;
      delivery.psn     = write.psn;
      delivery.payload = write.payload;
      delivered.push_back(delivery);
    endfunction

    function void copy_seen(longint unsigned source, longint unsigned destination, int count,
                            int size, int qpn, longint cycle);
      rob_copy copy;
      copy_count++;
      occupancy -= count;

      foreach (fences[i])
        if (fences[i].job == null && fences[i].deadline >= cycle) begin
          fences[i].seen += count;
          if (fences[i].seen >= fences[i].flip)
            rob_log::fail($sformatf("bench: %s is undecided, a copy of %0d slots was accepted within %0d cycles of its header",
                                    fences[i].label, count, CLASSIFY_CYCLES));
        end

      if (copies.size() == 0) begin
        rob_log::fail($sformatf("unexpected copy command: source 0x%h destination 0x%h count %0d QP %0d",
                                source, destination, count, qpn));
        return;
      end
      copy = copies.pop_front();
      if (source !== copy.source || destination !== copy.destination || count != copy.count ||
          size != copy.size || qpn != copy.qpn)
        rob_log::fail($sformatf("copy command for QP %0d run head PSN 0x%06h: expected source 0x%h destination 0x%h count %0d size %0d QP %0d, seen source 0x%h destination 0x%h count %0d size %0d QP %0d",
                                copy.qpn, copy.psn, copy.source, copy.destination, copy.count, copy.size, copy.qpn,
                                source, destination, count, size, qpn));

      copy.job.commands_left--;
      if (copy.job.commands_left == 0) begin
        foreach (fences[i])
          if (fences[i].job == copy.job && fences[i].deadline >= cycle)
            rob_log::fail($sformatf("bench: %s is undecided, its run's copy was accepted within %0d cycles of its header",
                                    fences[i].label, CLASSIFY_CYCLES));
        foreach (jobs[i])
          if (jobs[i] == copy.job) begin
            jobs.delete(i);
            break;
          end
      end

      foreach (copy.deliveries[i]) begin
        void'(check_delivery(copy.deliveries[i], "after its copy"));
        delivered.push_back(copy.deliveries[i]);
      end
    endfunction

    function void event_seen(logic [191:0] word, longint presented);
      rob_reply reply;
      int       latency;
      event_count++;
      if (replies.size() == 0) begin
        rob_log::fail($sformatf("unexpected event %s: 0x%h", code_name(word[7:0]), word));
        return;
      end
      reply = replies.pop_front();
      if (word !== reply.word)
        rob_log::fail($sformatf("event for %s: expected 0x%h, seen %s 0x%h",
                                reply.label, reply.word, code_name(word[7:0]), word));
      if (reply.bound == 0)
        return;

      latency = int'(presented - reply.accepted_cycle);
      event_latency_count[reply.bound == EVENT_LATENCY_WAITED]++;
      if (latency > max_event_latency)
        max_event_latency = latency;
      if (latency > reply.bound)
        rob_log::fail($sformatf("event for %s: evt_valid rose %0d cycles after the header with the event queue empty, expected at most %0d",
                                reply.label, latency, reply.bound));
    endfunction

    //--------------------------------------------------------------------------
    // Placement contents
    //--------------------------------------------------------------------------

    function bit check_delivery(rob_delivery delivery, string when);
      foreach (delivery.payload[i]) begin
        longint unsigned address;
        address = delivery.address + longint'(i);
        if (!host.memory.exists(address) || host.memory[address] !== delivery.payload[i]) begin
          rob_log::fail($sformatf("placement of QP %0d PSN 0x%06h %s: byte %0d at 0x%h expected 0x%02h, seen %s",
                                  delivery.qpn, delivery.psn, when, i, address, delivery.payload[i],
                                  host.memory.exists(address) ? $sformatf("0x%02h", host.memory[address]) : "nothing"));
          return 0;
        end
      end
      return 1;
    endfunction

    function void check_placements(string when);
      int good;
      good = 0;
      foreach (delivered[i])
        good += check_delivery(delivered[i], when);
      rob_log::note($sformatf("placement check %s: %0d of %0d delivered packets hold their payload",
                              when, good, delivered.size()));
      delivered.delete();
    endfunction

    // End of traffic: everything predicted must have been seen
    function void check_drained(string when, bit ignore_copies = 0);
      if (pending.size() != 0)
        rob_log::fail($sformatf("%s: %0d headers not classified", when, pending.size()));
      if (writes.size() != 0)
        rob_log::fail($sformatf("%s: %0d write commands missing, first for QP %0d PSN 0x%06h",
                                when, writes.size(), writes[0].qpn, writes[0].psn));
      if (write_data.size() != 0)
        rob_log::fail($sformatf("%s: write data of %0d commands missing, first for QP %0d PSN 0x%06h",
                                when, write_data.size(), write_data[0].qpn, write_data[0].psn));
      if (landing.size() != 0)
        rob_log::fail($sformatf("%s: %0d write commands accepted but not completed", when, landing.size()));
      if (replies.size() != 0)
        rob_log::fail($sformatf("%s: %0d events missing, first %s", when, replies.size(), replies[0].label));
      if (!ignore_copies && copies.size() != 0)
        rob_log::fail($sformatf("%s: %0d copy commands missing, first for QP %0d run head PSN 0x%06h",
                                when, copies.size(), copies[0].qpn, copies[0].psn));
    endfunction

    // A core reset ends the epoch: outputs still owed are lost with it
    function void core_reset(longint cycle);
      int owed;
      step(cycle);
      owed = writes.size() + write_data.size() + replies.size() + copies.size();
      check_placements("before the core reset");
      rob_log::note($sformatf("core reset: %0d predicted outputs discarded with the design state", owed));
      clear();
    endfunction

    function void summary();
      string text;
      text = "";
      foreach (outcome[name])
        text = {text, $sformatf(" %s=%0d", name, outcome[name])};
      rob_log::note($sformatf("headers %0d, write commands %0d, copy commands %0d, events %0d;%s",
                              header_count, write_count, copy_count, event_count, text));
      rob_log::note($sformatf("event latency measured on %0d dropped headers without a wait and %0d after one, longest %0d cycles",
                              event_latency_count[0], event_latency_count[1], max_event_latency));
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Traffic source of one QP
  //----------------------------------------------------------------------------

  // Keeps every gap within span packets of the oldest missing one, so no
  // packet reaches a slot that a pending copy still reserves.
  class rob_sender;
    int qpn;
    int size;
    int next_psn;
    int missing[$];

    function new(int qpn_value, int size_value, int epsn);
      qpn      = qpn_value;
      size     = size_value;
      next_psn = epsn;
    endfunction

    function void lose(int psn);
      int index;
      index = 0;
      while (index < missing.size() && missing[index] < psn)
        index++;
      missing.insert(index, psn);
    endfunction

    function bit is_missing(int psn);
      foreach (missing[i])
        if (missing[i] == psn)
          return 1;
      return 0;
    endfunction

    function int pick(rob_random random, int skip_percent, int duplicate_percent, int span);
      int psn;
      int index;
      if (missing.size() > 0 && (next_psn - missing[0] >= span || random.chance(40))) begin
        index = next_psn - missing[0] >= span ? 0 : random.range(0, missing.size() - 1);
        psn   = missing[index];
        missing.delete(index);
        return psn;
      end
      if (random.chance(duplicate_percent)) begin
        psn = next_psn - random.range(1, 4);
        if (!is_missing(psn))
          return psn;
      end
      if (random.chance(skip_percent) && missing.size() < span / 2) begin
        missing.push_back(next_psn);
        next_psn++;
      end
      psn = next_psn;
      next_psn++;
      return psn;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Bench state
  //----------------------------------------------------------------------------

  class rob_bench;
    rob_random random;
    rob_random parser_random;
    rob_random dma_random;
    rob_random event_random;
    rob_random txp_random;
    rob_host   host;
    rob_model  model;
    rob_packet send_queue[$];
    rob_ready  wcmd_ready;
    rob_ready  wdat_ready;
    rob_ready  cp_ready;
    rob_ready  evt_ready;
    int        rx_idle_percent;
    bit        txp_invert;
    longint    cycle;
    bit        parser_busy;
    rob_packet parser_packet;
    int        parser_beat;
    int        dma_pending;
    longint    txp_checked;
    bit        checks_armed;
    bit        trace;
    int        next_id;

    function new(longint unsigned seed);
      random          = new(seed);
      parser_random   = new(seed + 1000);
      dma_random      = new(seed + 2000);
      event_random    = new(seed + 3000);
      txp_random      = new(seed + 4000);
      host            = new();
      model           = new(host);
      wcmd_ready      = new();
      wdat_ready      = new();
      cp_ready        = new();
      evt_ready       = new();
      rx_idle_percent = 0;
      txp_invert      = 0;
      cycle           = 0;
      parser_busy     = 0;
      parser_packet   = null;
      parser_beat     = 0;
      dma_pending     = 0;
      txp_checked     = 0;
      checks_armed    = 0;
      trace           = 0;
      next_id         = 0;
    endfunction

    function void send(rob_packet packet);
      packet.id = next_id++;
      send_queue.push_back(packet);
    endfunction

    function bit idle(bit ignore_copies = 0);
      return send_queue.size() == 0 && !parser_busy && dma_pending == 0 && model.idle(ignore_copies);
    endfunction
  endclass

  rob_bench bench;

endpackage
