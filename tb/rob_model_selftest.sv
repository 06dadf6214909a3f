//------------------------------------------------------------------------------
// rob_model_selftest.sv
// Self-test of the ICRC function and reference model
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module rob_model_selftest;

  import rob_tb_pkg::*;

  rob_random random;
  rob_host   host;
  rob_model  model;
  int        failures = 0;

  task automatic check(bit condition, string text);
    if (!condition) begin
      failures++;
      $display("SELFTEST FAIL: %s", text);
    end
  endtask

  function automatic rob_packet packet_at(int qpn, int psn, int length);
    rob_packet packet;
    packet                = random_packet(random, qpn, psn, length);
    packet.accepted_cycle = 0;
    return packet;
  endfunction

  task automatic offer(rob_packet packet);
    model.header(packet);
    model.step(0);
  endtask

  task automatic load(int qpn, int size, int epsn, longint unsigned place);
    rob_context_t value;
    value       = '0;
    value.epsn  = 24'(epsn);
    value.size  = 3'(size);
    value.ring  = 40'(64'h0004_0000_0000_0000 + (longint'(qpn) << 20) >> 12);
    value.place = 52'(place);
    model.execute(OP_CTX_WRITE, 8'd0, qpn, value);
  endtask

  function automatic logic [7:0] last_code();
    return model.replies[model.replies.size() - 1].word[7:0];
  endfunction

  initial begin
    byte unsigned text[$];
    rob_packet    packet;
    logic [31:0]  crc;

    random = new(7);
    host   = new();
    model  = new(host);

    // CRC-32 check value
    crc = 32'hFFFF_FFFF;
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    foreach (text[i])
      crc = crc32_step(crc, text[i]);
    check(~crc == 32'hCBF4_3926, $sformatf("CRC-32 of 123456789 is 0x%08h", ~crc));

    // ICRC residue over a whole packet, least significant byte first
    packet = random_packet(random, 5, 100, 77);
    crc    = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++)
      crc = crc32_step(crc, 8'hFF);
    foreach (packet.data[i])
      crc = crc32_step(crc, icrc_variant(i) && i < packet.data.size() - 4 ? 8'hFF : packet.data[i]);
    check(crc == 32'hDEBB_20E3, $sformatf("ICRC residue is 0x%08h", crc));
    check(icrc_good(packet.data), "sealed packet has a good ICRC");
    touch_variant_fields(packet, random);
    check(icrc_good(packet.data), "variant fields are masked");
    corrupt(packet, random);
    check(!icrc_good(packet.data), "a flipped bit breaks the ICRC");

    // Ring wrap: ePSN 250, staged 251..260, head gives two copies of 5
    load(10, 1, 250, 64'h0008_0000_0000_0000);
    model.replies.delete();
    for (int psn = 251; psn <= 260; psn++)
      offer(packet_at(10, psn, 20));
    check(model.writes.size() == 10, "ten staging writes");
    check(model.writes[0].address == 64'h0004_0000_00A0_0000 + 251 * 64, "staging address of PSN 251");
    model.writes.delete();
    offer(packet_at(10, 250, 20));
    check(model.copies.size() == 2, "two copy commands at the ring wrap");
    check(model.copies[0].count == 5 && model.copies[1].count == 5, "copy counts 5 and 5");
    check(model.copies[0].source == 64'h0004_0000_00A0_0000 + 251 * 64, "first copy source slot 251");
    check(model.copies[1].source == 64'h0004_0000_00A0_0000, "second copy source slot 0");
    check(model.copies[1].destination == 64'h0008_0000_0000_0000 + 6 * 64, "second copy destination");
    check(model.contexts[10].epsn == 261 && model.contexts[10].staged == 0, "ePSN 261 after the run");
    check(model.contexts[10].place == 52'h8_0000_0000_0000 + 11 * 64, "placement advanced by 11 slots");
    check(model.occupancy == 10, "occupancy 10 until the copies are taken");
    model.copies.delete();
    model.jobs.delete();
    model.writes.delete();
    model.write_data.delete();

    // Full window
    load(12, 1, 1000, 64'h0008_0000_1000_0000);
    for (int psn = 1001; psn <= 1255; psn++)
      offer(packet_at(12, psn, 8));
    offer(packet_at(12, 1000, 8));
    check(model.copies.size() == 2 && model.copies[0].count == 23 && model.copies[1].count == 232,
          "full window drains 23 and 232 slots");
    check(model.contexts[12].epsn == 1256, "ePSN advances by 256");

    // Reservation: slots of QP 12 held by the full-window job until accepted
    model.replies.delete();
    offer(packet_at(12, 1256 + 10, 8));
    check(last_code() == EVT_NAK_RESERVED, "slot of a queued drain is NAK_RESERVED");
    while (model.copies.size() > 0) begin
      model.copies[0].deliveries.delete();
      model.copy_seen(model.copies[0].source, model.copies[0].destination, model.copies[0].count,
                      model.copies[0].size, model.copies[0].qpn, 100);
    end
    check(model.jobs.size() == 0, "job released by its last copy");

    // Class boundaries at ePSN 1256
    model.replies.delete();
    offer(packet_at(12, 1256 + 255, 8));
    check(model.replies.size() == 0, "offset 255 is staged");
    offer(packet_at(12, 1256 + 256, 8));
    check(last_code() == EVT_NAK_WINDOW, "offset 256 is NAK_WINDOW");
    offer(packet_at(12, 1256 + (1 << 23) - 1, 8));
    check(last_code() == EVT_NAK_WINDOW, "offset 2^23-1 is NAK_WINDOW");
    offer(packet_at(12, 1256 + (1 << 23), 8));
    check(last_code() == EVT_DUPLICATE, "offset 2^23 is DUPLICATE");
    offer(packet_at(12, 1256 + 255, 8));
    check(last_code() == EVT_DUPLICATE, "bit already set is DUPLICATE");

    // Pool and share rule
    model.clear();
    model.limit[0] = 16'd6;
    model.limit[1] = 16'd4;
    model.limit[2] = 16'd2;
    load(20, 1, 0, 64'h0008_0000_2000_0000);
    load(21, 1, 0, 64'h0008_0000_3000_0000);
    model.replies.delete();
    for (int psn = 1; psn <= 4; psn++)
      offer(packet_at(20, psn, 8));
    check(model.replies.size() == 0 && model.occupancy == 4, "four staged below the high-water mark");
    offer(packet_at(20, 5, 8));
    check(last_code() == EVT_NAK_POOL, "share rule drops the fifth");
    offer(packet_at(21, 1, 8));
    offer(packet_at(21, 2, 8));
    offer(packet_at(21, 3, 8));
    check(model.occupancy == 6 && last_code() == EVT_NAK_POOL, "share rule on QP 21 at two staged");
    model.execute(OP_CTX_WRITE, 8'd0, 20, '0);
    check(model.occupancy == 2, "context write returns the staged slots");

    // Configuration replies
    model.replies.delete();
    model.execute(OP_LIM_READ, 8'd1, 0, '0);
    check(model.replies[0].word == event_word(EVT_CFG_DATA, OP_LIM_READ, 8'd1, 0, 128'd4),
          "limit read reply");
    model.execute(OP_BMP_READ, 8'd2, 7, '0);
    check(last_code() == EVT_CFG_BAD, "bitmap half 2 is CFG_BAD");
    model.execute(8'h09, 8'd0, 7, '0);
    check(last_code() == EVT_CFG_BAD, "unknown opcode is CFG_BAD");

    if (failures == 0)
      $display("SELFTEST PASS");
    else
      $display("SELFTEST FAIL: %0d checks", failures);
    $finish;
  end

endmodule
