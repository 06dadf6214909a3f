//------------------------------------------------------------------------------
// rob_bitmap.sv
// Occupancy bitmap: set, run search, clear, write-back
//------------------------------------------------------------------------------

module rob_bitmap
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // init sweep
  input  logic         sweep_active,
  input  logic [7:0]   sweep_addr,

  // read, cycle before the read edge
  input  logic         read,
  input  logic [8:0]   read_qpn,
  input  logic [7:0]   read_index,
  output logic         bit_set,

  // operation, Search cycle
  input  bitmap_op_t   op,
  input  logic         half,
  input  logic [127:0] wdata,
  output logic [8:0]   run_length,
  output logic [127:0] half_data
);

  //----------------------------------------------------------------------------
  // Stage registers
  //----------------------------------------------------------------------------

  // access, loaded at the read edge
  logic         access_valid;
  logic [8:0]   access_qpn;
  logic [6:0]   access_index;

  // word, loaded one edge after the read
  logic         word_valid;
  logic [8:0]   word_qpn;
  logic [6:0]   word_index;
  logic [127:0] word;
  logic [127:0] word_rotated;

  // search result
  logic         search_valid;
  logic         search_run;
  logic [8:0]   search_qpn;
  logic [6:0]   search_head;
  logic [127:0] search_word;
  logic [7:0]   run_length_q;
  logic [127:0] half_data_q;

  // update register, the bypass source until write-back
  logic         update_valid;
  logic         writeback_valid;
  logic [8:0]   update_qpn;
  logic [127:0] update_word;

  //----------------------------------------------------------------------------
  // Macros: bank by QPN bit 0, one word per macro
  //----------------------------------------------------------------------------

  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write_enable;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [2];

  assign bank_wdata = sweep_active ? '0 : update_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    assign bank_read[bank]         = read & (read_qpn[0] == 1'(bank));
    assign bank_write[bank]        = writeback_valid & (update_qpn[0] == 1'(bank));
    assign bank_enable[bank]       = sweep_active | bank_write[bank] | bank_read[bank];
    assign bank_write_enable[bank] = sweep_active | bank_write[bank];

    always_comb begin
      if (sweep_active)
        bank_addr[bank] = sweep_addr;
      else if (bank_write[bank])
        bank_addr[bank] = update_qpn[8:1];
      else
        bank_addr[bank] = read_qpn[8:1];
    end

    rob_sram_sp256x128 u_sram (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (bank_write_enable[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );

  end

  //----------------------------------------------------------------------------
  // Read edge
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      access_valid <= 1'b0;
    else
      access_valid <= read;
  end

  // The index is the slot, below 128, so its bit 7 is not stored.
  always_ff @(posedge clk) begin
    if (read) begin
      access_qpn   <= read_qpn;
      access_index <= read_index[6:0];
    end
  end

  //----------------------------------------------------------------------------
  // Word register with bypass and rotation to the head
  //----------------------------------------------------------------------------

  // The update register still holds a word of this QP when the previous
  // access of the QP was two slots earlier, because its write-back lands
  // one edge after this read. The match is taken at the read edge, against
  // the update register as it will stand after that edge.
  logic         pending_next;
  logic [8:0]   pending_qpn_next;
  logic         bypass_next;
  logic [1:0]   bypass;
  logic [1:0]   bank_select;
  logic [127:0] read_word;
  logic [127:0] rotate_stage [8];

  assign pending_next     = search_valid | update_valid;
  assign pending_qpn_next = search_valid ? search_qpn : update_qpn;
  assign bypass_next      = pending_next & (pending_qpn_next == read_qpn);

  // Each 64-bit part of the word has its own copy of the two selects, so
  // that their fan-out settles within the macro access time.
  always_ff @(posedge clk) begin
    if (read) begin
      bypass      <= {2{bypass_next}};
      bank_select <= {2{read_qpn[0]}};
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_source
    localparam int Low = 64 * part;
    assign read_word[Low +: 64] = bypass[part] ? update_word[Low +: 64] : bank_rdata[bank_select[part]][Low +: 64];
  end

  // Rotating here, behind the macro access, leaves the Search cycle to the
  // count alone. Bit 0 of the rotated word is the head.
  assign rotate_stage[0] = read_word;

  for (genvar step = 0; step < 7; step++) begin : g_rotate
    localparam int Shift = 2 ** step;
    assign rotate_stage[step+1] = access_index[step] ? {rotate_stage[step][Shift-1:0], rotate_stage[step][127:Shift]} : rotate_stage[step];
  end

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      word_qpn     <= access_qpn;
      word_index   <= access_index;
      word         <= read_word;
      word_rotated <= rotate_stage[7];
    end
  end

  assign bit_set = word_rotated[0];

  //----------------------------------------------------------------------------
  // Search: run length from the head
  //----------------------------------------------------------------------------

  // Trailing ones of the rotated word, head forced set. Each level merges
  // pairs of blocks: a block's count is its low bits unless the block is
  // all ones, and the all-ones flag stands for the full block size.
  logic [127:0] block_all   [8];
  logic [6:0]   block_count [8][128];
  logic [7:0]   run_count;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      block_all[0][bit_index]   = (bit_index == 0) ? 1'b1 : word_rotated[bit_index];
      block_count[0][bit_index] = 7'd0;
    end

    for (int level = 0; level < 7; level++) begin
      block_all[level+1] = '0;
      for (int block = 0; block < 128; block++) begin
        block_count[level+1][block] = 7'd0;
      end

      for (int block = 0; block < (64 >> level); block++) begin
        block_all[level+1][block] = block_all[level][2*block] & block_all[level][2*block+1];
        if (block_all[level][2*block])
          block_count[level+1][block] = block_count[level][2*block+1] | (7'd1 << level);
        else
          block_count[level+1][block] = block_count[level][2*block];
      end
    end

    run_count = block_all[7][0] ? 8'd128 : {1'b0, block_count[7][0]};
  end

  //----------------------------------------------------------------------------
  // Search: operation on the word
  //----------------------------------------------------------------------------

  // The word is one macro wide, and the classifier turns away every bitmap
  // command with an index other than 0, so half is only checked below.
  bitmap_op_t   active_op;
  logic [127:0] head_bit;
  logic [127:0] next_search_word;

  assign active_op = word_valid ? op : BITMAP_NONE;
  assign head_bit  = 128'd1 << word_index;

  always_comb begin
    if (active_op == BITMAP_WRITE)
      next_search_word = wdata;
    else
      next_search_word = word | head_bit;
  end

  always_ff @(posedge clk) begin
    if (rst)
      search_valid <= 1'b0;
    else
      search_valid <= (active_op != BITMAP_NONE);
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      search_run   <= (active_op == BITMAP_RUN);
      search_qpn   <= word_qpn;
      search_head  <= word_index;
      search_word  <= next_search_word;
      run_length_q <= run_count;
      half_data_q  <= word;
    end
  end

  assign run_length = 9'(run_length_q);
  assign half_data  = half_data_q;

  //----------------------------------------------------------------------------
  // Update: clear the run
  //----------------------------------------------------------------------------

  // The run covers slots head .. head+R-1 modulo 128. With end = head + R,
  // a slot is in the run when it is at or above the head and below the end,
  // or, where the run wraps (end >= 128), at or above the head or below the
  // end modulo 128. R = 128 gives end = head + 128, so every slot.
  logic [7:0]   run_end;
  logic [7:0]   head_upper_above;
  logic [7:0]   head_upper_equal;
  logic [15:0]  head_lower_from;
  logic [7:0]   end_upper_above;
  logic [7:0]   end_upper_equal;
  logic [15:0]  end_lower_from;
  logic [127:0] from_head;
  logic [127:0] below_end;
  logic [127:0] run_mask;
  logic [127:0] next_update_word;

  assign run_end = {1'b0, search_head} + run_length_q;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      head_upper_above[group] = 3'(group) > search_head[6:4];
      head_upper_equal[group] = 3'(group) == search_head[6:4];
      end_upper_above[group]  = 3'(group) > run_end[6:4];
      end_upper_equal[group]  = 3'(group) == run_end[6:4];
    end

    for (int group = 0; group < 16; group++) begin
      head_lower_from[group] = 4'(group) >= search_head[3:0];
      end_lower_from[group]  = 4'(group) >= run_end[3:0];
    end

    for (int slot = 0; slot < 128; slot++) begin
      from_head[slot] = head_upper_above[slot/16] | (head_upper_equal[slot/16] & head_lower_from[slot%16]);
      below_end[slot] = ~(end_upper_above[slot/16] | (end_upper_equal[slot/16] & end_lower_from[slot%16]));
    end
  end

  assign run_mask         = run_end[7] ? (from_head | below_end) : (from_head & below_end);
  assign next_update_word = search_run ? (search_word & ~run_mask) : search_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid    <= 1'b0;
      writeback_valid <= 1'b0;
    end
    else begin
      update_valid    <= search_valid;
      writeback_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid) begin
      update_qpn  <= search_qpn;
      update_word <= next_update_word;
    end
  end

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  // A second update of a QP between its read and its write-back would be
  // lost, since the bypass holds one word. The same-QP wait prevents it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      single_update: assert (!(search_valid && ((access_valid && access_qpn == search_qpn) || (word_valid && word_qpn == search_qpn))));
      read_write_apart: assert ((bank_read & bank_write) == 2'b00);
      no_read_in_sweep: assert (!(sweep_active && read));
      whole_word_write: assert (!(active_op == BITMAP_WRITE && half));
    end
  end

endmodule
