Release 1.4: testbench cases for hard share
===========================================

The testbench and reference model of the changed design are the frozen
design's, in tb/, with this patch applied. make builds them under
build/metal_eco/tb, beside the changed RTL, and the frozen design's bench in
tb/ stays as it is.

The reference model gains limit register 3, POOL_MODE, under the define
ROB_POOL_MODE, which design_metal_eco.json's bench gives (Alnair-ROB
Specification, sections 7 and 8.2; Alnair-ROB Interface Specification,
section 6.2). The config run's bad limit index becomes the first index past
the registers, 4 with the define, so HARD_SHARE stays clear and the existing
runs repeat release 1.3. Two runs are added: hardshare (the share rule with
HARD_SHARE clear and set, index 3 written and read, index 4 and 255 still
bad, the reset value) and poolmode (the mode set and cleared between headers
in traffic, and across a core reset). The model's self-test covers limit 3
in both builds.

diff --git a/tb/alnair_rob_tb.sv b/tb/alnair_rob_tb.sv
index 0919373..25b7efb 100644
--- a/tb/alnair_rob_tb.sv
+++ b/tb/alnair_rob_tb.sv
@@ -954,14 +954,16 @@ module alnair_rob_tb;
     send_commands(commands);
     wait_idle("write and read");
 
