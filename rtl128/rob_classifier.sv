//------------------------------------------------------------------------------
// rob_classifier.sv
// Slot grid, context read, classes and addresses
//------------------------------------------------------------------------------

module rob_classifier
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // init sweep
  input  logic         sweep_active,
  input  logic [7:0]   sweep_addr,

  // header acceptance
  output logic         hdr_ready_q,
  input  logic         hdr_fire,
  input  logic [2:0]   record_count,
  input  logic         header_valid,
  input  header_t      header,

  // configuration commands
  input  logic         cmd_valid,
  input  command_t     cmd,
  output logic         cmd_ready,
  input  logic         cfg_done,

  // bitmap
  output logic         bitmap_read,
  output logic [8:0]   bitmap_read_qpn,
  output logic [7:0]   bitmap_read_index,
  input  logic         bitmap_bit_set,
  output bitmap_op_t   bitmap_op,
  output logic         bitmap_half,
  output logic [127:0] bitmap_wdata,
  input  logic [8:0]   bitmap_run_length,
  input  logic [127:0] bitmap_half_data,

  // pool and limits
  output logic [8:0]   pool_query_staged,
  input  logic         pool_drop,
  output logic         pool_stage,
  output logic         pool_adjust,
  output logic [8:0]   pool_adjust_old,
  output logic [8:0]   pool_adjust_new,
  output logic         limit_write,
  output logic [1:0]   limit_index,
  output logic [15:0]  limit_wdata,
  input  logic [15:0]  limit_rdata,

  // drain jobs and reservations
  output logic         run_push,
  output run_t         run,
  input  logic [2:0]   run_space,
  output logic [8:0]   check_qpn,
  output logic [7:0]   check_slot,
  input  logic         check_reserved,

  // egress jobs
  output logic         job_valid,
  output job_t         job,
  input  logic [3:0]   job_space,
  input  logic [7:0]   write_issued,

  // events
  output logic         evt_push,
  output logic [191:0] evt_word,
  input  logic [2:0]   evt_space
);

  //----------------------------------------------------------------------------
  // Access kinds
  //----------------------------------------------------------------------------

  // A dropped header has a bad verdict or is shorter than its header and
  // ICRC. A bad command has an unknown opcode or an index out of range.
  typedef enum logic [3:0] {
    KIND_PACKET    = 4'd0,
    KIND_DROP      = 4'd1,
    KIND_CONFIG    = 4'd2,
    KIND_CTX_WRITE = 4'd3,
    KIND_CTX_READ  = 4'd4,
    KIND_BMP_WRITE = 4'd5,
    KIND_BMP_READ  = 4'd6,
    KIND_LIM_WRITE = 4'd7,
    KIND_LIM_READ  = 4'd8,
    KIND_BAD       = 4'd9
  } kind_t;

  //----------------------------------------------------------------------------
  // Slot phase
  //----------------------------------------------------------------------------

  // High in every cycle that ends at an even edge. Reads are issued in the
  // other cycles, so the context macros see reads at odd edges and
  // write-backs and the header handshake at even edges.
  logic write_phase;

  always_ff @(posedge clk) begin
    if (rst)
      write_phase <= 1'b0;
    else
      write_phase <= ~write_phase;
  end

  //----------------------------------------------------------------------------
  // Stage registers
  //----------------------------------------------------------------------------

  // access register, loaded at the read edge or one slot ahead of it
  logic         access_valid;
  logic         access_waiting;
  logic         access_bypass;
  kind_t        access_kind;
  logic         access_reads_context;
  logic         access_reads_bitmap;
  logic         access_icrc_error;
  logic [8:0]   access_qpn;
  logic [23:0]  access_psn;
  logic [16:0]  access_psn_upper_less_one;
  logic [5:0]   access_hlen;
  logic [6:0]   access_beats;
  logic [6:0]   access_last_bytes;
  logic [12:0]  access_length;

  // Classify register, loaded at r+1 and held to r+3
  logic         class_valid;
  kind_t        class_kind;
  logic         class_icrc_error;
  logic [8:0]   class_qpn;
  logic [23:0]  class_psn;
  logic [5:0]   class_hlen;
  logic [6:0]   class_beats;
  logic [6:0]   class_last_bytes;
  logic [12:0]  class_length;
  logic [7:0]   class_opcode;
  logic [7:0]   class_index;
  context_t     class_context;
  logic [8:0]   class_old_staged;
  logic         class_disabled;
  logic         class_too_long;
  logic         class_in_order;
  logic         class_in_window;
  logic         class_reserved;
  logic         class_pool_drop;
  logic         class_run;
  logic         class_stage;

  // Search register, loaded at r+2 and held to r+4
  logic         search_valid;
  logic         search_header;
  logic         search_in_order;
  logic         search_staged;
  logic         search_context_write;
  logic [7:0]   search_code;
  logic [7:0]   search_opcode;
  logic [7:0]   search_index;
  logic [8:0]   search_qpn;
  job_kind_t    search_job_kind;
  logic [6:0]   search_beats;
  logic [6:0]   search_last_bytes;
  logic [5:0]   search_hlen;
  logic [12:0]  search_length;
  logic [18:0]  search_slot_offset;
  logic [30:0]  search_place_upper_next;
  logic [7:0]   search_size_select;
  logic [8:0]   search_staged_next;

  // event body, loaded at r+3
  logic [127:0] event_body;

  // update register, the bypass source until its write-back at r+5
  logic         update_pending;
  logic [8:0]   update_qpn;
  context_t     update_context;

  // QP read in the previous slot
  logic         last_read_valid;
  logic [8:0]   last_read_qpn;

  logic         command_taken;
  logic         config_hold;

  //----------------------------------------------------------------------------
  // Header decode
  //----------------------------------------------------------------------------

  logic [7:0]  header_tail;
  logic [6:0]  header_upper;
  logic [12:0] header_length;
  logic        header_short;
  logic        header_reads;
  logic        header_conflict;
  logic        header_starts_config;
  kind_t       header_kind;

  // Payload bytes L = 64 x (beats - 1) + last_bytes - hlen - 4. The tail
  // term lies between -66 and 60, so its own two upper bits choose how many
  // beats it takes back, and no wide subtraction is needed.
  assign header_tail = 8'(header.last_bytes) - 8'(header.hlen) - 8'd4;

  always_comb begin
    case (header_tail[7:6])
      2'b11:   header_upper = header.beats - 7'd2;
      2'b10:   header_upper = header.beats - 7'd3;
      default: header_upper = header.beats - 7'd1;
    endcase
  end

  assign header_length = {header_upper, header_tail[5:0]};

  // Only a packet of one or two beats can be shorter than its header and
  // ICRC, which is the case where L is negative.
  assign header_short = ((header.beats == 7'd1) & header_tail[7]) | ((header.beats == 7'd2) & (header_tail[7:6] == 2'b10));

  always_comb begin
    if (header.verdict != VERDICT_GOOD || header_short)
      header_kind = KIND_DROP;
    else if (header.cfg)
      header_kind = KIND_CONFIG;
    else
      header_kind = KIND_PACKET;
  end

  // A short packet still reads its context, which keeps the length
  // arithmetic off the macro enable.
  assign header_reads         = ~header.cfg & (header.verdict == VERDICT_GOOD);
  assign header_conflict      = header_valid & header_reads & last_read_valid & (header.qpn == last_read_qpn);
  assign header_starts_config = header_valid & (header_kind == KIND_CONFIG);

  //----------------------------------------------------------------------------
  // Command decode
  //----------------------------------------------------------------------------

  kind_t command_kind;
  logic  command_reads_context;
  logic  command_reads_bitmap;
  logic  command_conflict;
  logic  command_issue;

  always_comb begin
    command_kind = KIND_BAD;
    case (cmd.opcode)
      OP_CTX_WRITE: command_kind = KIND_CTX_WRITE;
      OP_CTX_READ:  command_kind = KIND_CTX_READ;
      OP_BMP_WRITE: if (cmd.index == 8'd0) command_kind = KIND_BMP_WRITE;
      OP_BMP_READ:  if (cmd.index == 8'd0) command_kind = KIND_BMP_READ;
      OP_LIM_WRITE: if (cmd.index <= LIMIT_POOL_MODE) command_kind = KIND_LIM_WRITE;
      OP_LIM_READ:  if (cmd.index <= LIMIT_POOL_MODE) command_kind = KIND_LIM_READ;
      default:      command_kind = KIND_BAD;
    endcase
  end

  assign command_reads_context = (command_kind == KIND_CTX_WRITE) | (command_kind == KIND_CTX_READ);
  assign command_reads_bitmap  = (command_kind == KIND_BMP_WRITE) | (command_kind == KIND_BMP_READ);
  assign command_conflict      = (command_reads_context | command_reads_bitmap) & last_read_valid & (cmd.qpn == last_read_qpn);

  //----------------------------------------------------------------------------
  // Reservations
  //----------------------------------------------------------------------------

  // Every access in flight holds one job, run and event entry until its
  // push, and the spaces count only pushes already made.
  logic [2:0] flight;
  logic       job_room;
  logic       run_room;
  logic       event_room;

  assign flight     = 3'(header_valid) + 3'(access_valid) + 3'(class_valid) + 3'(search_valid);
  assign job_room   = job_space > {1'b0, flight + 3'(job_valid)};
  assign run_room   = run_space > flight;
  assign event_room = evt_space > (flight + 3'(evt_push));

  //----------------------------------------------------------------------------
  // Acceptance
  //----------------------------------------------------------------------------

  // A command's read is issued while it is still offered, and cmd_ready
  // follows one cycle later, so its data is taken at the Classify edge.
  assign command_issue = ~write_phase & ~sweep_active & cmd_valid & ~header_valid & ~access_waiting & ~command_conflict & event_room;

  logic accept_next;

  assign accept_next = ~write_phase & ~sweep_active & (record_count != 3'd0) & ~config_hold & ~header_starts_config & ~header_conflict & ~command_issue & job_room & run_room & event_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ready_q   <= 1'b0;
      command_taken <= 1'b0;
      config_hold   <= 1'b0;
    end
    else begin
      hdr_ready_q   <= accept_next;
      command_taken <= command_issue;
      if (header_starts_config)
        config_hold <= 1'b1;
      else if (cfg_done)
        config_hold <= 1'b0;
    end
  end

  assign cmd_ready = command_taken;

  //----------------------------------------------------------------------------
  // Read issue
  //----------------------------------------------------------------------------

  logic       read_context;
  logic       read_bitmap;
  logic       read_any;
  logic [8:0] source_qpn;
  logic [7:0] source_index;

  always_comb begin
    if (access_waiting) begin
      source_qpn   = access_qpn;
      source_index = {1'b0, access_psn[6:0]};
      read_context = access_reads_context;
      read_bitmap  = access_reads_bitmap;
    end
    else if (header_valid) begin
      source_qpn   = header.qpn;
      source_index = {1'b0, header.psn[6:0]};
      read_context = header_reads & ~header_conflict;
      read_bitmap  = header_reads & ~header_conflict;
    end
    else begin
      source_qpn   = cmd.qpn;
      source_index = 8'd0;
      read_context = command_issue & command_reads_context;
      read_bitmap  = command_issue & command_reads_bitmap;
    end

    if (write_phase) begin
      read_context = 1'b0;
      read_bitmap  = 1'b0;
    end
  end

  assign read_any = read_context | read_bitmap;

  assign bitmap_read       = read_bitmap;
  assign bitmap_read_qpn   = source_qpn;
  assign bitmap_read_index = source_index;

  always_ff @(posedge clk) begin
    if (rst)
      last_read_valid <= 1'b0;
    else if (!write_phase)
      last_read_valid <= read_any;
  end

  always_ff @(posedge clk) begin
    if (!write_phase)
      last_read_qpn <= source_qpn;
  end

  // The update register loads only at even edges, so the QP compare for
  // the bypass can be made one cycle ahead, at the read edge.
  always_ff @(posedge clk) begin
    if (!write_phase)
      access_bypass <= update_pending & (update_qpn == source_qpn);
  end

  //----------------------------------------------------------------------------
  // Access register
  //----------------------------------------------------------------------------

  // The data fields load at every read edge unless an access waits, so the
  // command issue decision stays off their enable. access_valid qualifies
  // them.
  logic access_load;

  assign access_load = ~write_phase & ~access_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid   <= 1'b0;
      access_waiting <= 1'b0;
    end
    else if (!write_phase) begin
      if (access_waiting)
        access_waiting <= 1'b0;
      else begin
        access_valid   <= header_valid | command_issue;
        access_waiting <= header_conflict;
      end
    end
    else if (!access_waiting)
      access_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access_load) begin
      access_psn                <= header.psn;
      access_psn_upper_less_one <= header.psn[23:7] - 17'd1;
      access_hlen               <= header.hlen;
      access_beats              <= header.beats;
      access_last_bytes         <= header.last_bytes;
      access_length             <= header_length;
      access_icrc_error         <= (header.verdict == VERDICT_ICRC);
      if (header_valid) begin
        access_kind          <= header_kind;
        access_qpn           <= header.qpn;
        access_reads_context <= header_reads;
        access_reads_bitmap  <= header_reads;
      end
      else begin
        access_kind          <= command_kind;
        access_qpn           <= cmd.qpn;
        access_reads_context <= command_reads_context;
        access_reads_bitmap  <= command_reads_bitmap;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Context macros, bank by QPN bit 0
  //----------------------------------------------------------------------------

  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write_enable;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [2];

  // Write-backs fall in the write phase and reads in the other, so one
  // address mux serves both banks.
  always_comb begin
    if (sweep_active)
      bank_addr = sweep_addr;
    else if (write_phase)
      bank_addr = update_qpn[8:1];
    else
      bank_addr = source_qpn[8:1];
  end

  assign bank_wdata = sweep_active ? '0 : update_context;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    assign bank_read[bank]         = read_context & (source_qpn[0] == 1'(bank));
    assign bank_write[bank]        = write_phase & update_pending & (update_qpn[0] == 1'(bank));
    assign bank_enable[bank]       = sweep_active | bank_read[bank] | bank_write[bank];
    assign bank_write_enable[bank] = sweep_active | bank_write[bank];

    rob_sram_sp256x128 u_context (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (bank_write_enable[bank]),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );

  end

  //----------------------------------------------------------------------------
  // Classify: context and bypass
  //----------------------------------------------------------------------------

  logic       classify;
  logic [2:0] source_select;
  context_t   candidate [3];
  context_t   read_word;

  assign classify = write_phase & access_valid & ~access_waiting;

  // The update register is written back at the edge that ends this cycle,
  // so a QP updated two slots earlier is still stale in the macro. The
  // source is one-hot: bank 0 macro, bank 1 macro, update register.
  assign source_select = access_bypass ? 3'b100 : (access_qpn[0] ? 3'b010 : 3'b001);

  assign candidate[0] = bank_rdata[0];
  assign candidate[1] = bank_rdata[1];
  assign candidate[2] = update_context;

  assign read_word = access_bypass ? update_context : bank_rdata[access_qpn[0]];

  //----------------------------------------------------------------------------
  // Classify: offset and classes
  //----------------------------------------------------------------------------

  // Both macro words and the update register are classified side by side,
  // and the bank and bypass select acts on the flags alone. No subtraction
  // is needed: the offset is below 128 when the upper 17 PSN bits match
  // those of the ePSN, plus one where the lower 7 bits borrow. The upper
  // PSN bits less one come ready from the access register.
  logic [7:0]  length_over;
  logic [2:0]  candidate_in_order;
  logic [2:0]  candidate_in_window;
  logic [2:0]  candidate_disabled;
  logic [2:0]  candidate_too_long;

  always_comb begin
    for (int size = 0; size < 8; size++) begin
      length_over[size] = access_length > (13'd32 << size);
    end

    for (int index = 0; index < 3; index++) begin
      logic borrow;
      logic upper_equal;
      logic upper_next;
      borrow                     = access_psn[6:0] < candidate[index].epsn[6:0];
      upper_equal                = access_psn[23:7] == candidate[index].epsn[23:7];
      upper_next                 = access_psn_upper_less_one == candidate[index].epsn[23:7];
      candidate_in_order[index]  = access_psn == candidate[index].epsn;
      candidate_in_window[index] = ~candidate_in_order[index] & (borrow ? upper_next : upper_equal);
      candidate_disabled[index]  = (candidate[index].size == 3'd0);
      candidate_too_long[index]  = length_over[candidate[index].size];
    end
  end

  logic in_order;
  logic in_window;
  logic disabled;
  logic too_long;

  assign in_order  = |(candidate_in_order & source_select);
  assign in_window = |(candidate_in_window & source_select);
  assign disabled  = |(candidate_disabled & source_select);
  assign too_long  = |(candidate_too_long & source_select);

  //----------------------------------------------------------------------------
  // Classify: pool, reservation and bitmap operation
  //----------------------------------------------------------------------------

  logic       packet_ok;
  logic       take_run;
  logic       take_stage;
  logic       command_write;
  bitmap_op_t next_op;

  assign pool_query_staged = read_word.staged;
  assign check_qpn         = access_qpn;
  assign check_slot        = {1'b0, access_psn[6:0]};

  assign packet_ok  = (access_kind == KIND_PACKET) & ~disabled & ~too_long;
  assign take_run   = packet_ok & in_order;
  assign take_stage = packet_ok & in_window & ~check_reserved & ~pool_drop;

  assign command_write = (access_kind == KIND_CTX_WRITE) | (access_kind == KIND_BMP_WRITE) | (access_kind == KIND_LIM_WRITE);

  always_comb begin
    if (take_run)
      next_op = BITMAP_RUN;
    else if (take_stage)
      next_op = BITMAP_SET;
    else if (access_kind == KIND_BMP_WRITE)
      next_op = BITMAP_WRITE;
    else
      next_op = BITMAP_NONE;
  end

  //----------------------------------------------------------------------------
  // Classify register
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
      bitmap_op   <= BITMAP_NONE;
    end
    else begin
      class_valid <= classify;
      bitmap_op   <= classify ? next_op : BITMAP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (classify) begin
      class_kind       <= access_kind;
      class_icrc_error <= access_icrc_error;
      class_qpn        <= access_qpn;
      class_psn        <= access_psn;
      class_hlen       <= access_hlen;
      class_beats      <= access_beats;
      class_last_bytes <= access_last_bytes;
      class_length     <= access_length;
      class_opcode     <= cmd.opcode;
      class_index      <= cmd.index;
      class_context    <= command_write ? context_t'(cmd.data) : read_word;
      class_old_staged <= read_word.staged;
      class_disabled   <= disabled;
      class_too_long   <= too_long;
      class_in_order   <= in_order;
      class_in_window  <= in_window;
      class_reserved   <= check_reserved;
      class_pool_drop  <= pool_drop;
      class_run        <= take_run;
      class_stage      <= take_stage;
    end
  end

  assign bitmap_half  = class_index[0];
  assign bitmap_wdata = class_context;

  //----------------------------------------------------------------------------
  // Search: pool and limits
  //----------------------------------------------------------------------------

  logic staged_now;

  assign staged_now = class_stage & ~bitmap_bit_set;

  assign pool_stage      = class_valid & staged_now;
  assign pool_adjust     = class_valid & (class_kind == KIND_CTX_WRITE);
  assign pool_adjust_old = class_old_staged;
  assign pool_adjust_new = class_context.staged;

  assign limit_write = class_valid & (class_kind == KIND_LIM_WRITE);
  assign limit_index = class_index[1:0];
  assign limit_wdata = class_context[15:0];

  //----------------------------------------------------------------------------
  // Search: event code
  //----------------------------------------------------------------------------

  // Offsets of 2^23 and more lie behind the ePSN. Only the event code
  // needs this, so it is found here, off the Classify path.
  logic [23:0] offset;
  logic        behind;
  logic        command_access;
  logic [7:0]  next_code;

  assign offset = class_psn - class_context.epsn;
  assign behind = offset[23];

  assign command_access = (class_kind != KIND_PACKET) & (class_kind != KIND_DROP) & (class_kind != KIND_CONFIG);

  always_comb begin
    next_code = 8'h00;
    case (class_kind)
      KIND_PACKET: begin
        if (class_disabled)
          next_code = EVT_QP_DISABLED;
        else if (class_too_long)
          next_code = EVT_LENGTH_ERROR;
        else if (class_in_order)
          next_code = 8'h00;
        else if (class_in_window) begin
          if (bitmap_bit_set)
            next_code = EVT_DUPLICATE;
          else if (class_reserved)
            next_code = EVT_NAK_RESERVED;
          else if (class_pool_drop)
            next_code = EVT_NAK_POOL;
        end
        else if (behind)
          next_code = EVT_DUPLICATE;
        else
          next_code = EVT_NAK_WINDOW;
      end
      KIND_DROP:      next_code = class_icrc_error ? EVT_ICRC_ERROR : EVT_LENGTH_ERROR;
      KIND_CONFIG:    next_code = 8'h00;
      KIND_CTX_WRITE: next_code = EVT_CFG_ACK;
      KIND_BMP_WRITE: next_code = EVT_CFG_ACK;
      KIND_LIM_WRITE: next_code = EVT_CFG_ACK;
      KIND_CTX_READ:  next_code = EVT_CFG_DATA;
      KIND_BMP_READ:  next_code = EVT_CFG_DATA;
      KIND_LIM_READ:  next_code = EVT_CFG_DATA;
      default:        next_code = EVT_CFG_BAD;
    endcase
  end

  //----------------------------------------------------------------------------
  // Search: egress job and address terms
  //----------------------------------------------------------------------------

  // The staging slot offset, the upper placement bits plus one, the staged
  // count plus one and the decoded size code are prepared here, so that
  // the Update cycle shifts R by a one-hot select and adds only 21 bits.
  logic [3:0]  slot_shift;
  logic [18:0] slot_offset;
  logic [30:0] place_upper_next;
  logic [7:0]  size_select;
  job_kind_t   next_job_kind;

  assign slot_shift       = 4'd5 + 4'(class_context.size);
  assign slot_offset      = 19'(class_psn[6:0]) << slot_shift;
  assign place_upper_next = class_context.place[51:21] + 31'd1;
  assign size_select      = 8'd1 << class_context.size;

  always_comb begin
    if (class_kind == KIND_CONFIG)
      next_job_kind = JOB_CONFIG;
    else if ((class_run | staged_now) & (class_length != 13'd0))
      next_job_kind = JOB_WRITE;
    else
      next_job_kind = JOB_SKIP;
  end

  //----------------------------------------------------------------------------
  // Search register
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      search_valid <= 1'b0;
    else
      search_valid <= class_valid;
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      search_header           <= ~command_access;
      search_in_order         <= class_run;
      search_staged           <= staged_now;
      search_context_write    <= (class_kind == KIND_CTX_WRITE);
      search_code             <= next_code;
      search_opcode           <= command_access ? class_opcode : 8'h00;
      search_index            <= command_access ? class_index : 8'h00;
      search_qpn              <= class_qpn;
      search_job_kind         <= next_job_kind;
      search_beats            <= class_beats;
      search_last_bytes       <= class_last_bytes;
      search_hlen             <= class_hlen;
      search_length           <= class_length;
      search_slot_offset      <= slot_offset;
      search_place_upper_next <= place_upper_next;
      search_size_select      <= size_select;
      search_staged_next      <= class_context.staged + 9'd1;
    end
  end

  //----------------------------------------------------------------------------
  // Update: context arithmetic
  //----------------------------------------------------------------------------

  // R x slot bytes is below 2^21, so the upper placement bits take only
  // the carry of the lower sum.
  logic [8:0]  run_length;
  logic [20:0] run_bytes;
  logic [21:0] place_lower_sum;
  logic [23:0] next_epsn;
  logic [51:0] next_place;
  logic [8:0]  next_staged;
  context_t    next_context;

  assign run_length = bitmap_run_length;

  always_comb begin
    run_bytes = '0;
    for (int size = 0; size < 8; size++) begin
      run_bytes = run_bytes | ({21{search_size_select[size]}} & (21'(run_length) << (size + 5)));
    end
  end

  assign place_lower_sum = {1'b0, class_context.place[20:0]} + {1'b0, run_bytes};
  assign next_epsn       = class_context.epsn + 24'(run_length);
  assign next_place      = {place_lower_sum[21] ? search_place_upper_next : class_context.place[51:21], place_lower_sum[20:0]};

  always_comb begin
    if (search_in_order)
      next_staged = search_staged_next - run_length;
    else if (search_staged)
      next_staged = search_staged_next;
    else
      next_staged = class_context.staged;
  end

  always_comb begin
    next_context        = class_context;
    next_context.staged = next_staged;
    if (search_in_order) begin
      next_context.epsn  = next_epsn;
      next_context.place = next_place;
    end
  end

  //----------------------------------------------------------------------------
  // Update: job address
  //----------------------------------------------------------------------------

  logic [51:0] job_address;
  logic [51:0] next_job_address;

  assign next_job_address = search_in_order ? class_context.place : ({class_context.ring, 12'h000} + 52'(search_slot_offset));

  always_ff @(posedge clk) begin
    if (search_valid)
      job_address <= next_job_address;
  end

  // The other job fields leave from the Search register, which holds to r+4.
  assign job.kind       = search_job_kind;
  assign job.beats      = search_beats;
  assign job.last_bytes = search_last_bytes;
  assign job.hlen       = search_hlen;
  assign job.addr       = job_address;
  assign job.len        = search_length;
  assign job.qpn        = search_qpn;

  //----------------------------------------------------------------------------
  // Update: drain job
  //----------------------------------------------------------------------------

  assign run_push = search_valid & search_in_order & (run_length != 9'd1);

  assign run.qpn       = class_qpn;
  assign run.first     = {1'b0, class_context.epsn[6:0] + 7'd1};
  assign run.count     = run_length - 9'd1;
  assign run.ring      = class_context.ring;
  assign run.dst       = class_context.place + 52'({search_size_select, 5'd0});
  assign run.size      = class_context.size;
  assign run.write_tag = write_issued;

  //----------------------------------------------------------------------------
  // Update: event body
  //----------------------------------------------------------------------------

  logic [127:0] next_body;

  always_comb begin
    next_body = '0;
    case (class_kind)
      KIND_PACKET: begin
        next_body[23:0]  = class_psn;
        next_body[55:32] = class_context.epsn;
      end
      KIND_DROP:     next_body[23:0] = class_psn;
      KIND_CTX_READ: next_body = class_context;
      KIND_BMP_READ: next_body = bitmap_half_data;
      KIND_LIM_READ: next_body[15:0] = limit_rdata;
      default:       next_body = '0;
    endcase
  end

  //----------------------------------------------------------------------------
  // Update registers
  //----------------------------------------------------------------------------

  logic update_load;

  assign update_load = search_valid & (search_in_order | search_staged | search_context_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid      <= 1'b0;
      evt_push       <= 1'b0;
      update_pending <= 1'b0;
    end
    else begin
      job_valid <= search_valid & search_header;
      evt_push  <= search_valid & (search_code != 8'h00);
      if (write_phase)
        update_pending <= update_load;
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid)
      event_body <= next_body;
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_qpn     <= class_qpn;
      update_context <= next_context;
    end
  end

  assign evt_word = {event_body, 23'd0, search_qpn, 8'd0, search_index, search_opcode, search_code};

  //----------------------------------------------------------------------------
  // Assertions
  //----------------------------------------------------------------------------

  // The stage registers hold for two cycles and the bypass covers one
  // update, which both rest on one access per slot and on the same-QP wait.
  always_ff @(posedge clk) begin
    if (!rst) begin
      accept_at_write_edge: assert (!hdr_fire || write_phase);
      one_header_per_slot: assert (!(header_valid && access_waiting));
      same_qp_slots_apart: assert (!(read_any && last_read_valid && source_qpn == last_read_qpn));
      classify_at_write_edge: assert (!classify || write_phase);
      context_ports_apart: assert ((bank_read & bank_write) == 2'b00);
      no_access_in_sweep: assert (!(sweep_active && (read_any || header_valid || access_valid)));
      job_push_with_room: assert (!(job_valid && job_space == 4'd0));
      event_push_with_room: assert (!(evt_push && evt_space == 3'd0));
      run_push_with_room: assert (!(run_push && run_space == 3'd0));
      run_length_in_range: assert (!(search_valid && search_in_order) || (run_length != 9'd0 && run_length <= 9'd128));
      command_held: assert (!cmd_ready || (cmd_valid && cmd.qpn == access_qpn && command_kind == access_kind));
      command_in_hold: assert (!cmd_valid || config_hold);
      command_not_nop: assert (!cmd_valid || cmd.opcode != OP_NOP);
      config_done_in_hold: assert (!cfg_done || config_hold);
      bypass_current: assert (!classify || access_bypass == (update_pending && update_qpn == access_qpn));
      pool_settled_at_classify: assert (!(classify && access_kind == KIND_PACKET && search_valid && search_context_write));
    end
  end

endmodule
