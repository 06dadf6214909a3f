//------------------------------------------------------------------------------
// alnair_rob_tb.sv
// Top-level self-checking testbench
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module alnair_rob_tb;

  import rob_tb_pkg::*;

  //----------------------------------------------------------------------------
  // Clocks and resets
  //----------------------------------------------------------------------------

  localparam real TX_PERIOD_NS = 1.0;
  localparam real TX_PHASE_NS  = 0.137;
  localparam int  RELEASE_BOUND = 260;

  logic clk_core   = 1'b0;
  logic clk_tx     = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n   = 1'b0;
  real  period_ns  = 0.909;

  initial begin : core_clock
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    low_ps  = int'(period_ns * 1000.0) / 2;
    high_ps = int'(period_ns * 1000.0) - low_ps;
    forever begin
      #(low_ps / 1000.0);
      if (bench != null)
        bench.cycle++;
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // clk_tx is asynchronous to clk_core, so its phase is no multiple of the
  // core period
  initial begin : tx_clock
    #(TX_PHASE_NS);
    forever begin
      clk_tx = 1'b1;
      #(TX_PERIOD_NS / 2.0);
      clk_tx = 1'b0;
      #(TX_PERIOD_NS / 2.0);
    end
  end

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------

  logic [511:0] rx_tdata;
  logic [63:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tvalid;
  logic         rx_tready;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [8:0]   hdr_qpn;
  logic [23:0]  hdr_psn;
  logic [5:0]   hdr_hlen;
  logic         hdr_config;
  logic         wcmd_valid;
  logic         wcmd_ready;
  logic [63:0]  wcmd_addr;
  logic [12:0]  wcmd_len;
  logic [8:0]   wcmd_qpn;
  logic [511:0] wdat_data;
  logic [63:0]  wdat_keep;
  logic         wdat_last;
  logic         wdat_valid;
  logic         wdat_ready;
  logic         cp_valid;
  logic         cp_ready;
  logic [63:0]  cp_src;
  logic [63:0]  cp_dst;
  logic [8:0]   cp_count;
  logic [2:0]   cp_size;
  logic [8:0]   cp_qpn;
  logic         evt_valid;
  logic         evt_ready;
  logic [191:0] evt_data;
  logic [511:0] txp_in_data;
  logic [63:0]  txp_in_ctrl;
  logic [511:0] txp_out_data;
  logic [63:0]  txp_out_ctrl;
  logic [15:0]  scan_out;

  alnair_rob dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_qpn      (hdr_qpn),
    .hdr_psn      (hdr_psn),
    .hdr_hlen     (hdr_hlen),
    .hdr_config   (hdr_config),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .wcmd_valid   (wcmd_valid),
    .wcmd_ready   (wcmd_ready),
    .wcmd_addr    (wcmd_addr),
    .wcmd_len     (wcmd_len),
    .wcmd_qpn     (wcmd_qpn),
    .wdat_data    (wdat_data),
    .wdat_keep    (wdat_keep),
    .wdat_last    (wdat_last),
    .wdat_valid   (wdat_valid),
    .wdat_ready   (wdat_ready),
    .cp_valid     (cp_valid),
    .cp_ready     (cp_ready),
    .cp_src       (cp_src),
    .cp_dst       (cp_dst),
    .cp_count     (cp_count),
    .cp_size      (cp_size),
    .cp_qpn       (cp_qpn),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .scan_out     (scan_out),
    .clk_tx       (clk_tx),
    .rst_tx_n     (rst_tx_n),
    .txp_in_data  (txp_in_data),
    .txp_in_ctrl  (txp_in_ctrl),
    .txp_out_data (txp_out_data),
    .txp_out_ctrl (txp_out_ctrl)
  );

  //----------------------------------------------------------------------------
  // Neighbour models
  //----------------------------------------------------------------------------

  rob_parser_model u_parser (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tlast   (rx_tlast),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_qpn    (hdr_qpn),
    .hdr_psn    (hdr_psn),
    .hdr_hlen   (hdr_hlen),
    .hdr_config (hdr_config)
  );

  rob_dma_model u_dma (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .wcmd_valid (wcmd_valid),
    .wcmd_ready (wcmd_ready),
    .wcmd_addr  (wcmd_addr),
    .wcmd_len   (wcmd_len),
    .wcmd_qpn   (wcmd_qpn),
    .wdat_data  (wdat_data),
    .wdat_keep  (wdat_keep),
    .wdat_last  (wdat_last),
    .wdat_valid (wdat_valid),
    .wdat_ready (wdat_ready),
    .cp_valid   (cp_valid),
    .cp_ready   (cp_ready),
    .cp_src     (cp_src),
    .cp_dst     (cp_dst),
    .cp_count   (cp_count),
    .cp_size    (cp_size),
    .cp_qpn     (cp_qpn)
  );

  rob_event_model u_events (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data)
  );

  rob_passthru_model u_passthru (
    .clk_tx       (clk_tx),
    .rst_tx_n     (rst_tx_n),
    .txp_in_data  (txp_in_data),
    .txp_in_ctrl  (txp_in_ctrl),
    .txp_out_data (txp_out_data),
    .txp_out_ctrl (txp_out_ctrl)
  );

  //----------------------------------------------------------------------------
  // Model step and reset checks
  //----------------------------------------------------------------------------

  wire [5:0] core_handshakes = {rx_tready, hdr_ready, wcmd_valid, wdat_valid, cp_valid, evt_valid};

  longint release_cycle      = 0;
  bit     release_measuring  = 0;
  int     release_cycles     = -1;
  int     release_cycles_max = -1;

  always @(negedge clk_core)
    if (bench != null)
      bench.model.step(bench.cycle);

  // Ready and valid outputs fall with the pin, before any clock edge
  always @(negedge rst_core_n) begin
    if (bench != null && bench.checks_armed) begin
      bench.model.core_reset(bench.cycle);
      release_measuring = 0;
      #0.001;
      if (rst_core_n === 1'b0 && core_handshakes !== 6'b0)
        rob_log::fail($sformatf("ready or valid output still high after rst_core_n fell: rx_tready hdr_ready wcmd_valid wdat_valid cp_valid evt_valid = %b",
                                core_handshakes));
    end
  end

  always @(posedge clk_core or negedge clk_core)
    if (bench != null && bench.checks_armed && rst_core_n === 1'b0 && core_handshakes !== 6'b0)
      rob_log::fail($sformatf("ready or valid output high while rst_core_n is low: %b", core_handshakes));

  always @(posedge rst_core_n)
    if (bench != null && bench.checks_armed) begin
      release_cycle     = bench.cycle;
      release_measuring = 1;
    end

  always @(posedge clk_core) begin
    if (release_measuring && rst_core_n === 1'b1) begin
      if (rx_tready === 1'b1) begin
        release_cycles    = int'(bench.cycle - 1 - release_cycle);
        release_measuring = 0;
        if (release_cycles > release_cycles_max)
          release_cycles_max = release_cycles;
      end else if (bench.cycle - release_cycle > RELEASE_BOUND) begin
        rob_log::fail($sformatf("rx_tready did not rise within %0d cycles of the rst_core_n release", RELEASE_BOUND));
        release_measuring = 0;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Run control
  //----------------------------------------------------------------------------

  string           test_name  = "workload";
  int              seed       = 1;
  longint unsigned next_place = 64'h0008_0000_0000_0000;

  // The test thread acts just after a clock edge, once every model has
  // taken the edge's handshakes, so runs repeat in any simulator
  task automatic cycles(int count);
    repeat (count)
      @(posedge clk_core);
    #0.1;
  endtask

  task automatic note_case(string name);
    $display("CASE %s", name);
  endtask

  task automatic wait_idle(string label, bit ignore_copies = 0, int limit = 60000);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < 8) begin
      cycles(1);
      waited++;
      quiet = bench.idle(ignore_copies) ? quiet + 1 : 0;
      if (waited > limit) begin
        rob_log::fail($sformatf("%s: traffic did not drain within %0d cycles (parser busy %0d, queued %0d, model idle %0d)",
                                label, limit, bench.parser_busy, bench.send_queue.size(),
                                bench.model.idle(ignore_copies)));
        bench.model.check_drained(label, ignore_copies);
        break;
      end
    end
  endtask

  function automatic longint unsigned ring_address(int qpn);
    return 64'h0004_0000_0000_0000 + (longint'(qpn) << 20);
  endfunction

  function automatic rob_context_t new_context(int qpn, int size, int epsn, bit aligned = 0);
    rob_context_t value;
    next_place  += 64'h0000_0000_1000_0000;
    value        = '0;
    value.epsn   = 24'(epsn);
    value.size   = 3'(size);
    value.staged = '0;
    value.ring   = 40'(ring_address(qpn) >> 12);
    value.place  = 52'(next_place + (aligned ? 0 : bench.random.range(0, 63)));
    return value;
  endfunction

  function automatic rob_command_t context_write(int qpn, rob_context_t value);
    return command(OP_CTX_WRITE, 8'd0, qpn, value);
  endfunction

  task automatic send_commands(rob_command_t commands[$], int trailing = 0, int gap = 0);
    rob_packet packet;
    packet     = config_packet(commands, trailing);
    packet.gap = gap;
    bench.send(packet);
  endtask

  task automatic configure(int qpns[$], int size, int epsn, bit aligned = 0);
    rob_command_t commands[$];
    foreach (qpns[i]) begin
      commands.push_back(context_write(qpns[i], new_context(qpns[i], size, epsn, aligned)));
      if (commands.size() == 100) begin
        send_commands(commands);
        commands.delete();
      end
    end
    if (commands.size() > 0)
      send_commands(commands);
  endtask

  function automatic rob_packet send_data(int qpn, int psn, int length, int gap = 0, int hlen = 40);
    rob_packet packet;
    packet     = random_packet(bench.random, qpn, psn, length, hlen);
    packet.gap = gap;
    bench.send(packet);
    return packet;
  endfunction

  function automatic int slot_of(int size);
    return 32 << size;
  endfunction

  function automatic void shuffle(ref int values[$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j         = bench.random.range(0, i);
      held      = values[i];
      values[i] = values[j];
      values[j] = held;
    end
  endfunction

  // Random traffic over a set of senders, decided whatever the back-pressure
  task automatic random_traffic(rob_sender senders[$], int count, int long_percent, int error_percent,
                                int duplicate_percent, int skip_percent, int gap_max);
    for (int n = 0; n < count; n++) begin
      rob_sender sender;
      rob_packet packet;
      int        psn;
      int        length;
      int        choice;
      sender = senders[bench.random.range(0, senders.size() - 1)];
      choice = bench.random.range(0, 99);
      if (choice < 1) begin
        psn    = sender.next_psn + bench.random.range(300, 5000);
        length = bench.random.range(0, 32);
        packet = send_data(sender.qpn, psn, length, bench.random.range(0, gap_max));
        continue;
      end
      psn    = sender.pick(bench.random, skip_percent, duplicate_percent, 16);
      length = bench.random.chance(long_percent) ? slot_of(sender.size)
                                                 : bench.random.range(0, slot_of(sender.size) < 100 ? slot_of(sender.size) : 100);
      packet = random_packet(bench.random, sender.qpn, psn, length, bench.random.chance(20) ? 56 : 40);
      packet.gap = bench.random.range(0, gap_max);
      if (bench.random.chance(error_percent)) begin
        corrupt(packet, bench.random);
        if (psn >= sender.next_psn - 64)
          sender.lose(psn);
      end else if (bench.random.chance(10)) begin
        touch_variant_fields(packet, bench.random);
      end
      bench.send(packet);
    end
  endtask

  function automatic real per_kcycle(int count, longint span);
    return span > 0 ? 1000.0 * count / span : 0.0;
  endfunction

  //----------------------------------------------------------------------------
  // Run: workload
  //----------------------------------------------------------------------------

  task automatic run_workload();
    int        spread[$];
    int        next_psn [int];
    bit        swapped [int];
    int        long_qpns[$];
    rob_packet phase[$];
    rob_packet packet;
    int        count;
    longint    span;

    bench.txp_invert = 1;

    note_case("workload setup: 64 QPs for phase a, QP 200 for b, QP 201 for c, QPs 210 to 213 for d");
    for (int q = 100; q < 164; q++)
      spread.push_back(q);
    shuffle(spread);
    foreach (spread[i]) begin
      next_psn[spread[i]] = bench.random.range(0, 24'hFF_FF00);
      swapped[spread[i]]  = 0;
    end
    begin
      rob_command_t commands[$];
      foreach (spread[i])
        commands.push_back(context_write(spread[i], new_context(spread[i], 1, next_psn[spread[i]])));
      send_commands(commands);
      commands.delete();
      next_psn[200] = 24'hFF_FFC0;
      next_psn[201] = 77;
      commands.push_back(context_write(200, new_context(200, 1, next_psn[200])));
      commands.push_back(context_write(201, new_context(201, 1, next_psn[201])));
      for (int q = 210; q < 214; q++) begin
        next_psn[q] = q * 1000;
        long_qpns.push_back(q);
        commands.push_back(context_write(q, new_context(q, 7, next_psn[q], 1)));
      end
      send_commands(commands);
    end
    wait_idle("workload setup");

    // Phase a: a fixed QP order, so the same QP never comes back within 64
    // headers. Four QPs send PSN+1 ahead of PSN in the first and the last two
    // rounds, outside the window that the figure is measured over.
    note_case("workload phase a: one-beat packets over 64 QPs, one every two cycles");
    for (int n = 0; n < 960; n++) begin
      int qpn;
      int round;
      int psn;
      qpn   = spread[n % 64];
      round = n / 64;
      if ((round == 0 || round == 13) && n % 16 == 5) begin
        psn            = next_psn[qpn] + 1;
        swapped[qpn]   = 1;
      end else if (swapped[qpn]) begin
        psn            = next_psn[qpn];
        next_psn[qpn] += 2;
        swapped[qpn]   = 0;
      end else begin
        psn            = next_psn[qpn];
        next_psn[qpn] += 1;
      end
      packet                = new();
      packet.qpn            = qpn;
      packet.psn            = psn & PSN_MASK;
      packet.hlen           = 40;
      packet.pattern        = 1;
      packet.pattern_length = bench.random.range(1, 20);
      packet.gap            = n == 0 ? 0 : 1;
      bench.send(packet);
      phase.push_back(packet);
    end
    wait_idle("workload phase a");
    count = 704;
    span  = phase[831].accepted_cycle - phase[128].accepted_cycle + 2;
    $display("FIGURE headers_per_kcycle %0d", int'(per_kcycle(count, span)));

    note_case("workload phase b: one QP, one-beat packets every four cycles");
    phase.delete();
    for (int n = 0; n < 320; n++) begin
      packet                = new();
      packet.qpn            = 200;
      packet.psn            = next_psn[200] & PSN_MASK;
      packet.pattern        = 1;
      packet.pattern_length = bench.random.range(1, 20);
      packet.gap            = n == 0 ? 0 : 3;
      next_psn[200]++;
      bench.send(packet);
      phase.push_back(packet);
    end
    wait_idle("workload phase b");
    count = 256;
    span  = phase[287].accepted_cycle - phase[32].accepted_cycle + 4;
    $display("FIGURE qp_headers_per_kcycle %0d", int'(per_kcycle(count, span)));

    note_case("workload phase c: one QP, one-beat packets back to back");
    for (int n = 0; n < 160; n++) begin
      packet                = new();
      packet.qpn            = 201;
      packet.psn            = next_psn[201] & PSN_MASK;
      packet.pattern        = 1;
      packet.pattern_length = bench.random.range(1, 20);
      next_psn[201]++;
      bench.send(packet);
    end
    wait_idle("workload phase c");

    note_case("workload phase d: 4,096-byte packets of 65 beats, rx_tvalid always high");
    phase.delete();
    for (int n = 0; n < 48; n++) begin
      int qpn;
      qpn                   = long_qpns[n % 4];
      packet                = new();
      packet.qpn            = qpn;
      packet.psn            = next_psn[qpn] & PSN_MASK;
      packet.pattern        = 1;
      packet.pattern_length = 4096;
      next_psn[qpn]++;
      bench.send(packet);
      phase.push_back(packet);
    end
    wait_idle("workload phase d");
    count = 0;
    for (int n = 4; n < 44; n++)
      count += phase[n].beats();
    span = phase[43].last_beat_cycle - phase[4].first_beat_cycle + 1;
    $display("FIGURE long_phase_start_ns %0d", int'(phase[0].first_beat_time));
    $display("FIGURE long_phase_end_ns %0d", int'(phase[47].last_beat_time));
    $display("FIGURE beats_per_kcycle %0d", int'(per_kcycle(count, span)));

    // Each drop comes 12 idle cycles after the previous packet, so its event
    // finds the event queue empty. A same-QP drop right behind an in-order
    // header waits one slot.
    note_case("workload phase e: dropped headers with the event queue empty, alone and after a same-QP wait");
    for (int n = 0; n < 8; n++) begin
      int qpn;
      qpn = spread[n];
      case (n % 4)
        0: begin
          packet = random_packet(bench.random, qpn, next_psn[qpn], 20);
          corrupt(packet, bench.random);
          packet.gap = 12;
          bench.send(packet);
        end
        1: void'(send_data(qpn, next_psn[qpn] - 3, 20, 12));
        2: void'(send_data(qpn, next_psn[qpn] + 1000, 20, 12));
        default: void'(send_data(qpn, next_psn[qpn], 65, 12));
      endcase
    end
    void'(send_data(300, 0, 20, 12));
    packet     = short_packet(spread[8], next_psn[spread[8]], 40, 30);
    packet.gap = 12;
    bench.send(packet);
    foreach (long_qpns[i]) begin
      int qpn;
      qpn = long_qpns[i];
      void'(send_data(qpn, next_psn[qpn], 20, 12));
      void'(send_data(qpn, i % 2 == 0 ? next_psn[qpn] : next_psn[qpn] + 300, 20, 0));
      next_psn[qpn]++;
    end
    wait_idle("workload phase e");
    if (bench.model.event_latency_count[0] == 0 || bench.model.event_latency_count[1] == 0)
      rob_log::fail($sformatf("bench: event latency measured on %0d dropped headers without a wait and %0d after one, both must occur",
                              bench.model.event_latency_count[0], bench.model.event_latency_count[1]));
    $display("FIGURE write_latency_cycles %0d", bench.model.max_latency);
    $display("FIGURE event_latency_cycles %0d", bench.model.max_event_latency);
  endtask

  //----------------------------------------------------------------------------
  // Run: reorder
  //----------------------------------------------------------------------------

  task automatic run_reorder();
    int           psns[$];
    rob_sender    senders[$];
    rob_sender    sender;
    rob_command_t commands[$];

    note_case("reorder setup: QP 10 at PSN 250, QP 11 at 5000, QP 12 at 1000, QP 13 at 0xFFFFF0, QPs 14 to 17 random");
    commands.push_back(context_write(10, new_context(10, 1, 250)));
    commands.push_back(context_write(11, new_context(11, 1, 5000)));
    commands.push_back(context_write(12, new_context(12, 1, 1000)));
    commands.push_back(context_write(13, new_context(13, 1, 24'hFF_FFF0)));
    for (int q = 14; q < 18; q++) begin
      int epsn;
      epsn = bench.random.range(0, 24'hFF_FFFF);
      commands.push_back(context_write(q, new_context(q, 1 + q % 3, epsn)));
      sender = new(q, 1 + q % 3, epsn);
      senders.push_back(sender);
    end
    send_commands(commands);
    wait_idle("reorder setup");

    note_case("ring wrap: QP 10 stages PSN 251 to 260 (slots 251 to 4), then PSN 250 drains 10 slots in two copy commands");
    psns.delete();
    for (int psn = 251; psn <= 260; psn++)
      psns.push_back(psn);
    shuffle(psns);
    foreach (psns[i])
      void'(send_data(10, psns[i], bench.random.range(0, 64)));
    void'(send_data(10, 250, 64));
    void'(send_data(10, 261, 10));
    wait_idle("ring wrap");

    note_case("duplicates: QP 11 resends a staged PSN (bit set) and PSNs behind ePSN");
    void'(send_data(11, 5001, 30));
    void'(send_data(11, 5001, 30));
    void'(send_data(11, 5000, 30));
    void'(send_data(11, 5000, 30));
    void'(send_data(11, 5001, 30));
    void'(send_data(11, 4000, 30));
    void'(send_data(11, 5002 - (1 << 23), 30));
    wait_idle("duplicates");

    note_case("class boundaries at ePSN 5002: offsets 256, 2^23-1 (NAK_WINDOW), 2^23, 2^24-1 (DUPLICATE), 255 and 254 (staged)");
    void'(send_data(11, 5002 + 256, 8));
    void'(send_data(11, 5002 + 1000, 8));
    void'(send_data(11, 5002 + (1 << 23) - 1, 8));
    void'(send_data(11, 5002 + (1 << 23), 8));
    void'(send_data(11, 5002 + (1 << 24) - 1, 8));
    void'(send_data(11, 5002 + 255, 40));
    void'(send_data(11, 5002 + 254, 41));
    for (int psn = 5002; psn < 5002 + 254; psn++)
      void'(send_data(11, psn, bench.random.range(0, 64)));
    void'(send_data(11, 5002 + 256, 8));
    wait_idle("class boundaries");

    note_case("full window: QP 12 loses PSN 1000, stages 1001 to 1255, then 1000 gives a run of 256 (23 and 232 slots)");
    psns.delete();
    for (int psn = 1001; psn <= 1255; psn++)
      psns.push_back(psn);
    shuffle(psns);
    foreach (psns[i])
      void'(send_data(12, psns[i], bench.random.range(0, 64)));
    void'(send_data(12, 1256, 12));
    void'(send_data(12, 1000, 64));
    void'(send_data(12, 1256, 12));
    void'(send_data(12, 1257, 12));
    commands.delete();
    commands.push_back(command(OP_CTX_READ, 8'd0, 12, '0));
    commands.push_back(command(OP_BMP_READ, 8'd0, 12, '0));
    commands.push_back(command(OP_BMP_READ, 8'd1, 12, '0));
    send_commands(commands);
    wait_idle("full window");

    note_case("PSN wrap: QP 13 from 0xFFFFF0 across 0 in shuffled groups of eight");
    for (int group = 0; group < 4; group++) begin
      psns.delete();
      for (int i = 0; i < 8; i++)
        psns.push_back((24'hFF_FFF0 + group * 8 + i) & PSN_MASK);
      shuffle(psns);
      foreach (psns[i])
        void'(send_data(13, psns[i], bench.random.range(0, 64)));
    end
    void'(send_data(13, 24'hFF_FFFF, 4));
    commands.delete();
    commands.push_back(command(OP_CTX_READ, 8'd0, 13, '0));
    send_commands(commands);
    wait_idle("PSN wrap");

    note_case("random reordering with losses, resends and duplicates on QPs 14 to 17");
    random_traffic(senders, 1000, 3, 2, 4, 20, 2);
    wait_idle("random reordering");
  endtask

  //----------------------------------------------------------------------------
  // Run: pool
  //----------------------------------------------------------------------------

  task automatic run_pool();
    rob_command_t commands[$];
    int           qpns[$];

    note_case("pool setup: QPs 20 to 27 at ePSN 0, limits POOL_SIZE 40, HIGH_WATER 24, SHARE 6");
    for (int q = 20; q < 28; q++)
      qpns.push_back(q);
    configure(qpns, 1, 0);
    commands.push_back(command(OP_LIM_READ, 8'd0, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd1, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd2, 0, '0));
    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'd40));
    commands.push_back(command(OP_LIM_WRITE, 8'd1, 0, 128'd24));
    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'd6));
    commands.push_back(command(OP_LIM_READ, 8'd0, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd1, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd2, 0, '0));
    send_commands(commands);
    wait_idle("pool setup");

    // QP 28's PSN 4 waits one slot, so its staging count lands just before
    // QP 29's PSN 1 is classified in the next slot
    note_case("pool decision after a same-QP wait: POOL_SIZE 2, HIGH_WATER 2, QP 29 PSN 2 staged, QP 28 PSN 0 and 4, then QP 29 PSN 1 gets NAK_POOL");
    qpns.delete();
    qpns.push_back(28);
    qpns.push_back(29);
    configure(qpns, 1, 0);
    commands.delete();
    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'd2));
    commands.push_back(command(OP_LIM_WRITE, 8'd1, 0, 128'd2));
    send_commands(commands);
    wait_idle("small pool");
    begin
      rob_packet waiting_header;
      rob_packet refused_header;
      void'(send_data(29, 2, 20));
      void'(send_data(28, 0, 20));
      waiting_header = send_data(28, 4, 20);
      refused_header = send_data(29, 1, 20);
      wait_idle("pool decision after a wait");
      if (!waiting_header.waited || refused_header.accepted_cycle - waiting_header.accepted_cycle != 4)
        rob_log::fail($sformatf("bench: pool case not exercised, QP 28 PSN 4 %s, QP 29 PSN 1 taken %0d cycles after it",
                                waiting_header.waited ? "waited" : "did not wait",
                                refused_header.accepted_cycle - waiting_header.accepted_cycle));
    end
    commands.delete();
    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'd40));
    commands.push_back(command(OP_LIM_WRITE, 8'd1, 0, 128'd24));
    commands.push_back(command(OP_LIM_READ, 8'd0, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd1, 0, '0));
    send_commands(commands);
    for (int psn = 1; psn <= 3; psn++)
      void'(send_data(28, psn, 20));
    void'(send_data(29, 0, 20));
    void'(send_data(29, 1, 20));
    wait_idle("small pool emptied");
    if (bench.model.occupancy != 0)
      rob_log::fail($sformatf("bench: pool occupancy %0d after the small-pool case, expected 0", bench.model.occupancy));

    // Copies stay refused while the pool fills, so every decision is fixed
    bench.cp_ready.hold_low = 1;

    note_case("below the high-water mark: QPs 20 and 21 stage 10 each, QP 22 stages 4 (occupancy 24)");
    for (int psn = 1; psn <= 10; psn++)
      void'(send_data(20, psn, bench.random.range(1, 64)));
    for (int psn = 1; psn <= 10; psn++)
      void'(send_data(21, psn, bench.random.range(1, 64)));
    for (int psn = 1; psn <= 4; psn++)
      void'(send_data(22, psn, bench.random.range(1, 64)));

    note_case("share rule above the high-water mark: QP 22 up to 6 staged, then NAK_POOL; QP 20 (10 staged) NAK_POOL");
    void'(send_data(22, 5, 20));
    void'(send_data(22, 6, 20));
    void'(send_data(22, 7, 20));
    void'(send_data(20, 11, 20));
    for (int psn = 1; psn <= 7; psn++)
      void'(send_data(23, psn, 20));
    for (int psn = 1; psn <= 6; psn++)
      void'(send_data(24, psn, 20));

    note_case("pool exhausted at 40: QP 25 stages 2, then every out-of-order packet gets NAK_POOL");
    void'(send_data(25, 1, 20));
    void'(send_data(25, 2, 20));
    void'(send_data(25, 3, 20));
    void'(send_data(26, 1, 20));
    void'(send_data(27, 5, 20));

    note_case("in-order packets still accepted with the pool full, including heads of runs");
    void'(send_data(26, 0, 33));
    void'(send_data(27, 0, 33));
    void'(send_data(20, 0, 40));
    void'(send_data(20, 11, 40));
    void'(send_data(21, 0, 0));
    void'(send_data(27, 6, 20));
    wait_idle("pool exhausted", 1);
    cycles(40);

    note_case("copies accepted: occupancy falls by their counts and out-of-order packets are staged again");
    bench.cp_ready.set(100);
    wait_idle("copies accepted");
    void'(send_data(27, 6, 20));
    void'(send_data(26, 3, 20));
    wait_idle("staged again");

    note_case("teardown: QPs 22, 23, 24 (18 staged) reloaded with staged 0 and cleared bitmaps, no slot leaks");
    bench.cp_ready.hold_low = 1;
    for (int psn = 13; psn <= 20; psn++)
      void'(send_data(20, psn, 20));
    wait_idle("teardown fill", 1);
    commands.delete();
    for (int q = 22; q <= 24; q++) begin
      commands.push_back(command(OP_CTX_READ, 8'd0, q, '0));
      commands.push_back(context_write(q, new_context(q, 1, 100)));
      commands.push_back(command(OP_BMP_WRITE, 8'd0, q, '0));
      commands.push_back(command(OP_BMP_WRITE, 8'd1, q, '0));
      commands.push_back(command(OP_CTX_READ, 8'd0, q, '0));
    end
    send_commands(commands);
    for (int q = 22; q <= 24; q++)
      for (int psn = 101; psn <= 106; psn++)
        void'(send_data(q, psn, 16));
    void'(send_data(25, 4, 16));
    wait_idle("teardown", 1);

    note_case("context write with a staged count moves the occupancy by the difference");
    commands.delete();
    commands.push_back(context_write(27, new_context(27, 1, 500) | (128'd20 << 27)));
    send_commands(commands);
    void'(send_data(26, 10, 16));
    void'(send_data(25, 9, 16));
    bench.cp_ready.set(100);
    wait_idle("staged count write");
  endtask

  //----------------------------------------------------------------------------
  // Run: icrc
  //----------------------------------------------------------------------------

  task automatic run_icrc();
    rob_command_t commands[$];
    rob_packet    packet;
    int           qpns[$];
    int           psn;
    int           last;

    note_case("icrc setup: QP 80 with 512-byte slots at ePSN 0, QP 81 with 64-byte slots at ePSN 0");
    qpns.push_back(80);
    configure(qpns, 4, 0);
    qpns.delete();
    qpns.push_back(81);
    configure(qpns, 1, 0);
    wait_idle("icrc setup");

    note_case("every last-beat length: packets of 44 to 300 bytes, a third corrupted, some with changed variant fields");
    psn = 0;
    for (int total = 44; total <= 300; total++) begin
      int hlen;
      hlen   = bench.random.chance(25) && total >= 60 ? 56 : 40;
      packet = random_packet(bench.random, 80, psn, total - hlen - 4, hlen);
      packet.gap = bench.random.range(0, 2);
      if (bench.random.chance(33))
        corrupt(packet, bench.random);
      else begin
        if (bench.random.chance(30))
          touch_variant_fields(packet, bench.random);
        psn++;
      end
      bench.send(packet);
    end
    wait_idle("last-beat lengths");

    note_case("ICRC bytes corrupted in place and a payload bit flipped on staged and in-order packets");
    packet = random_packet(bench.random, 80, psn + 1, 300);
    last   = packet.data.size() - 1;
    packet.data[last] ^= 8'h80;
    bench.send(packet);
    packet = random_packet(bench.random, 80, psn, 300);
    packet.data[100] ^= 8'h01;
    bench.send(packet);
    void'(send_data(80, psn, 77));
    psn++;
    wait_idle("corrupt ICRC");

    note_case("bad ICRC on a configuration packet: its context write of QP 80 does not run");
    commands.push_back(context_write(80, new_context(80, 2, 999)));
    packet = config_packet(commands);
    corrupt(packet, bench.random);
    bench.send(packet);
    commands.delete();
    commands.push_back(command(OP_CTX_READ, 8'd0, 80, '0));
    send_commands(commands);
    void'(send_data(80, psn, 50));
    psn++;
    wait_idle("bad configuration packet");

    note_case("oversize: 9,000-byte packet of 141 beats dropped with LENGTH_ERROR, traffic continues");
    packet = random_packet(bench.random, 80, psn, 9000 - 44);
    bench.send(packet);
    packet = random_packet(bench.random, 80, psn, 4608 - 44 - 64);
    bench.send(packet);
    for (int i = 0; i < 6; i++) begin
      void'(send_data(80, psn, bench.random.range(0, 512)));
      psn++;
    end
    wait_idle("oversize");

    note_case("largest packets: a 72-beat configuration packet runs, a 73-beat one is dropped, 65-beat data on 4,096-byte slots");
    commands.delete();
    for (int i = 0; i < 142; i++)
      commands.push_back(command(i % 3 == 0 ? OP_CTX_READ : OP_NOP, 8'd0, 80 + i % 3, '0));
    send_commands(commands, 20);
    send_commands(commands, 21);
    qpns.delete();
    qpns.push_back(82);
    configure(qpns, 7, 0);
    void'(send_data(82, 0, 4096));
    packet = random_packet(bench.random, 82, 1, 4095);
    corrupt(packet, bench.random);
    bench.send(packet);
    void'(send_data(82, 2, 4096, 0, 56));
    void'(send_data(82, 1, 4096));
    void'(send_data(82, 3, 4097));
    wait_idle("largest packets");

    note_case("short packets: fewer bytes than hlen + 4, with good ICRC, for hlen 40 and 56");
    bench.send(short_packet(80, psn, 40, 43));
    bench.send(short_packet(80, psn, 40, 8));
    bench.send(short_packet(80, psn, 56, 59));
    bench.send(short_packet(80, psn, 56, 44));
    void'(send_data(80, psn, 0));
    psn++;
    void'(send_data(80, psn + 1, 0));
    void'(send_data(80, psn, 0, 0, 56));
    psn += 2;
    begin
      rob_packet short_config;
      short_config           = short_packet(0, 0, 40, 40);
      short_config.is_config = 1;
      bench.send(short_config);
    end
    wait_idle("short packets");

    note_case("payload longer than the slot: 65 bytes on 64-byte slots dropped, 64 accepted");
    void'(send_data(81, 0, 65));
    void'(send_data(81, 1, 65));
    void'(send_data(81, 0, 64));
    void'(send_data(81, 2, 64, 0, 56));
    void'(send_data(81, 1, 64));
    void'(send_data(80, psn, 513));
    void'(send_data(80, psn, 512));
    wait_idle("slot length");
  endtask

  //----------------------------------------------------------------------------
  // Run: config
  //----------------------------------------------------------------------------

  task automatic run_config();
    rob_command_t commands[$];
    rob_context_t value;
    int           qpns[$];

    note_case("limit registers after reset: 4096, 3072, 64");
    commands.push_back(command(OP_LIM_READ, 8'd0, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd1, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd2, 0, '0));
    commands.push_back(command(OP_CTX_READ, 8'd0, 33, '0));
    commands.push_back(command(OP_BMP_READ, 8'd1, 33, '0));
    send_commands(commands);
    wait_idle("reset values");

    note_case("context, both bitmap halves and limits written and read back");
    commands.delete();
    value        = bench.random.wide128();
    value.staged = 9'd3;
    commands.push_back(context_write(33, value));
    commands.push_back(command(OP_BMP_WRITE, 8'd0, 33, bench.random.wide128()));
    commands.push_back(command(OP_BMP_WRITE, 8'd1, 33, bench.random.wide128()));
    commands.push_back(command(OP_CTX_READ, 8'd0, 33, '0));
    commands.push_back(command(OP_BMP_READ, 8'd0, 33, '0));
    commands.push_back(command(OP_BMP_READ, 8'd1, 33, '0));
    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'h1234_5678_9ABC_DEF0_0000_0000_0000_0BCD));
    commands.push_back(command(OP_LIM_WRITE, 8'd1, 0, 128'd2000));
    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'd77));
    commands.push_back(command(OP_LIM_READ, 8'd0, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd1, 0, '0));
    commands.push_back(command(OP_LIM_READ, 8'd2, 0, '0));
    commands.push_back(context_write(34, bench.random.wide128()));
    commands.push_back(context_write(35, bench.random.wide128()));
    commands.push_back(command(OP_CTX_READ, 8'd0, 34, '0));
    commands.push_back(command(OP_CTX_READ, 8'd0, 35, '0));
    commands.push_back(command(OP_CTX_READ, 8'd0, 33, '0));
    send_commands(commands);
    wait_idle("write and read");

    note_case("CFG_BAD: unknown opcodes, bitmap half 2, limit 3 and 255; nothing changes");
    commands.delete();
    commands.push_back(command(8'h07, 8'd0, 33, '1));
    commands.push_back(command(8'h80, 8'd1, 34, '1));
    commands.push_back(command(8'hFF, 8'd0, 35, '1));
    commands.push_back(command(OP_BMP_WRITE, 8'd2, 33, '1));
    commands.push_back(command(OP_BMP_READ, 8'd5, 33, '0));
    commands.push_back(command(OP_LIM_WRITE, 8'd3, 0, 128'd5));
    commands.push_back(command(OP_LIM_READ, 8'd255, 0, '0));
    commands.push_back(command(OP_BMP_READ, 8'd0, 33, '0));
    commands.push_back(command(OP_BMP_READ, 8'd1, 33, '0));
    commands.push_back(command(OP_LIM_READ, 8'd0, 0, '0));
    send_commands(commands);
    wait_idle("bad commands");

    note_case("NOP gives no reply, a trailing partial command is ignored, an empty packet does nothing");
    commands.delete();
    commands.push_back(command(OP_NOP, 8'd0, 33, '1));
    commands.push_back(command(OP_LIM_READ, 8'd1, 0, '0));
    commands.push_back(command(OP_NOP, 8'd0, 0, '0));
    send_commands(commands, 31);
    commands.delete();
    send_commands(commands);
    send_commands(commands, 20);
    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'd4096));
    commands.push_back(command(OP_LIM_WRITE, 8'd1, 0, 128'd3072));
    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'd64));
    send_commands(commands);
    wait_idle("nop and trailing bytes");

    note_case("twelve reads with evt_ready held low for 600 cycles, data packets queued behind them");
    for (int q = 30; q < 33; q++)
      qpns.push_back(q);
    configure(qpns, 2, 0);
    wait_idle("stream order setup");
    bench.evt_ready.hold_low = 1;
    commands.delete();
    for (int i = 0; i < 4; i++) begin
      commands.push_back(command(OP_CTX_READ, 8'd0, 30 + i % 3, '0));
      commands.push_back(command(OP_BMP_READ, 8'(i % 2), 30 + i % 3, '0));
      commands.push_back(command(OP_LIM_READ, 8'(i % 3), 0, '0));
    end
    send_commands(commands);
    void'(send_data(30, 0, 100));
    void'(send_data(30, 2, 100));
    void'(send_data(30, 300, 100));
    void'(send_data(31, 0, 128));
    cycles(600);
    bench.evt_ready.set(100);
    wait_idle("stalled events");

    note_case("stream order: configuration of QP 30 between its own data headers");
    void'(send_data(30, 3, 100));
    commands.delete();
    commands.push_back(command(OP_CTX_READ, 8'd0, 30, '0));
    commands.push_back(context_write(30, new_context(30, 2, 7000)));
    commands.push_back(command(OP_CTX_READ, 8'd0, 30, '0));
    send_commands(commands);
    void'(send_data(30, 7000, 90));
    void'(send_data(30, 7002, 90));
    commands.delete();
    commands.push_back(command(OP_BMP_READ, 8'd0, 30, '0));
    commands.push_back(command(OP_CTX_READ, 8'd0, 30, '0));
    send_commands(commands);
    void'(send_data(30, 7001, 90));
    commands.delete();
    commands.push_back(command(OP_CTX_READ, 8'd0, 30, '0));
    commands.push_back(command(OP_BMP_READ, 8'd0, 30, '0));
    send_commands(commands);
    void'(send_data(30, 7003, 90));
    wait_idle("stream order");

    note_case("stream order: a context write of QP 31 right behind a header of QP 31, then QP 31 data with hlen 56");
    void'(send_data(31, 1, 40));
    commands.delete();
    commands.push_back(context_write(31, new_context(31, 3, 12345)));
    send_commands(commands);
    void'(send_data(31, 12345, 200, 0, 56));
    void'(send_data(31, 12347, 200));
    void'(send_data(31, 12346, 200));
    wait_idle("context reload");

    // One-beat data right behind a two-beat configuration packet has its
    // verdict long before the command ends, so it is taken in the first
    // acceptance slot after the packet
    note_case("configuration bypass: one CTX_WRITE (ePSN 1000) of a disabled QP 36 and of QP 37 at ePSN 5000, each followed by its PSN 1000");
    commands.delete();
    commands.push_back(context_write(37, new_context(37, 1, 5000)));
    send_commands(commands);
    void'(send_data(37, 5000, 20));
    wait_idle("bypass setup");
    for (int q = 36; q < 38; q++) begin
      rob_packet config_header;
      rob_packet data_header;
      commands.delete();
      commands.push_back(context_write(q, new_context(q, 1, 1000)));
      config_header = config_packet(commands);
      bench.send(config_header);
      data_header = send_data(q, 1000, 20);
      void'(send_data(q, 1001, 20));
      wait_idle("configuration bypass");
      if (data_header.last_beat_cycle != config_header.last_beat_cycle + 1 ||
          data_header.last_beat_cycle > config_header.accepted_cycle)
        rob_log::fail($sformatf("bench: configuration bypass of QP %0d not exercised, data last beat at %0d, configuration last beat at %0d and header at %0d",
                                q, data_header.last_beat_cycle, config_header.last_beat_cycle, config_header.accepted_cycle));
      else
        rob_log::note($sformatf("configuration bypass of QP %0d: data header taken %0d cycles after the configuration header",
                                q, data_header.accepted_cycle - config_header.accepted_cycle));
    end

    note_case("bitmap write sets staged bits: QP 32 with 5 bits and staged 5 drains 5 slots on its head");
    commands.delete();
    value        = new_context(32, 2, 40);
    value.staged = 9'd5;
    commands.push_back(context_write(32, value));
    commands.push_back(command(OP_BMP_WRITE, 8'd0, 32, 128'h3E << 40));
    commands.push_back(command(OP_BMP_READ, 8'd0, 32, '0));
    send_commands(commands);
    void'(send_data(32, 40, 60));
    void'(send_data(32, 46, 60));
    commands.delete();
    commands.push_back(command(OP_CTX_READ, 8'd0, 32, '0));
    commands.push_back(command(OP_BMP_READ, 8'd0, 32, '0));
    send_commands(commands);
    wait_idle("bitmap write");

    note_case("a QP never configured (300) and a QP with size 0 (301): QP_DISABLED, nothing written");
    void'(send_data(300, 0, 40));
    void'(send_data(300, 5, 40));
    commands.delete();
    value      = new_context(301, 0, 77);
    commands.push_back(context_write(301, value));
    send_commands(commands);
    void'(send_data(301, 77, 40));
    void'(send_data(301, 78, 0));
    wait_idle("disabled QPs");

    note_case("a configuration packet of 120 commands across 61 beats");
    commands.delete();
    for (int i = 0; i < 120; i++)
      case (i % 4)
        0: commands.push_back(command(OP_CTX_READ, 8'd0, 30 + i % 3, '0));
        1: commands.push_back(command(OP_NOP, 8'd0, 0, '0));
        2: commands.push_back(command(OP_BMP_READ, 8'(i % 2), 30 + i % 3, '0));
        default: commands.push_back(command(OP_LIM_READ, 8'(i % 3), 0, '0));
      endcase
    send_commands(commands);
    void'(send_data(30, 7004, 40));
    wait_idle("long configuration packet");
  endtask

  //----------------------------------------------------------------------------
  // Run: backpressure
  //----------------------------------------------------------------------------

  function automatic int psn_at_slot(int epsn, int slot);
    return (epsn + ((slot - epsn) & 255)) & PSN_MASK;
  endfunction

  // Raises cp_ready for the one edge that takes the presented copy
  task automatic release_copy();
    int waited;
    int taken;
    waited = 0;
    while (cp_valid !== 1'b1 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (cp_valid !== 1'b1) begin
      rob_log::fail($sformatf("no copy command presented within 200 cycles, %0d expected", bench.model.copies.size()));
      return;
    end
    taken = bench.model.copy_count;
    bench.cp_ready.pulses = 1;
    cycles(2);
    if (bench.model.copy_count != taken + 1)
      rob_log::fail($sformatf("bench: a one-cycle cp_ready took %0d copy commands", bench.model.copy_count - taken));
  endtask

  // Packets into the first and last slot of a reserved span, into slots 255
  // and 0 where it wraps, and into the slot just outside each end
  task automatic probe_span(int qpn, int epsn, int first, int count);
    int slots[$];
    slots.push_back(first);
    slots.push_back((first + count - 1) % 256);
    if (first + count > 256) begin
      slots.push_back(255);
      slots.push_back(0);
    end
    slots.push_back((first + 255) % 256);
    slots.push_back((first + count + 1) % 256);
    foreach (slots[i])
      void'(send_data(qpn, psn_at_slot(epsn, slots[i]), bench.random.range(1, 32)));
  endtask

  task automatic run_backpressure();
    rob_sender    senders[$];
    rob_sender    sender;
    rob_command_t commands[$];
    int           qpns[$];

    note_case("backpressure setup: QPs 40 to 47 with slot codes 1 to 7");
    for (int q = 40; q < 48; q++) begin
      int size;
      int epsn;
      size = 1 + q % 7;
      epsn = bench.random.range(0, 24'hFF_FFFF);
      commands.push_back(context_write(q, new_context(q, size, epsn)));
      sender = new(q, size, epsn);
      senders.push_back(sender);
    end
    commands.push_back(context_write(48, new_context(48, 7, 100)));
    commands.push_back(context_write(49, new_context(49, 1, 0)));
    commands.push_back(context_write(50, new_context(50, 1, 0)));
    send_commands(commands);
    wait_idle("backpressure setup");

    note_case("mixed traffic with random back-pressure on wcmd, wdat, cp and evt");
    bench.wcmd_ready.set(60, 6);
    bench.wdat_ready.set(70, 12);
    bench.cp_ready.set(50, 8);
    bench.evt_ready.set(50, 10);
    bench.rx_idle_percent = 10;
    random_traffic(senders, 1000, 4, 3, 3, 25, 3);
    wait_idle("mixed traffic");

    note_case("long staged packets: QP 48 stages PSN 101 and 102 (65 beats each), then head 100 with wdat_ready mostly low");
    bench.wdat_ready.set(15, 20);
    bench.wcmd_ready.set(100);
    void'(send_data(48, 101, 4096));
    void'(send_data(48, 102, 4096));
    void'(send_data(48, 100, 10));
    void'(send_data(48, 104, 4096));
    void'(send_data(48, 103, 100));
    wait_idle("long staged packets");

    note_case("write commands held back while their data leaves: QP 48 stages 106, head 105 follows, wcmd_ready low for 300 cycles");
    bench.wdat_ready.set(100);
    bench.wcmd_ready.hold_low = 1;
    void'(send_data(48, 106, 2000));
    void'(send_data(48, 105, 64));
    cycles(300);
    bench.wcmd_ready.set(100);
    wait_idle("write commands held back");

    note_case("the same with random wcmd_ready");
    bench.wcmd_ready.set(10, 30);
    void'(send_data(48, 108, 2000));
    void'(send_data(48, 107, 64));
    wait_idle("write commands held back at random");
    bench.wcmd_ready.set(100);

    note_case("copy held across a drain: QP 49 drains slots 1 to 5 with cp_ready low, PSN 257 to 261 get NAK_RESERVED");
    bench.cp_ready.hold_low = 1;
    for (int psn = 1; psn <= 5; psn++)
      void'(send_data(49, psn, 50));
    void'(send_data(49, 0, 50));
    for (int psn = 257; psn <= 261; psn++)
      void'(send_data(49, psn, 30));
    void'(send_data(49, 6, 30));
    wait_idle("copy held", 1);
    cycles(50);

    note_case("the same slots accepted once the copy has been taken");
    bench.cp_ready.set(100);
    wait_idle("copy taken");
    for (int psn = 257; psn <= 261; psn++)
      void'(send_data(49, psn, 30));
    for (int psn = 7; psn <= 256; psn++)
      void'(send_data(49, psn, bench.random.range(0, 64)));
    wait_idle("drained slots reused");

    note_case("same-QP header two slots behind a run head: QP 50 head 0 then PSN 259, whose slot 3 the new run holds");
    bench.cp_ready.hold_low = 1;
    for (int psn = 1; psn <= 5; psn++)
      void'(send_data(50, psn, 20));
    wait_idle("run staged", 1);
    void'(send_data(50, 0, 20));
    void'(send_data(50, 259, 20));
    void'(send_data(50, 258, 20, 3));
    wait_idle("run head", 1);
    cycles(30);
    bench.cp_ready.set(100);
    wait_idle("run released");

    spans_case();
    held_copy_case();

    note_case("mixed traffic again with long bursts of back-pressure");
    bench.wcmd_ready.set(50, 40);
    bench.wdat_ready.set(60, 40);
    bench.cp_ready.set(40, 40);
    bench.evt_ready.set(40, 40);
    random_traffic(senders, 800, 4, 3, 3, 25, 2);
    commands.delete();
    for (int q = 40; q < 48; q++)
      commands.push_back(command(OP_CTX_READ, 8'd0, q, '0));
    send_commands(commands);
    wait_idle("bursty traffic");
    bench.wcmd_ready.set(100);
    bench.wdat_ready.set(100);
    bench.cp_ready.set(100);
    bench.evt_ready.set(100);
    bench.rx_idle_percent = 0;

    held_beat_case();
  endtask

  // No header is accepted while four runs wait in the drain queue, so a copy
  // is taken after each new run and before its probes
  task automatic spans_case();
    int           qpns  [6] = '{52, 53, 54, 55, 56, 57};
    int           sizes [6] = '{1, 2, 1, 3, 1, 2};
    int           heads [6] = '{250, 1000, 245, 761, 511, 4000};
    int           counts[6] = '{10, 10, 10, 7, 9, 100};
    int           psns[$];
    rob_command_t commands[$];

    note_case("reserved spans: runs of QPs 52 to 57 wait with cp_ready low, three across slot 255 (two copies each), one ending at slot 255, one from slot 0");
    foreach (qpns[i])
      commands.push_back(context_write(qpns[i], new_context(qpns[i], sizes[i], heads[i])));
    send_commands(commands);
    wait_idle("spans setup");
    bench.cp_ready.hold_low = 1;
    foreach (qpns[i]) begin
      psns.delete();
      for (int k = 1; k <= counts[i]; k++)
        psns.push_back(heads[i] + k);
      shuffle(psns);
      foreach (psns[k])
        void'(send_data(qpns[i], psns[k], bench.random.range(1, 32)));
    end
    wait_idle("spans staged", 1);

    note_case("reserved spans: heads of QPs 52, 53 and 54 back to back, then packets into and beside each span");
    for (int i = 0; i < 3; i++)
      void'(send_data(qpns[i], heads[i], 20));
    wait_idle("three runs queued", 1);
    for (int i = 0; i < 3; i++)
      probe_span(qpns[i], heads[i] + counts[i] + 1, (heads[i] + 1) % 256, counts[i]);
    wait_idle("three spans probed", 1);

    note_case("reserved spans: first copy of QP 52 taken, its span stays reserved until the second");
    release_copy();
    probe_span(qpns[0], heads[0] + counts[0] + 1, (heads[0] + 1) % 256, counts[0]);
    wait_idle("half a wrapped run taken", 1);

    note_case("reserved spans: each copy taken alone, with a new run queued after each of the first three");
    for (int i = 3; i < 6; i++) begin
      void'(send_data(qpns[i], heads[i], 20));
      wait_idle("run queued", 1);
      release_copy();
      for (int j = 0; j <= i; j++)
        probe_span(qpns[j], heads[j] + counts[j] + 1, (heads[j] + 1) % 256, counts[j]);
      wait_idle("spans probed", 1);
    end
    while (bench.model.copies.size() > 0) begin
      release_copy();
      foreach (qpns[j])
        probe_span(qpns[j], heads[j] + counts[j] + 1, (heads[j] + 1) % 256, counts[j]);
      wait_idle("spans probed", 1);
    end
    bench.cp_ready.set(100);
    wait_idle("spans released");
  endtask

  // The written count passes the held run's own count by more than 128 and
  // less than 256, where a plain 8-bit comparison reads it as not reached
  task automatic held_copy_case();
    rob_command_t commands[$];
    int           landed;
    int           psn_51;
    int           psn_58;
    int           psn_59;
    int           waited;

    note_case("copy held while 180 writes complete: QP 51 queues a run with cp_ready low, QPs 51, 58 and 59 write 180 packets, then cp_ready rises with no traffic");
    commands.push_back(context_write(51, new_context(51, 1, 0)));
    commands.push_back(context_write(58, new_context(58, 2, 300)));
    commands.push_back(context_write(59, new_context(59, 1, 70000)));
    send_commands(commands);
    wait_idle("held copy setup");
    bench.cp_ready.hold_low = 1;
    for (int psn = 1; psn <= 5; psn++)
      void'(send_data(51, psn, 30));
    void'(send_data(51, 0, 30));
    wait_idle("held run queued", 1);

    landed = bench.model.landed_count;
    psn_51 = 6;
    psn_58 = 300;
    psn_59 = 70000;
    for (int n = 0; n < 180; n++)
      case (n % 6)
        2:       void'(send_data(51, psn_51++, bench.random.range(1, 64)));
        3:       void'(send_data(59, psn_59++, bench.random.range(1, 64)));
        4:       void'(send_data(59, 70200 + n / 6, bench.random.range(1, 64)));
        default: void'(send_data(58, psn_58++, bench.random.range(1, 128)));
      endcase
    wait_idle("writes behind a held copy", 1);
    if (bench.model.landed_count - landed < 130)
      rob_log::fail($sformatf("bench: %0d writes completed behind the held copy, at least 130 needed",
                              bench.model.landed_count - landed));
    if (bench.model.copies.size() == 0)
      rob_log::fail("bench: the held copy was taken before cp_ready was released");
    rob_log::note($sformatf("held copy: %0d writes completed while it waited", bench.model.landed_count - landed));

    bench.cp_ready.set(100);
    waited = 0;
    while (bench.model.copies.size() > 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (bench.model.copies.size() > 0)
      rob_log::fail("held copy of QP 51 not issued within 200 cycles of cp_ready rising with traffic stopped");
    wait_idle("held copy released");
  endtask

  // While the realignment pipeline is held with a beat read, the FIFO reads
  // that beat's entry again, so no write may reach the entry. A dropped packet
  // behind the beat is skipped meanwhile, and the two packets after it fill
  // the FIFO. One of the head lengths ends on the held beat.
  task automatic held_beat_case();
    rob_command_t commands[$];
    rob_packet    packet;
    int           psn;

    note_case("held beat: QP 62 heads of 3 to 7 beats with wdat_ready low, each followed by a one-beat packet with a bad ICRC and two 64-beat packets that fill the FIFO");
    commands.push_back(context_write(62, new_context(62, 7, 0)));
    send_commands(commands);
    wait_idle("held beat setup");

    psn = 0;
    for (int beats = 3; beats <= 7; beats++) begin
      bench.wdat_ready.hold_low = 1;
      void'(send_data(62, psn, 64 * beats - 44));
      packet = random_packet(bench.random, 62, psn + 1, 8);
      corrupt(packet, bench.random);
      bench.send(packet);
      void'(send_data(62, psn + 1, 4052));
      void'(send_data(62, psn + 2, 4052));
      cycles(400);
      bench.wdat_ready.set(100);
      wait_idle("held beat");
      psn += 3;
    end
  endtask

  //----------------------------------------------------------------------------
  // Run: reset
  //----------------------------------------------------------------------------

  rob_packet first_access;

  // Asserts rst_core_n between clock edges, queues a header and a beat for
  // the first cycle after release, and checks that the header is taken. The
  // east side is reset with the pin, so its ready patterns restart too.
  task automatic core_reset(int hold);
    longint released;
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    bench.wcmd_ready.set(100);
    bench.wdat_ready.set(100);
    bench.cp_ready.set(100);
    bench.evt_ready.set(100);
    cycles(hold);
    first_access = random_packet(bench.random, 60, 5, 20);
    bench.send(first_access);
    begin
      rob_command_t commands[$];
      commands.push_back(command(OP_LIM_READ, 8'd0, 0, '0));
      commands.push_back(command(OP_LIM_READ, 8'd1, 0, '0));
      commands.push_back(command(OP_LIM_READ, 8'd2, 0, '0));
      commands.push_back(command(OP_CTX_READ, 8'd0, 60, '0));
      commands.push_back(command(OP_CTX_READ, 8'd0, 61, '0));
      commands.push_back(command(OP_BMP_READ, 8'd0, 61, '0));
      send_commands(commands);
    end
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    released = bench.cycle;
    cycles(1);
    if (rx_tvalid !== 1'b1)
      rob_log::fail("bench: no beat offered in the first cycle after the rst_core_n release");
    while (first_access.accepted_cycle < 0 && bench.cycle - released < RELEASE_BOUND + 40)
      cycles(1);
    if (first_access.accepted_cycle < 0)
      rob_log::fail($sformatf("first header after the rst_core_n release not taken within %0d cycles", RELEASE_BOUND + 40));
    else
      rob_log::note($sformatf("core reset: rx_tready rose %0d cycles after release, first header taken after %0d",
                              release_cycles, first_access.accepted_cycle - released));
    wait_idle("after core reset");
  endtask

  task automatic reset_traffic(rob_sender senders[$], int count);
    rob_command_t commands[$];
    foreach (senders[i])
      senders[i].missing.delete();
    foreach (senders[i])
      commands.push_back(context_write(senders[i].qpn, new_context(senders[i].qpn, senders[i].size, senders[i].next_psn)));
    send_commands(commands);
    random_traffic(senders, count, 5, 2, 2, 20, 2);
  endtask

  task automatic wait_parser_beat(rob_packet packet, int beat, int limit);
    int waited;
    waited = 0;
    while (!(bench.parser_packet == packet && bench.parser_beat >= beat) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      rob_log::fail($sformatf("bench: parser never reached beat %0d of %s", beat, packet.name()));
  endtask

  task automatic run_reset();
    rob_sender    senders[$];
    rob_sender    sender;
    rob_command_t commands[$];
    rob_packet    packet;

    for (int q = 60; q < 64; q++) begin
      sender = new(q, q == 60 ? 7 : 1 + q % 3, bench.random.range(0, 24'hFF_FFFF));
      senders.push_back(sender);
    end

    note_case("traffic before any reset on QPs 60 to 63");
    reset_traffic(senders, 200);
    wait_idle("first traffic");

    note_case("rst_core_n during a long packet on rx");
    reset_traffic(senders, 20);
    packet = send_data(60, senders[0].next_psn, 4096);
    void'(send_data(60, senders[0].next_psn + 1, 4096));
    wait_parser_beat(packet, 30, 5000);
    core_reset(5);

    note_case("rst_core_n during a drain with cp_ready low: QP 61 holds a 100-slot copy");
    reset_traffic(senders, 100);
    wait_idle("traffic before the drain");
    commands.delete();
    commands.push_back(context_write(61, new_context(61, 1, 0)));
    send_commands(commands);
    bench.cp_ready.hold_low = 1;
    for (int psn = 1; psn <= 100; psn++)
      void'(send_data(61, psn, 16));
    void'(send_data(61, 0, 16));
    wait_idle("drain queued", 1);
    cycles(20);
    if (cp_valid !== 1'b1)
      rob_log::note("cp_valid is low with the drain queued");
    core_reset(8);
    cycles(50);
    senders[1].size     = 1;
    senders[1].next_psn = 500;

    note_case("rst_core_n while a configuration packet arrives on rx");
    commands.delete();
    for (int i = 0; i < 100; i++)
      commands.push_back(command(OP_CTX_READ, 8'd0, 60 + i % 4, '0));
    reset_traffic(senders, 40);
    packet = config_packet(commands);
    bench.send(packet);
    wait_parser_beat(packet, 20, 20000);
    core_reset(3);

    note_case("rst_core_n while configuration commands wait for event space (evt_ready low)");
    reset_traffic(senders, 40);
    wait_idle("traffic before the configuration");
    bench.evt_ready.hold_low = 1;
    send_commands(commands);
    void'(send_data(62, senders[2].next_psn, 20));
    cycles(200);
    core_reset(12);

    note_case("rst_tx_n alone for 12 clk_tx cycles while core traffic runs");
    reset_traffic(senders, 300);
    cycles(150);
    @(posedge clk_tx);
    #0.27;
    rst_tx_n = 1'b0;
    repeat (12)
      @(posedge clk_tx);
    #0.31;
    rst_tx_n = 1'b1;
    wait_idle("traffic across the transmit reset");

    note_case("rst_tx_n again, released between clk_tx edges, and traffic afterwards");
    @(posedge clk_tx);
    #0.61;
    rst_tx_n = 1'b0;
    repeat (3)
      @(posedge clk_tx);
    #0.05;
    rst_tx_n = 1'b1;
    random_traffic(senders, 100, 5, 2, 2, 20, 2);
    wait_idle("after the transmit reset");

    $display("FIGURE core_reset_release_cycles %0d", release_cycles_max);
  endtask

  //----------------------------------------------------------------------------
  // Run: sameqp
  //----------------------------------------------------------------------------

  task automatic run_sameqp();
    rob_sender    senders[$];
    rob_sender    sender;
    rob_command_t commands[$];
    int           gaps[4] = '{0, 1, 3, 5};
    int           psn;
    int           length;

    note_case("sameqp setup: QPs 70 and 71 share an SRAM address in both banks, 72 and 74 are in bank 0");
    foreach (gaps[i]) begin
      int qpn;
      qpn = i == 3 ? 74 : 70 + i;
      sender = new(qpn, 1 + i, 24'hFF_FF00 + 17 * i);
      senders.push_back(sender);
      commands.push_back(context_write(qpn, new_context(qpn, 1 + i, 24'hFF_FF00 + 17 * i)));
    end
    send_commands(commands);
    wait_idle("sameqp setup");

    note_case("one QP back to back: in-order and out-of-order headers at the pace the design sets");
    for (int n = 0; n < 120; n++) begin
      psn = senders[0].pick(bench.random, 30, 5, 12);
      void'(send_data(70, psn, bench.random.range(0, 64), 0));
    end
    wait_idle("back to back");

    note_case("one QP every two slots (4 cycles) and every three slots (6 cycles)");
    for (int n = 0; n < 160; n++) begin
      psn = senders[0].pick(bench.random, 30, 5, 12);
      void'(send_data(70, psn, bench.random.range(0, 64), n < 80 ? 3 : 5));
    end
    wait_idle("two and three slots");

    note_case("run head followed two slots later by the next in-order packet and an out-of-order one");
    psn = senders[2].next_psn;
    for (int i = 1; i <= 3; i++)
      void'(send_data(72, psn + i, 50));
    wait_idle("run staged");
    void'(send_data(72, psn, 50));
    void'(send_data(72, psn + 4, 50, 3));
    void'(send_data(72, psn + 6, 50, 3));
    void'(send_data(72, psn + 5, 50, 3));
    void'(send_data(72, psn + 7, 50, 1));
    void'(send_data(72, psn + 9, 50, 5));
    void'(send_data(72, psn + 8, 50, 0));
    senders[2].next_psn = psn + 10;
    wait_idle("run head");

    note_case("A B A and A A B B patterns over QPs sharing an address or a bank, random gaps");
    for (int n = 0; n < 1000; n++) begin
      int pick;
      pick = n % 32 < 8 ? n % 2 : n % 32 < 16 ? (n / 2) % 2 : bench.random.range(0, 3);
      psn    = senders[pick].pick(bench.random, 30, 5, 12);
      length = bench.random.range(0, slot_of(senders[pick].size) < 80 ? slot_of(senders[pick].size) : 80);
      void'(send_data(senders[pick].qpn, psn, length, gaps[bench.random.range(0, 3)]));
    end
    commands.delete();
    foreach (senders[i]) begin
      commands.push_back(command(OP_CTX_READ, 8'd0, senders[i].qpn, '0));
      commands.push_back(command(OP_BMP_READ, 8'd0, senders[i].qpn, '0));
    end
    send_commands(commands);
    wait_idle("mixed patterns");

    note_case("configuration reads and writes between same-QP headers");
    for (int n = 0; n < 20; n++) begin
      psn = senders[1].pick(bench.random, 30, 0, 12);
      void'(send_data(71, psn, 30));
      commands.delete();
      commands.push_back(command(OP_CTX_READ, 8'd0, 71, '0));
      if (n % 5 == 4)
        commands.push_back(command(OP_BMP_READ, 8'd0, 71, '0));
      send_commands(commands);
    end
    wait_idle("configuration between headers");
  endtask

  //----------------------------------------------------------------------------
  // Main sequence
  //----------------------------------------------------------------------------

  initial begin : watchdog
    #1_000_000;
    rob_log::fail("watchdog: run exceeded 1 ms of simulated time");
    $display("BENCH FAIL: watchdog, %0d failed checks, first: %s", rob_log::errors, rob_log::first_error);
    $error("bench failed");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench       = new(longint'(seed));
    bench.trace = $test$plusargs("trace");
    rob_log::note($sformatf("test %s, seed %0d", test_name, seed));

    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    cycles(4);
    bench.checks_armed = 1;
    cycles(4);
    #0.2;
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;

    case (test_name)
      "workload":     run_workload();
      "reorder":      run_reorder();
      "pool":         run_pool();
      "icrc":         run_icrc();
      "config":       run_config();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "sameqp":       run_sameqp();
      default:        rob_log::fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of run");
    cycles(100);
    bench.model.check_drained("end of run");
    bench.model.check_placements("at the end of the run");
    if (bench.txp_checked < 100)
      rob_log::fail($sformatf("pass-through compared on %0d clk_tx cycles only", bench.txp_checked));
    bench.model.summary();
    $display("FIGURE cycles %0d", bench.cycle);
    if (rob_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", rob_log::errors, rob_log::first_error);
      $error("bench failed");
    end
    $finish;
  end

endmodule