-    note_case("CFG_BAD: unknown opcodes, bitmap half 2, limit 3 and 255; nothing changes");
+    // Release 1.3 has no limit 3; with POOL_MODE the first bad limit is 4,
+    // so HARD_SHARE stays clear and the run repeats release 1.3
+    note_case($sformatf("CFG_BAD: unknown opcodes, bitmap half 2, limit %0d and 255; nothing changes", LIMIT_COUNT));
     commands.delete();
     commands.push_back(command(8'h07, 8'd0, 33, '1));
     commands.push_back(command(8'h80, 8'd1, 34, '1));
     commands.push_back(command(8'hFF, 8'd0, 35, '1));
     commands.push_back(command(OP_BMP_WRITE, 8'd2, 33, '1));
     commands.push_back(command(OP_BMP_READ, 8'd5, 33, '0));
-    commands.push_back(command(OP_LIM_WRITE, 8'd3, 0, 128'd5));
+    commands.push_back(command(OP_LIM_WRITE, 8'(LIMIT_COUNT), 0, 128'd5));
     commands.push_back(command(OP_LIM_READ, 8'd255, 0, '0));
     commands.push_back(command(OP_BMP_READ, 8'd0, 33, '0));
     commands.push_back(command(OP_BMP_READ, 8'd1, 33, '0));
@@ -1606,6 +1608,372 @@ module alnair_rob_tb;
     wait_idle("configuration between headers");
   endtask
 
+`ifdef ROB_POOL_MODE
+
+  //----------------------------------------------------------------------------
+  // Release 1.4: POOL_MODE and HARD_SHARE
+  //----------------------------------------------------------------------------
+
+  // The runs below are built only with ROB_POOL_MODE, which gives the model
+  // limit register 3. The counts that each case states are checked on the
+  // model, so a case that does not make the decisions it names is a bench
+  // fault.
+
+  function automatic int outcome_count(string name);
+    return bench.model.outcome.exists(name) ? bench.model.outcome[name] : 0;
+  endfunction
+
+  function automatic void expect_staged(string label, int qpn, int staged);
+    if (int'(bench.model.contexts[qpn].staged) != staged)
+      rob_log::fail($sformatf("bench: %s: QP %0d has %0d packets staged, the case needs %0d",
+                              label, qpn, bench.model.contexts[qpn].staged, staged));
+  endfunction
+
+  function automatic void expect_refusals(string label, int earlier, int count);
+    if (outcome_count("NAK_POOL") - earlier != count)
+      rob_log::fail($sformatf("bench: %s: %0d NAK_POOL, the case needs %0d",
+                              label, outcome_count("NAK_POOL") - earlier, count));
+  endfunction
+
+  function automatic rob_command_t pool_mode_write(logic [15:0] value);
+    return command(OP_LIM_WRITE, LIMIT_POOL_MODE, 0, {112'h5A5A_0000_FFFF_0000_A5A5_FFFF_0000, value});
+  endfunction
+
+  function automatic rob_command_t limit_read(int index);
+    return command(OP_LIM_READ, 8'(index), 0, '0);
+  endfunction
+
+  task automatic set_pool_mode(logic [15:0] value);
+    rob_command_t commands[$];
+    commands.push_back(pool_mode_write(value));
+    commands.push_back(limit_read(3));
+    send_commands(commands);
+  endtask
+
+  task automatic set_limits(int pool_size, int high_water, int share);
+    rob_command_t commands[$];
+    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'(pool_size)));
+    commands.push_back(command(OP_LIM_WRITE, 8'd1, 0, 128'(high_water)));
+    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'(share)));
+    for (int i = 0; i < 4; i++)
+      commands.push_back(limit_read(i));
+    send_commands(commands);
+  endtask
+
+  // Sends every PSN that the model's bitmap lacks from ePSN up to the
+  // sender's next PSN, in order, so each is the in-order head when taken
+  task automatic fill_holes(rob_sender senders[$]);
+    foreach (senders[i]) begin
+      int qpn;
+      int epsn;
+      qpn  = senders[i].qpn;
+      epsn = int'(bench.model.contexts[qpn].epsn);
+      for (int psn = epsn; psn < senders[i].next_psn; psn++)
+        if (!bench.model.bitmap[qpn][psn % 256])
+          void'(send_data(qpn, psn, bench.random.range(0, 64)));
+      senders[i].missing.delete();
+    end
+  endtask
+
+  // A configuration packet with one data header of another QP right in
+  // front of it and one right behind it, the second taken in the first
+  // acceptance slot after the packet
+  task automatic mode_between(logic [15:0] value, int lead_qpn, int lead_psn,
+                              int trail_qpn, int trail_psn);
+    rob_command_t commands[$];
+    rob_packet    config_header;
+    rob_packet    lead_header;
+    rob_packet    trail_header;
+    lead_header = send_data(lead_qpn, lead_psn, 20);
+    commands.push_back(pool_mode_write(value));
+    config_header = config_packet(commands);
+    bench.send(config_header);
+    trail_header = send_data(trail_qpn, trail_psn, 20);
+    wait_idle("mode between headers");
+    if (trail_header.last_beat_cycle != config_header.last_beat_cycle + 1 ||
+        trail_header.last_beat_cycle > config_header.accepted_cycle ||
+        lead_header.accepted_cycle > config_header.accepted_cycle)
+      rob_log::fail($sformatf("bench: mode change between headers not exercised, configuration last beat at %0d and header at %0d, next data last beat at %0d",
+                              config_header.last_beat_cycle, config_header.accepted_cycle, trail_header.last_beat_cycle));
+    else
+      rob_log::note($sformatf("HARD_SHARE %0d: header before it taken %0d cycles ahead of the configuration header, header after it %0d cycles behind",
+                              value[0], config_header.accepted_cycle - lead_header.accepted_cycle,
+                              trail_header.accepted_cycle - config_header.accepted_cycle));
+  endtask
+
+  //----------------------------------------------------------------------------
+  // Run: hardshare
+  //----------------------------------------------------------------------------
+
+  task automatic run_hardshare();
+    rob_command_t commands[$];
+    rob_sender    senders[$];
+    rob_sender    sender;
+    int           qpns[$];
+    int           naks;
+    int           level;
+
+    note_case("hard share setup: QPs 40 to 47 at ePSN 0, SHARE 4, POOL_SIZE 4096 and HIGH_WATER 3072, POOL_MODE 0");
+    for (int q = 40; q < 48; q++)
+      qpns.push_back(q);
+    configure(qpns, 1, 0);
+    set_limits(4096, 3072, 4);
+    wait_idle("hard share setup");
+
+    note_case("HARD_SHARE clear, as release 1.3: QP 40 stages 6 packets, over its share of 4, far below the high-water mark");
+    naks = outcome_count("NAK_POOL");
+    for (int psn = 1; psn <= 6; psn++)
+      void'(send_data(40, psn, bench.random.range(1, 64)));
+    wait_idle("share not enforced");
+    expect_staged("HARD_SHARE clear", 40, 6);
+    expect_refusals("HARD_SHARE clear", naks, 0);
+
+    note_case("HARD_SHARE set at occupancy 6: QP 40 (6 staged) gets NAK_POOL twice, QP 41 stages 4 and its fifth gets NAK_POOL, QP 42 stages up to 4");
+    set_pool_mode(16'h0001);
+    naks = outcome_count("NAK_POOL");
+    void'(send_data(40, 7, 20));
+    void'(send_data(40, 8, 20));
+    for (int psn = 1; psn <= 5; psn++)
+      void'(send_data(41, psn, bench.random.range(1, 64)));
+    for (int psn = 2; psn <= 4; psn++)
+      void'(send_data(42, psn, 20));
+    void'(send_data(42, 10, 20));
+    void'(send_data(42, 11, 20));
+    void'(send_data(42, 12, 20));
+    wait_idle("share enforced below the high-water mark");
+    expect_staged("HARD_SHARE set", 40, 6);
+    expect_staged("HARD_SHARE set", 41, 4);
+    expect_staged("HARD_SHARE set", 42, 4);
+    expect_refusals("HARD_SHARE set", naks, 5);
+
+    note_case("HARD_SHARE set, in-order packets still taken: QP 40 PSN 0 drains PSN 1 to 6, then QP 40 stages 4 again and its fifth gets NAK_POOL");
+    naks = outcome_count("NAK_POOL");
+    void'(send_data(40, 0, 20));
+    void'(send_data(40, 7, 20));
+    void'(send_data(40, 9, 20));
+    void'(send_data(40, 10, 20));
+    void'(send_data(40, 11, 20));
+    void'(send_data(40, 12, 20));
+    void'(send_data(40, 13, 20));
+    void'(send_data(41, 0, 20));
+    wait_idle("in order with HARD_SHARE set");
+    expect_staged("in order with HARD_SHARE set", 40, 4);
+    expect_staged("in order with HARD_SHARE set", 41, 0);
+    expect_refusals("in order with HARD_SHARE set", naks, 1);
+
+    note_case("HARD_SHARE set with SHARE 0: every out-of-order packet refused, in-order ones taken; with SHARE 65535 none refused");
+    set_limits(4096, 3072, 0);
+    naks = outcome_count("NAK_POOL");
+    void'(send_data(43, 1, 20));
+    void'(send_data(43, 2, 20));
+    void'(send_data(43, 0, 20));
+    void'(send_data(43, 2, 20));
+    void'(send_data(43, 1, 20));
+    wait_idle("share 0");
+    expect_staged("SHARE 0", 43, 0);
+    expect_refusals("SHARE 0", naks, 3);
+    set_limits(4096, 3072, 65535);
+    for (int psn = 3; psn <= 10; psn++)
+      void'(send_data(43, psn, 20));
+    wait_idle("share 65535");
+    expect_staged("SHARE 65535", 43, 8);
+    expect_refusals("SHARE 65535", naks, 3);
+
+    // The copies have all returned, so the occupancy is the sum of the
+    // staged counts and stays there while only out-of-order packets arrive
+    note_case("POOL_SIZE and HIGH_WATER rules unchanged with HARD_SHARE set: POOL_SIZE at occupancy + 3, HIGH_WATER at occupancy + 1, SHARE 4");
+    level = bench.model.occupancy;
+    set_limits(level + 3, level + 1, 4);
+    naks = outcome_count("NAK_POOL");
+    void'(send_data(44, 1, 20));
+    void'(send_data(44, 2, 20));
+    void'(send_data(45, 1, 20));
+    void'(send_data(45, 2, 20));
+    void'(send_data(44, 3, 20));
+    void'(send_data(42, 13, 20));
+    wait_idle("full pool with HARD_SHARE set");
+    expect_staged("full pool", 44, 2);
+    expect_staged("full pool", 45, 1);
+    expect_refusals("full pool", naks, 3);
+
+    note_case("HARD_SHARE clear above the high-water mark: QP 40 (4 staged) still NAK_POOL, QP 44 (2 staged) taken");
+    commands.delete();
+    commands.push_back(pool_mode_write(16'h0000));
+    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'd4096));
+    commands.push_back(limit_read(3));
+    send_commands(commands);
+    naks = outcome_count("NAK_POOL");
+    void'(send_data(40, 14, 20));
+    void'(send_data(44, 3, 20));
+    wait_idle("crowded with HARD_SHARE clear");
+    expect_staged("crowded, HARD_SHARE clear", 44, 3);
+    expect_refusals("crowded, HARD_SHARE clear", naks, 1);
+
+    note_case("HARD_SHARE clear below the high-water mark again: QP 41 (ePSN 5) stages 6, over its share");
+    set_limits(4096, 3072, 4);
+    naks = outcome_count("NAK_POOL");
+    for (int psn = 6; psn <= 11; psn++)
+      void'(send_data(41, psn, 20));
+    wait_idle("HARD_SHARE clear again");
+    expect_staged("HARD_SHARE clear again", 41, 6);
+    expect_refusals("HARD_SHARE clear again", naks, 0);
+
+    note_case("the mode lands between two headers: QP 41 (6 staged) taken right before HARD_SHARE is set and QP 42 (4 staged) refused right after; then QP 42 refused before it clears and QP 41 taken after");
+    naks = outcome_count("NAK_POOL");
+    mode_between(16'h0001, 41, 12, 42, 14);
+    expect_staged("mode set between headers", 41, 7);
+    expect_refusals("mode set between headers", naks, 1);
+    naks = outcome_count("NAK_POOL");
+    mode_between(16'h0000, 42, 15, 41, 13);
+    expect_staged("mode cleared between headers", 41, 8);
+    expect_refusals("mode cleared between headers", naks, 1);
+
+    note_case("the mode set and cleared while packets flow: QPs 48 to 55, SHARE 3, random reordering and back-pressure, a configuration packet toggling HARD_SHARE after every 40 packets");
+    commands.delete();
+    for (int q = 48; q < 56; q++) begin
+      int epsn;
+      epsn = bench.random.range(0, 24'hFF_FFFF);
+      commands.push_back(context_write(q, new_context(q, 1 + q % 2, epsn)));
+      sender = new(q, 1 + q % 2, epsn);
+      senders.push_back(sender);
+    end
+    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'd3));
+    send_commands(commands);
+    wait_idle("flowing setup");
+    bench.wcmd_ready.set(70, 8);
+    bench.wdat_ready.set(70, 8);
+    bench.cp_ready.set(60, 8);
+    bench.evt_ready.set(80, 4);
+    naks = outcome_count("NAK_POOL");
+    for (int round = 0; round < 12; round++) begin
+      random_traffic(senders, 40, 5, 1, 3, 30, 2);
+      commands.delete();
+      commands.push_back(pool_mode_write(16'(1 - round % 2)));
+      if (round % 3 == 0)
+        commands.push_back(limit_read(3));
+      send_commands(commands);
+      if (round % 4 == 3) begin
+        wait_idle("flowing traffic");
+        fill_holes(senders);
+      end
+    end
+    wait_idle("flowing traffic");
+    fill_holes(senders);
+    wait_idle("holes filled");
+    bench.wcmd_ready.set(100);
+    bench.wdat_ready.set(100);
+    bench.cp_ready.set(100);
+    bench.evt_ready.set(100);
+    rob_log::note($sformatf("flowing traffic: %0d NAK_POOL", outcome_count("NAK_POOL") - naks));
+    if (outcome_count("NAK_POOL") - naks < 10)
+      rob_log::fail($sformatf("bench: only %0d NAK_POOL while the mode changed, the case needs 10 or more",
+                              outcome_count("NAK_POOL") - naks));
+  endtask
+
+  //----------------------------------------------------------------------------
+  // Run: poolmode
+  //----------------------------------------------------------------------------
+
+  task automatic run_poolmode();
+    rob_command_t commands[$];
+    int           qpns[$];
+    int           naks;
+    int           bad_set[] = '{4, 5, 6, 7, 131, 255};
+    int           bad_clear[] = '{4, 7, 131, 255};
+
+    note_case("POOL_MODE after reset reads 0, with the other limits at 4096, 3072, 64");
+    commands.push_back(limit_read(3));
+    for (int i = 0; i < 4; i++)
+      commands.push_back(limit_read(i));
+    send_commands(commands);
+    wait_idle("reset value");
+
+    note_case("POOL_MODE written and read back: only bit 0 is kept, bits 15:1 and data bits above 15 ignored, the other limits unchanged");
+    commands.delete();
+    commands.push_back(pool_mode_write(16'hFFFF));
+    commands.push_back(limit_read(3));
+    commands.push_back(pool_mode_write(16'hFFFE));
+    commands.push_back(limit_read(3));
+    commands.push_back(pool_mode_write(16'h0002));
+    commands.push_back(limit_read(3));
+    commands.push_back(pool_mode_write(16'h8001));
+    commands.push_back(limit_read(3));
+    commands.push_back(limit_read(0));
+    commands.push_back(limit_read(1));
+    commands.push_back(limit_read(2));
+    commands.push_back(command(OP_LIM_WRITE, 8'd0, 0, 128'd4000));
+    commands.push_back(command(OP_LIM_WRITE, 8'd1, 0, 128'd3000));
+    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'd50));
+    commands.push_back(limit_read(3));
+    commands.push_back(pool_mode_write(16'h0000));
+    commands.push_back(limit_read(3));
+    commands.push_back(pool_mode_write(16'h0001));
+    for (int i = 0; i < 4; i++)
+      commands.push_back(limit_read(i));
+    send_commands(commands);
+    wait_idle("POOL_MODE written");
+
+    note_case("CFG_BAD: limit indexes 4 to 7, 131 and 255 written with 0 and read, with HARD_SHARE set; nothing changes");
+    commands.delete();
+    foreach (bad_set[i]) begin
+      commands.push_back(command(OP_LIM_WRITE, 8'(bad_set[i]), 0, '0));
+      commands.push_back(limit_read(bad_set[i]));
+    end
+    for (int i = 0; i < 4; i++)
+      commands.push_back(limit_read(i));
+    send_commands(commands);
+    wait_idle("bad limit indexes, mode set");
+
+    note_case("CFG_BAD: limit indexes 4, 7, 131 and 255 written with ones, with HARD_SHARE clear; nothing changes");
+    commands.delete();
+    commands.push_back(pool_mode_write(16'h0000));
+    foreach (bad_clear[i])
+      commands.push_back(command(OP_LIM_WRITE, 8'(bad_clear[i]), 0, '1));
+    for (int i = 0; i < 4; i++)
+      commands.push_back(limit_read(i));
+    send_commands(commands);
+    wait_idle("bad limit indexes, mode clear");
+
+    note_case("HARD_SHARE written through a full register value: 0xFFFF refuses QP 56 (SHARE 2, 2 staged), 0xFFFE lets it stage");
+    for (int q = 56; q < 58; q++)
+      qpns.push_back(q);
+    configure(qpns, 1, 0);
+    commands.delete();
+    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'd2));
+    commands.push_back(pool_mode_write(16'hFFFF));
+    send_commands(commands);
+    naks = outcome_count("NAK_POOL");
+    void'(send_data(56, 1, 20));
+    void'(send_data(56, 2, 20));
+    void'(send_data(56, 3, 20));
+    set_pool_mode(16'hFFFE);
+    void'(send_data(56, 4, 20));
+    wait_idle("mode from the register value");
+    expect_staged("mode from the register value", 56, 3);
+    expect_refusals("mode from the register value", naks, 1);
+
+    note_case("core reset with HARD_SHARE set: POOL_MODE reads 0 after it, and a QP over its share stages below the high-water mark");
+    set_pool_mode(16'h0001);
+    wait_idle("mode set before the reset");
+    core_reset(6);
+    commands.delete();
+    commands.push_back(limit_read(3));
+    commands.push_back(context_write(57, new_context(57, 1, 0)));
+    commands.push_back(command(OP_LIM_WRITE, 8'd2, 0, 128'd2));
+    commands.push_back(limit_read(3));
+    send_commands(commands);
+    naks = outcome_count("NAK_POOL");
+    for (int psn = 1; psn <= 4; psn++)
+      void'(send_data(57, psn, 20));
+    wait_idle("after the core reset");
+    expect_staged("after the core reset", 57, 4);
+    expect_refusals("after the core reset", naks, 0);
+    void'(send_data(57, 0, 20));
+    wait_idle("drained after the core reset");
+  endtask
+
+`endif
+
   //----------------------------------------------------------------------------
   // Main sequence
   //----------------------------------------------------------------------------
@@ -1643,6 +2011,10 @@ module alnair_rob_tb;
       "backpressure": run_backpressure();
       "reset":        run_reset();
       "sameqp":       run_sameqp();
+`ifdef ROB_POOL_MODE
+      "hardshare":    run_hardshare();
+      "poolmode":     run_poolmode();
+`endif
       default:        rob_log::fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/rob_model_selftest.sv b/tb/rob_model_selftest.sv
index 490f173..e0b5747 100644
--- a/tb/rob_model_selftest.sv
+++ b/tb/rob_model_selftest.sv
@@ -162,6 +162,26 @@ module rob_model_selftest;
     model.execute(8'h09, 8'd0, 7, '0);
     check(last_code() == EVT_CFG_BAD, "unknown opcode is CFG_BAD");
 
+    // Limit 3: POOL_MODE with ROB_POOL_MODE, else a bad index (release 1.3)
+    model.execute(OP_LIM_WRITE, 8'd3, 0, 128'hFFFF);
+    check(last_code() == (POOL_MODE ? EVT_CFG_ACK : EVT_CFG_BAD), "limit 3 write");
+    model.execute(OP_LIM_WRITE, 8'd4, 0, 128'd0);
+    check(last_code() == EVT_CFG_BAD, "limit 4 write is CFG_BAD");
+    model.replies.delete();
+    model.execute(OP_LIM_READ, 8'd3, 0, '0);
+    check(POOL_MODE ? model.replies[0].word == event_word(EVT_CFG_DATA, OP_LIM_READ, 8'd3, 0, 128'd1)
+                    : last_code() == EVT_CFG_BAD, "limit 3 reads bit 0 alone");
+
+    // HARD_SHARE: the share rule below the high-water mark
+    model.clear();
+    model.limit[2] = 16'd2;
+    load(22, 1, 0, 64'h0008_0000_4000_0000);
+    model.replies.delete();
+    model.execute(OP_LIM_WRITE, 8'd3, 0, 128'd1);
+    for (int psn = 1; psn <= 3; psn++)
+      offer(packet_at(22, psn, 8));
+    check(model.occupancy == (POOL_MODE ? 2 : 3), "HARD_SHARE stops QP 22 at its share of two");
+
     if (failures == 0)
       $display("SELFTEST PASS");
     else
diff --git a/tb/rob_tb_pkg.sv b/tb/rob_tb_pkg.sv
index 0207949..272b06c 100644
--- a/tb/rob_tb_pkg.sv
+++ b/tb/rob_tb_pkg.sv
@@ -42,6 +42,21 @@ package rob_tb_pkg;
   localparam logic [15:0] HIGH_WATER_RESET = 16'd3072;
   localparam logic [15:0] SHARE_RESET      = 16'd64;
 
+  // Release 1.4 adds limit register 3, POOL_MODE, whose bit 0 is HARD_SHARE.
+  // The model has it only when the bench is built with ROB_POOL_MODE, which
+  // the changed design's bench gives; without it the model is release 1.3,
+  // where index 3 is a bad command.
+`ifdef ROB_POOL_MODE
+  localparam bit          POOL_MODE        = 1'b1;
+  localparam int          LIMIT_COUNT      = 4;
+`else
+  localparam bit          POOL_MODE        = 1'b0;
+  localparam int          LIMIT_COUNT      = 3;
+`endif
+  localparam logic [7:0]  LIMIT_POOL_MODE  = 8'd3;
+  localparam logic [15:0] POOL_MODE_RESET  = 16'd0;
+  localparam logic [15:0] POOL_MODE_BITS   = 16'h0001;
+
   typedef struct packed {
     logic [51:0] place;
     logic [39:0] ring;
@@ -546,7 +561,7 @@ package rob_tb_pkg;
     rob_context_t contexts [QP_COUNT];
     logic [255:0] bitmap [QP_COUNT];
     rob_packet    staged [int];
-    logic [15:0]  limit [3];
+    logic [15:0]  limit [LIMIT_COUNT];
     int           occupancy;
     rob_job       jobs[$];
     rob_fence     fences[$];
@@ -588,6 +603,8 @@ package rob_tb_pkg;
       limit[0]  = POOL_SIZE_RESET;
       limit[1]  = HIGH_WATER_RESET;
       limit[2]  = SHARE_RESET;
+      if (POOL_MODE)
+        limit[LIMIT_COUNT - 1] = POOL_MODE_RESET;
       occupancy = 0;
       jobs.delete();
       fences.delete();
@@ -680,8 +697,14 @@ package rob_tb_pkg;
       write_data.push_back(write);
     endfunction
 
+    // HARD_SHARE (POOL_MODE bit 0) applies the share rule at any occupancy
+    function bit hard_share();
+      return POOL_MODE && limit[LIMIT_COUNT - 1][0];
+    endfunction
+
     function bit pool_drops(int level, int qp_staged);
-      return level >= int'(limit[0]) || (level >= int'(limit[1]) && qp_staged >= int'(limit[2]));
+      return level >= int'(limit[0]) ||
+             ((level >= int'(limit[1]) || hard_share()) && qp_staged >= int'(limit[2]));
     endfunction
 
     function void classify(rob_packet packet);
@@ -948,13 +971,15 @@ package rob_tb_pkg;
           end
         end
         OP_LIM_WRITE: begin
-          if (index > 2)
+          if (index >= LIMIT_COUNT)
             code = EVT_CFG_BAD;
+          else if (index == LIMIT_POOL_MODE)
+            limit[index] = data[15:0] & POOL_MODE_BITS;
           else
             limit[index] = data[15:0];
         end
         OP_LIM_READ: begin
-          if (index > 2)
+          if (index >= LIMIT_COUNT)
             code = EVT_CFG_BAD;
           else begin
             code = EVT_CFG_DATA;
